# Synthesis and equivalence recipes: gatesyn and eqcheck

SYNTH_DIR     := $(BUILD)/synth
TOOL_THREADS  ?= 3
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2> /dev/null)
KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB      := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIB       := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MACRO_LIBS    := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth eqcheck equivalence

# synthesis
synth: $(SYNTH_DIR)/sovite_txbf.v

$(SYNTH_DIR)/sovite_txbf.v: tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) $(DESIGN_JSON) $(SPARES_LIST)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DEFINES="$(RTL_DEFINES)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cell_count.txt

# $(call synthesize_into,DIR,FILES,DEFINES): the same synthesis of other sources,
# such as the patched RTL of a metal-only ECO
synthesize_into = mkdir -p $(1) && rm -rf $(1)/stages && \
  SYNTH_DEFINES="$(3)" gatesyn tools/synth.tcl $(1) $(TOOL_THREADS) $(2) > $(1)/synth.log 2>&1 || \
  { tail -40 $(1)/synth.log; exit 1; }

# equivalence of the last netlist of the CI flow against the RTL
# eqcheck refuses paths through the build link, so it runs in the real folder with
# its inputs one folder below. The scan chains change nothing while scan_en and
# test_mode are low, so both are held there. The bond pads are taken out of the
# netlist copy, because their undirected pins sit on the port nets.
EQCHECK_NETLIST ?= $(BUILD)/pnr/3_place.v
EQCHECK_DIR     := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eqcheck
EQCHECK_WALL    ?= 1800

equivalence: eqcheck

eqcheck: $(EQCHECK_NETLIST) $(SYNTH_DIR)/sovite_txbf.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top sovite_txbf $(addprefix --lib ,$(CELL_LIB) $(PAD_LIB) $(MACRO_LIBS)) --findings $(EQCHECK_DIR)/in/findings.txt \
	  -o $(EQCHECK_DIR)/in/ref.v $(addprefix -D,$(RTL_DEFINES)) $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	sed '/^ *bondpad_70x70 .*;$$/d' $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	tclsh tools/eqcheck_job.tcl $(EQCHECK_DIR) $(TOOL_THREADS) $(EQCHECK_WALL) $(CELL_LIB) $(MACRO_LIBS) > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -15 run.log; exit $$status
