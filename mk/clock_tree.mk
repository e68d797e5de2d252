# Clock tree figures of a routed layout: insertion delay, skew, SRAM lead, slew and cells of each branch

# inputs
# The closing run by default. For the release layout, for example:
# make clock-tree CLOCK_RUN=clock-tree-1.0 CLOCK_PNR=/var/cache/release_build/pnr \
#   CLOCK_SIGNOFF=/var/cache/release_build/signoff/sovite_txbf
CLOCK_RUN       ?= closing
CLOCK_PNR       ?= $(BUILD)/pnr
CLOCK_NETLIST   ?= $(CLOCK_PNR)/6_final.v
CLOCK_SIGNOFF   ?= $(BUILD)/signoff/$(CHIP)
CLOCK_SPEF_slow ?= $(CLOCK_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CLOCK_SPEF_fast ?= $(CLOCK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CLOCK_DIR       ?= $(BUILD)/clock-tree/$(CLOCK_RUN)
CLOCK_JOBS      ?= 2
CLOCK_TARGET    ?= 0.2

# The layout must keep every clock gate that synthesis made, so the table
# compares the routed netlist's gates with this count.
CLOCK_SYNTH     ?= $(BUILD)/synth/sovite_txbf.v
CLOCK_GATES     ?= $(shell grep -c '^ *sg13g2_slgcp_1 ' $(CLOCK_SYNTH) 2> /dev/null)

# A session takes about 40 s. One that runs for 10 minutes has hung.
CLOCK_TIMEOUT   ?= 600

CLOCK_MODES    := func shift mbist
CLOCK_CORNERS  := slow fast
CLOCK_SESSIONS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS), \
                    $(CLOCK_DIR)/clock_tree_$(mode)_$(corner).csv))

.PHONY: clock-tree clock-tree-sessions clock-tree-selftest

