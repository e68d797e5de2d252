Run speed-baseline: the released 16-element layout at 140 MHz
==============================================================

Before any change for the 140 MHz grade, the layout of run ds2 (release 1.2's
``sovite_txbf16``, commit 8006a30, final DEF SHA-256 596fa1f8...) was timed against
the grade's constraints: ``core_clk`` at 7.14 ns in func and mbist, the clocks
derived from it, the trigger window of 3.57 ns and crossings bounded at 6.5 ns.
Everything else (uncertainty, 5% OCV, corners, port budgets) is as released.
Sign-off extracted the layout and timed it with the grade's configuration::

   signoff run signoff/sovite_txbf16_140.toml --only timing -j 4 \
     -D synth=DS2/synth -D layout=DS2/pnr -D gds=DS2/gds --out build/speed-baseline

The run passed every timing check (parasitics, electrical, corners, slack, clocks,
sdc), so the released layout already meets 7.14 ns. Every endpoint was then timed
on sign-off's own SPEF, one session per mode and corner, with
``scripts/endpoint_groups.tcl``, and sorted into kinds of path by
``scripts/endpoint_table.py``. The same SPEF gave the gating slack table
(``make gating-slack``), the SRAM reads against one macro cycle (``make sram-read``)
and the SRAM leads (``make clock-tree``), all with ``CHIP=sovite_txbf16_140`` and the
ds2 files as inputs.

Setup
-----

No endpoint fails and none is within 0.2 ns at the slow corner. Of 27,400
endpoints, 53 have less than 0.5 ns. The worst kind is the interpolator's
multiply, then the CORDIC step and the dot-product accumulator. The func and mbist
figures agree, except where the BIST enable is held.

   ========================  =======  ====  =======  ====  =========================================================
   Kind                      func     near  mbist    near  Worst endpoint                                           
   ========================  =======  ====  =======  ====  =========================================================
   interpolator and shading  +0.239   0     +0.239   0     u_core.u_interp.p1_q7[20]$_DFF_P_/D                      
   CORDIC and dot product    +0.335   0     +0.335   0     u_core.u_engine.u_cordic.y_q[17]$_DFFE_PN0P_/D           
   other u_window            +0.360   0     +0.360   0     u_core.u_window.window_q[12][44]$_DFFE_PP_/D             
   sequencer                 +0.394   0     +0.394   0     u_core.u_seq.remaining_q[15]$_DFFE_PN0P_/D               
   other u_engine            +0.403   0     +0.403   0     u_core.u_engine.part_high_q[25]$_DFF_PN0_/D              
   banks and table           +0.405   0     +0.405   0     u_core.gen_bank[4].u_bank.addr_q[7]$_DFFE_PP_/D          
   other u_sdm               +0.421   0     +0.421   0     u_core.u_sdm.gen_elem[0].u_modulator.first_q[5]$_DFF_P_/D
   other u_play              +0.465   0     +0.465   0     u_core.u_play.phase_q[15][25]$_DFFE_PP_/D                
   other u_cfg               +0.637   0     +0.637   0     u_core.u_cfg.rd_data[13]$_DFF_PN0_/D                     
   SRAM reads                +0.726   0     +0.726   0     u_core.gen_bank[2].u_bank.read_q[12]$_DFF_P_/D           
   gate enables              +0.800   0     +0.800   0     u_core.gen_bank[1].u_bank.u_cg_access.u_cell/GATE        
   trigger                   +0.853   0     +0.853   0     u_core.u_seq.trig_meta_q$_DFF_PN0_/D                     
   reset recovery            +0.982   0     +0.982   0     u_core.u_engine.part_high_q[8]$_DFF_PN0_/RESET_B         
   other u_readback          +1.744   0     +1.744   0     u_core.u_readback.reply_addr_q[1][5]$_DFFE_PN0P_/D       
   other inputs              +1.778   0     +1.778   0     u_core.u_clk_rst.u_link_reset_sync.u_bypass.u_cell/A1    
   other u_pkt_rx            +2.022   0     +2.022   0     u_core.u_pkt_rx.payload_q[0][6]$_DFFE_PP_/D              
   other u_clk_rst           +2.166   0     +2.166   0     u_core.u_clk_rst.elem_clk_q$_DFF_NN0_/D                  
   link inputs               +2.249   0     +2.249   0     u_core.u_link_rx.storage_q[4][4]$_DFFE_PP_/D             
   other u_mbist             +2.705   0     +2.705   0     u_core.u_mbist.fail[8]$_DFFE_PN0P_/D                     
   element outputs           +2.807   0     +2.807   0     elem_out[7]                                              
   other                     +3.128   0     +3.128   0     scan_lockup_3_5/D                                        
   other u_link_rx           +3.650   0     +3.650   0     u_core.u_link_rx.u_core_ready_sync.stage_1_q$_DFF_P_/D   
   SRAM access and address   +3.987   0     +3.987   0     u_core.gen_bank[3].u_bank.u_sram/A_WEN                   
   behind lead delay cells   +4.363   0     +4.907   0     u_core.gen_bank[3].u_bank.compare_pipe_q[0]$_DFF_PN0_/D  
   readback outputs          +14.143  0     +14.143  0     rb_data[3]                                               
   ========================  =======  ====  =======  ====  =========================================================

