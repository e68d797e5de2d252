# Setup and hold at the clock gates' enable pins, from a sign-off run's slack tables

GATING_SIGNOFF ?= $(or $(TIMING_SIGNOFF),$(SIGNOFF_OUT))
GATING_SELFTEST := $(BUILD)/gating/selftest

.PHONY: gating-slack gating-slack-selftest

gating-slack:
	python3 scripts/gating_slack.py $(GATING_SIGNOFF)/timing

# each bad input must fail
# A gate enable whose setup slack turns negative, and a table that names no
# clock gate.
gating-slack-selftest:
	rm -rf $(GATING_SELFTEST); mkdir -p $(GATING_SELFTEST)
	for case in negative no_gates; do \
	  for mode in func shift mbist; do for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    mkdir -p $(GATING_SELFTEST)/$$case/$$mode/$$corner; \
	    cp $(GATING_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $(GATING_SELFTEST)/$$case/$$mode/$$corner/; \
	  done; done; \
	done
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$3 == "setup" && $$6 ~ /u_cg_.*\/GATE$$/ && !done { $$5 = -0.010; done = 1 } { print }' \
	  $(GATING_SIGNOFF)/timing/mbist/typ_1p20V_25C/sta.tsv > $(GATING_SELFTEST)/negative/mbist/typ_1p20V_25C/sta.tsv
	grep -v '^cell	sg13g2_slgcp_1' $(GATING_SIGNOFF)/timing/shift/fast_1p32V_m40C/sta.tsv \
	  > $(GATING_SELFTEST)/no_gates/shift/fast_1p32V_m40C/sta.tsv
	python3 scripts/gating_slack.py $(GATING_SELFTEST)/negative > $(GATING_SELFTEST)/negative.log 2>&1; test $$? -eq 1
	grep "gating_slack: FAIL 1 mode and corner figures are negative" $(GATING_SELFTEST)/negative.log
	python3 scripts/gating_slack.py $(GATING_SELFTEST)/no_gates > $(GATING_SELFTEST)/no_gates.log 2>&1; test $$? -eq 1
	grep "gating_slack: FAIL .*shift/fast_1p32V_m40C/sta.tsv lists no clock gate" $(GATING_SELFTEST)/no_gates.log
	@echo "gating-slack-selftest: every bad input failed as it must"
