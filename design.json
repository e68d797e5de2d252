{
  "top": "sovite_txbf",
  "files": ["rtl/txbf_pkg.sv", "rtl/clk_gate.sv", "rtl/clk_mux.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
            "rtl/clk_rst.sv", "rtl/link_rx.sv", "rtl/pkt_rx.sv", "rtl/rev_pair.sv", "rtl/cfg_regs.sv", "rtl/sector_seq.sv",
            "rtl/cordic.sv", "rtl/delay_engine.sv", "rtl/elem_table.sv", "rtl/wave_bank.sv", "rtl/play_ctrl.sv",
            "rtl/sample_window.sv", "rtl/interp.sv", "rtl/sdm_modulator.sv", "rtl/sdm_array.sv", "rtl/readback.sv",
            "rtl/mbist.sv", "rtl/txbf_core.sv", "rtl/sovite_txbf.sv"],
  "inc": [],
  "defines": {"TXBF_LAYOUT_CODE": "1"},
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "link_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "txbf_tb",
    "files": ["tb/models/sram_fault_pkg.sv", "tb/models/sram_model.sv", "tb/txbf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": ["+test=workload", "+test=cases", "+test=trigger_phases", "+test=mbist", "+test=mbist_faults",
                 "+test=link", "+test=resets", "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
                 "+test=resets +verilator+rand+reset+2 +verilator+seed+3", "+test=sequencing"]
  },
  "spec": "doc/spec.rst",
  "model": "model/txbf_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/sovite_txbf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