The worst path of each kind that matters (slow corner, func, arrival and required
times counted from the clock source):

========================  =======================================================  =======  ========  =======
Kind                      Path                                                     Arrival  Required  Slack
========================  =======================================================  =======  ========  =======
interpolator and shading  ``u_interp.mu_q6[4]`` to ``u_interp.p1_q7[20]``          8.636    8.874     +0.239
CORDIC step               ``u_cordic.iteration_q[3]`` to ``u_cordic.y_q[17]``      8.653    8.988     +0.335
dot-product accumulator   ``u_engine.sum_q[2]`` to ``u_engine.sum_q[34]``          8.482    8.866     +0.384
sequencer                 ``u_seq.next_sector_q[2]`` to ``u_seq.remaining_q[15]``  8.385    8.778     +0.394
banks and table           ``u_seq.ping_count_q[3]`` to ``gen_bank[4].addr_q[7]``   8.250    8.655     +0.405
SRAM reads                ``gen_bank[2].u_sram`` to ``gen_bank[2].read_q[12]``     8.062    8.788     +0.726
gate enables              ``u_seq.state_q[0]`` to ``gen_bank[1].u_cg_access``      7.394    8.195     +0.800
trigger                   ``trig`` to ``u_seq.trig_meta_q``                        7.815    8.668     +0.853
SRAM access and address   ``gen_bank[3].wen_q`` to ``gen_bank[3].u_sram`` (A_WEN)  3.577    7.564     +3.987
behind lead delay cells   ``gen_bank[3].bist_enable_q`` to ``compare_pipe_q[0]``   4.584    8.947     +4.363
element outputs           ``elem_out_q[7]`` to ``elem_out[7]``                     7.687    10.494    +2.807
readback outputs          ``rb_data[3]`` register to ``rb_data[3]``                23.531   37.673    +14.143
link inputs               ``link_valid`` to ``u_link_rx.storage_q[4][4]``          18.317   20.565    +2.249
========================  =======================================================  =======  ========  =======

Hold
----

Hold does not depend on the period, and it stands as released: every endpoint
meets it at the fast corner, 847 within 0.2 ns (most of them hold buffers
aimed at 0.1 ns by the ECO stage).

   ========================  =======  ====  =======  ====  =============================================================
   Kind                      func     near  mbist    near  Worst endpoint                                               
   ========================  =======  ====  =======  ====  =============================================================
   banks and table           +0.119   47    +0.119   47    u_core.gen_bank[3].u_bank.bist_men_q$_DFF_PN0_/D             
   SRAM access and address   +0.133   142   +0.133   142   u_core.gen_bank[0].u_bank.u_sram/A_BM[23]                    
   interpolator and shading  +0.135   223   +0.135   223   u_core.u_interp.elem_q[4]$_DFF_PN0_/D                        
   other u_sdm               +0.138   27    +0.138   27    u_core.u_sdm.bus_elem_q[1]$_DFF_PN0_/D                       
   sequencer                 +0.142   100   +0.142   100   u_core.u_seq.stage2_required_q[8]$_DFF_PN0_/D                
   other                     +0.153   7     +0.153   7     scan_lockup_0_1/D                                            
   other u_link_rx           +0.155   12    +0.155   12    u_core.u_link_rx.u_wr_ptr_sync.stage_2_q[4]$_DFF_PN0_/D      
   other u_readback          +0.158   12    +0.158   12    u_core.u_readback.frame_q[9]$_DFFE_PN0P_/D                   
   other u_engine            +0.163   248   +0.163   248   u_core.u_engine.product_q[6]$_DFF_PN0_/D                     
   CORDIC and dot product    +0.169   15    +0.169   15    u_core.u_engine.u_cordic.z_q[8]$_DFFE_PN0P_/D                
   other u_play              +0.171   10    +0.171   10    u_core.u_play.half_pipe_q[4]$_DFF_P_/D                       
   other u_clk_rst           +0.178   2     +0.178   2     u_core.u_clk_rst.u_link_reset_sync.stage_2_q$_DFF_PN0_/D     
   other u_cfg               +0.184   2     +0.184   2     u_core.u_cfg.flags_q[7]$_DFF_PN0_/D                          
   other u_mbist             +0.211   0     +0.211   0     u_core.u_mbist.bist_addr[1]$_DFF_PN0_/D                      
   other u_pkt_rx            +0.224   0     +0.224   0     u_core.u_pkt_rx.att_wr_en$_DFF_PN0_/D                        
   other u_window            +0.245   0     +0.245   0     u_core.u_window.window_q[9][0]$_DFFE_PP_/D                   
   trigger                   +0.271   0     +0.271   0     u_core.u_seq.trig_meta_q$_DFF_PN0_/D                         
   behind lead delay cells   +0.284   0     +0.284   0     u_core.gen_bank[3].u_bank.din_q[0]$_DFFE_PP_/D               
   reset recovery            +0.304   0     +0.304   0     u_core.u_link_rx.u_rd_ptr_sync.stage_1_q[2]$_DFF_PN0_/RESET_B
   gate enables              +0.346   0     +0.346   0     u_core.u_sdm.gen_elem[3].u_cg_integrator.u_cell/GATE         
   link inputs               +0.823   0     +0.823   0     u_core.u_link_rx.valid_prev_q$_DFF_PN1_/D                    
   SRAM reads                +1.340   0     +1.340   0     u_core.u_elem_table.read_q[47]$_DFF_P_/D                     
   element outputs           +2.444   0     +2.444   0     elem_out[13]                                                 
   readback outputs          +13.415  0     +13.415  0     rb_data[0]                                                   
   ========================  =======  ====  =======  ====  =============================================================