# one session a mode and corner
# A session loads one corner alone, since with several corners the latencies of
# the generated clocks mix them. A session that stops without its own FAIL line
# (a crash, a Tcl error or the time-out) still fails with one.
clock_word = $(word $(1),$(subst _, ,$(2)))
clock_session = CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_NETLIST=$(or $(5),$(CLOCK_NETLIST)) CLOCK_SPEF=$(3) CLOCK_OUT=$(4) \
  timeout $(CLOCK_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/clock_tree.tcl

$(CLOCK_DIR)/clock_tree_%.csv: FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/clock_lead_$*.csv $(@D)/clock_sinks_$*.csv
	@$(call clock_session,$(call clock_word,1,$*),$(call clock_word,2,$*),$(CLOCK_SPEF_$(call clock_word,2,$*)),$(@D)) \
	  > $(@D)/clock_tree_$*.log 2>&1 \
	  || { status=$$?; rm -f $@; grep -h "^FAIL" $(@D)/clock_tree_$*.log \
	       || echo "FAIL clock_tree $* stopped with status $$status, see $(@D)/clock_tree_$*.log"; exit 1; }
	@test -s $@ || { echo "FAIL clock_tree $* wrote no $@"; exit 1; }
	@tail -1 $(@D)/clock_tree_$*.log

clock-tree-sessions: $(CLOCK_SESSIONS)

clock-tree:
	@test -n "$(CLOCK_GATES)" || { echo "FAIL clock_tree no clock gate count, $(CLOCK_SYNTH) cannot be read"; exit 1; }
	$(MAKE) --no-print-directory -j$(CLOCK_JOBS) clock-tree-sessions
	python3 scripts/clock_tree_table.py --dir $(CLOCK_DIR) --run $(CLOCK_RUN) --modes "$(CLOCK_MODES)" \
	  --corners "$(CLOCK_CORNERS)" --target $(CLOCK_TARGET) --gates $(CLOCK_GATES)

# each script must fail on its bad input
# An SDC without rb_gclk, a SPEF cut off in the middle, a session stopped by the
# time-out, a SPEF that annotates no clock net, two register clock gates that
# would share a branch name, a netlist whose element table reaches no read
# register, a missing session, a register tree over its skew target, a branch
# pair over it, a netlist that lost a clock gate and a lead table without read
# registers, and a spare list that names a spare flop the netlist lacks. The one
# good session must pass first, so that the table's cases
# fail on their fault alone.
CLOCK_SELFTEST := $(BUILD)/clock-tree/selftest
CLOCK_CASES    := tests/cases/clock_tree
CLOCK_TABLE_CASES := one_corner over_target cross_over lost_gate no_read

clock-tree-selftest:
	rm -rf $(CLOCK_SELFTEST); mkdir -p $(addprefix $(CLOCK_SELFTEST)/,$(CLOCK_TABLE_CASES))
	CLOCK_SDC=$(CLOCK_CASES)/func_no_rb_gclk.sdc \
	  $(call clock_session,func,slow,$(CLOCK_SPEF_slow),$(CLOCK_SELFTEST)) > $(CLOCK_SELFTEST)/no_rb_gclk.log 2>&1; \
	  test $$? -eq 1
	grep "^FAIL clock_tree func_slow .*func_no_rb_gclk.sdc creates no clock rb_gclk" $(CLOCK_SELFTEST)/no_rb_gclk.log
	head -c $$(( $$(stat -c %s $(CLOCK_SPEF_slow)) / 2 )) $(CLOCK_SPEF_slow) > $(CLOCK_SELFTEST)/truncated.spef
	$(call clock_session,func,slow,$(CLOCK_SELFTEST)/truncated.spef,$(CLOCK_SELFTEST)) \
	  > $(CLOCK_SELFTEST)/truncated.log 2>&1; test $$? -eq 1
	grep "^FAIL clock_tree func_slow cannot read .*truncated.spef" $(CLOCK_SELFTEST)/truncated.log
	rm -f $(CLOCK_SELFTEST)/truncated.spef
	$(MAKE) --no-print-directory $(CLOCK_SELFTEST)/timeout/clock_tree_func_slow.csv \
	  CLOCK_DIR=$(CLOCK_SELFTEST)/timeout CLOCK_TIMEOUT=5 > $(CLOCK_SELFTEST)/timeout.log 2>&1; test $$? -ne 0
	grep "^FAIL clock_tree func_slow stopped with status 124" $(CLOCK_SELFTEST)/timeout.log
	$(call clock_session,func,slow,$(CLOCK_CASES)/clock_port_only.spef,$(CLOCK_SELFTEST)) \
	  > $(CLOCK_SELFTEST)/clock_port_only.log 2>&1; test $$? -eq 1
	grep "^FAIL clock_tree func_slow [0-9]* clock cell outputs have no parasitics" $(CLOCK_SELFTEST)/clock_port_only.log
	sed -e 's/\\u_core\.u_clk_rst\.u_mod_gate\.u_cell /\\u_core.gen_bank[3].u_cg_read.u_cell /' \
	  -e 's/\\u_core\.u_clk_rst\.u_rb_gate\.u_cell /\\u_core.gen_bank[3].u_bank.u_cg_read.u_cell /' \
	  $(CLOCK_NETLIST) > $(CLOCK_SELFTEST)/same_branch.v
	$(call clock_session,shift,slow,$(CLOCK_SPEF_slow),$(CLOCK_SELFTEST),$(CLOCK_SELFTEST)/same_branch.v) \
	  > $(CLOCK_SELFTEST)/same_branch.log 2>&1; test $$? -eq 1
	grep "^FAIL clock_tree shift_slow clock gate .* both name the branch bank3.read" $(CLOCK_SELFTEST)/same_branch.log
	rm -f $(CLOCK_SELFTEST)/same_branch.v
	sed -e '/^ *sg13g2_[a-z0-9_]* \\u_core\.u_elem_table\.read_q\[/,/;/s/\.D([^)]*)/.D()/' \
	  $(CLOCK_NETLIST) > $(CLOCK_SELFTEST)/no_read.v
	$(call clock_session,func,slow,$(CLOCK_SPEF_slow),$(CLOCK_SELFTEST),$(CLOCK_SELFTEST)/no_read.v) \
	  > $(CLOCK_SELFTEST)/no_read_session.log 2>&1; test $$? -eq 1
	grep "^FAIL clock_tree func_slow u_core.u_elem_table.u_sram has no read register" \
	  $(CLOCK_SELFTEST)/no_read_session.log
	rm -f $(CLOCK_SELFTEST)/no_read.v
	sed 's/ spare_s00_sdff_1 / spare_s00_sdff_9 /' $(SPARES_LIST) > $(CLOCK_SELFTEST)/renamed_spare.txt
	SPARES_LIST=$(CLOCK_SELFTEST)/renamed_spare.txt $(call clock_session,func,slow,$(CLOCK_SPEF_slow),$(CLOCK_SELFTEST)) \
	  > $(CLOCK_SELFTEST)/renamed_spare.log 2>&1; test $$? -eq 1
	grep "^FAIL clock_tree func_slow [0-9]* of the [0-9]* listed spare flops are in the netlist" $(CLOCK_SELFTEST)/renamed_spare.log
	for case in $(CLOCK_TABLE_CASES); do cp $(CLOCK_CASES)/$$case/*.csv $(CLOCK_SELFTEST)/$$case/; done
	python3 scripts/clock_tree_table.py --dir $(CLOCK_SELFTEST)/one_corner --run selftest --modes func \
	  --corners slow --target $(CLOCK_TARGET) --gates 2 > $(CLOCK_SELFTEST)/one_corner.log 2>&1
	python3 scripts/clock_tree_table.py --dir $(CLOCK_SELFTEST)/one_corner --run selftest --modes func \
	  --corners "slow fast" --target $(CLOCK_TARGET) --gates 2 > $(CLOCK_SELFTEST)/missing.log 2>&1; test $$? -eq 1
	grep "FAIL .*clock_gates_func_fast.csv is missing" $(CLOCK_SELFTEST)/missing.log
	python3 scripts/clock_tree_table.py --dir $(CLOCK_SELFTEST)/over_target --run selftest --modes func \
	  --corners slow --target $(CLOCK_TARGET) --gates 2 > $(CLOCK_SELFTEST)/over_target.log 2>&1; test $$? -eq 1
	grep "func slow register_tree: over" $(CLOCK_SELFTEST)/over_target.log
	grep "FAIL 1 branch figures miss the skew target" $(CLOCK_SELFTEST)/over_target.log
	python3 scripts/clock_tree_table.py --dir $(CLOCK_SELFTEST)/cross_over --run selftest --modes func \
	  --corners slow --target $(CLOCK_TARGET) --gates 2 > $(CLOCK_SELFTEST)/cross_over.log 2>&1; test $$? -eq 1
	grep "func slow register_tree -> mod_gate: over" $(CLOCK_SELFTEST)/cross_over.log
	grep "FAIL 1 branch pairs miss the skew target" $(CLOCK_SELFTEST)/cross_over.log
	python3 scripts/clock_tree_table.py --dir $(CLOCK_SELFTEST)/lost_gate --run selftest --modes func \
	  --corners slow --target $(CLOCK_TARGET) --gates 2 > $(CLOCK_SELFTEST)/lost_gate.log 2>&1; test $$? -eq 1
	grep "FAIL .*clock gates in the netlist 1, after synthesis 2" $(CLOCK_SELFTEST)/lost_gate.log
	python3 scripts/clock_tree_table.py --dir $(CLOCK_SELFTEST)/no_read --run selftest --modes func \
	  --corners slow --target $(CLOCK_TARGET) --gates 2 > $(CLOCK_SELFTEST)/no_read.log 2>&1; test $$? -eq 1
	grep "FAIL .*u_core.u_elem_table.u_sram has no read registers" $(CLOCK_SELFTEST)/no_read.log
	@echo "clock-tree-selftest: every bad input failed as it must"