Gate enables (S2)
-----------------

Every register clock gate meets setup and hold in every mode at every corner.
The worst setup is +0.800 ns at the slow corner (a bank's access gate, enabled
from the sequencer state), as the design review expected from +2.170 ns at
8.51 ns. The worst hold is +0.346 ns at the fast corner. No gate needs to move.

=====  ===============  =====  ==========  =========
Mode   Corner           Gates  Setup (ns)  Hold (ns)
=====  ===============  =====  ==========  =========
func   slow_1p08V_125C  82     +0.800      +0.977
func   fast_1p32V_m40C  82     +4.511      +0.346
mbist  slow_1p08V_125C  82     +0.800      +0.977
mbist  fast_1p32V_m40C  82     +4.511      +0.346
shift  slow_1p08V_125C  82     +21.185     +0.977
shift  fast_1p32V_m40C  82     +26.627     +0.346
=====  ===============  =====  ==========  =========

SRAM reads against one macro cycle (S5)
---------------------------------------

Each macro's access is its Liberty arc from the clock pin to its latest output,
at that output's extracted load and the clock pin's slew, derated by 1.05. It must
fit in one period less the 0.25 ns setup uncertainty, 6.89 ns. The read path slack
counts the tree's lead of the macro clock over the read registers as well.

================================  ======  ===========  ============  ===========  ===============
Macro                             Size    Access (ns)  Derated (ns)  Margin (ns)  Read slack (ns)
================================  ======  ===========  ============  ===========  ===============
u_core.gen_bank[0].u_bank.u_sram  512x32  6.416        6.737         +0.153       +0.792
u_core.gen_bank[1].u_bank.u_sram  512x32  6.421        6.743         +0.147       +0.786
u_core.gen_bank[2].u_bank.u_sram  512x32  6.426        6.747         +0.143       +0.726
u_core.gen_bank[3].u_bank.u_sram  512x32  6.432        6.754         +0.136       +0.795
u_core.gen_bank[4].u_bank.u_sram  512x32  6.416        6.737         +0.153       +0.848
u_core.gen_bank[5].u_bank.u_sram  512x32  6.421        6.742         +0.148       +0.866
u_core.gen_bank[6].u_bank.u_sram  512x32  6.423        6.744         +0.146       +0.898
u_core.gen_bank[7].u_bank.u_sram  512x32  6.419        6.740         +0.150       +0.850
u_core.u_elem_table.u_sram        256x48  5.318        5.584         +1.306       +1.933
================================  ======  ===========  ============  ===========  ===============

The banks' access takes 6.42 to 6.43 ns at their real loads, inside the 6.38 to
6.69 ns span of the Liberty tables, and leaves 0.14 to 0.15 ns of the macro
cycle. func and mbist give the same figures.

SRAM leads (S1)
---------------

The lead is the arrival at the registers' clock pins less the arrival at the
macro's clock pin, without OCV. The access and BIST registers are the ones that
drive the macro's pins; the read registers are the ones its A_DOUT reaches.

================================  =================  ===============  =================  ===============
Macro                             Access, slow (ns)  Read, slow (ns)  Access, fast (ns)  Read, fast (ns)
================================  =================  ===============  =================  ===============
u_core.gen_bank[0].u_bank.u_sram  1.021              1.090 to 1.096   0.432              0.457 to 0.462
u_core.gen_bank[1].u_bank.u_sram  1.019              1.090 to 1.107   0.442              0.461 to 0.468
u_core.gen_bank[2].u_bank.u_sram  1.072              1.031 to 1.039   0.453              0.443 to 0.447
u_core.gen_bank[3].u_bank.u_sram  1.070              1.110 to 1.119   0.442              0.457 to 0.460
u_core.gen_bank[4].u_bank.u_sram  1.095              1.132 to 1.146   0.466              0.494 to 0.499
u_core.gen_bank[5].u_bank.u_sram  1.160              1.158 to 1.174   0.494              0.502 to 0.508
u_core.gen_bank[6].u_bank.u_sram  1.170              1.197 to 1.212   0.521              0.528 to 0.535
u_core.gen_bank[7].u_bank.u_sram  1.180              1.146 to 1.192   0.515              0.510 to 0.529
u_core.u_elem_table.u_sram        1.088              1.070 to 1.077   0.468              0.446 to 0.450
================================  =================  ===============  =================  ===============

The design review quoted the lowest read lead of ds2 as 1.006 ns, and we could
not reproduce it. The clock-tree script's 1.031 ns (bank 2, ``read_q[4]``) is the
nominal tree lead: the arrival at the read register's clock pin less that at the
macro's ``A_CLK``, on sign-off's slow extraction without OCV, and func, shift and
mbist agree. No other choice of registers, extraction, corner, derate or reference
point gives 1.006 ns (table below). ``A_DOUT`` reaches only the 32 ``read_q`` flops,
which are the earliest-clocked registers of the bank, so no other register set can
give a lower lead.

==========================================================================  ==========
Definition (bank 2, slow corner unless stated)                               Lead (ns)
==========================================================================  ==========
sign-off SPEF, no OCV, latest arrivals (the script)                          1.031
the same with 5% OCV, latest against latest                                  1.082
5% OCV, register early against macro late, 0.100 ns reconvergence credit     0.903
derate on net delays alone, with credit                                      1.012
OCV midpoint of sign-off's sink list less the nominal ``A_CLK`` arrival      1.005
the router's own slow SPEF, no OCV                                           0.969
placement estimate                                                           1.023
typical / fast corner, sign-off SPEF                                         0.658 / 0.443
BIST comparator register instead of ``read_q``                               1.072
==========================================================================  ==========

The read path sees less than either figure, because sign-off derates the macro's
clock late and the register's clock early. Its lead is 0.903 ns after the
reconvergence credit, so bank 2's read at 6.38 ns would have had -0.034 ns rather
than the review's +0.08 ns, and at 7.14 ns it keeps +0.726 ns. The read budget is
therefore taken from the path slack (``make sram-read``), and the script's nominal
figure stays as the designed offset. The script is unchanged. These sessions ran
in OpenROAD on the release 1.3 build of ``sovite_txbf16`` (the ds2 layout) with the
project's ``scripts/clock_tree.tcl`` and one-off lead and path reports.

Plan
----

Nothing misses at 7.14 ns on the released layout, so no RTL change is called for
by a failing path. The grade is laid out afresh at its own period, which lets
placement, the tree and repair work to 7.14 ns instead of 8.51 ns:

========================  ======  =================================================================  =============
Kind                      Worst   Planned fix                                                        Expected gain
========================  ======  =================================================================  =============
interpolator and shading  +0.239  repair and sizing at the grade's period                            0.3 to 0.5 ns
CORDIC and dot product    +0.335  restructure both loops within the cycle (S3), judged in layout     up to 0.3 ns
sequencer, banks, engine  +0.39   repair and sizing at the grade's period                            0.3 ns
SRAM reads                +0.726  none: the lead is kept, the read meets one macro cycle             none
gate enables              +0.800  none: every gate meets its enable at 7.14 ns                       none
trigger                   +0.853  capture register kept on the tree; hold cells repaired at 7.14 ns  none needed
ports, resets, crossings  +0.98   none                                                               none
========================  ======  =================================================================  =============

What each attempt gained is in the run record speed-1.3.
