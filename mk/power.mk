# Core power of a layout: the sign-off power check alone, then the split by kind, unit and register group

# inputs
# The build's own layout by default. Another build is judged with, for example,
# make power BUILD=/var/cache/try POWER_RUN=try
POWER_RUN     ?= closing
POWER_OUT     ?= $(BUILD)/power/$(POWER_RUN)
POWER_SYNTH   ?= $(BUILD)/synth
POWER_LAYOUT  ?= $(PNR_DIR)
POWER_GDS     ?= $(BUILD)/gds
POWER_CORES   ?= 4
POWER_GROUPS  ?= 40

.PHONY: power power-breakdown power-selftest

power:
	signoff run $(SIGNOFF_CONFIG) --only power -j $(POWER_CORES) --out $(POWER_OUT) \
	  -D synth=$(POWER_SYNTH) -D layout=$(POWER_LAYOUT) -D gds=$(POWER_GDS)
	$(MAKE) --no-print-directory power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_OUT) --netlist $(POWER_LAYOUT)/6_final.v \
	  --groups $(POWER_GROUPS) --csv $(POWER_OUT).groups.csv > $(POWER_OUT).rst
	head -1 $(POWER_OUT).rst

# each bad input must fail
# A per-instance table cut short no longer sums to the check's total, and an
# activity file with a line that is not an activity stops the script.
POWER_SELFTEST := $(BUILD)/power/selftest

power-selftest:
	rm -rf $(POWER_SELFTEST); mkdir -p $(POWER_SELFTEST)/short/power $(POWER_SELFTEST)/unread/power
	for case in short unread; do \
	  cp $(POWER_OUT)/report.json $(POWER_SELFTEST)/$$case/; \
	  cp -r $(POWER_OUT)/activity $(POWER_SELFTEST)/$$case/; \
	  cp $(POWER_OUT)/power/instances.tsv $(POWER_SELFTEST)/$$case/power/; \
	done
	head -n 1000 $(POWER_OUT)/power/instances.tsv > $(POWER_SELFTEST)/short/power/instances.tsv
	sed -i '2i set_power_activity -global 0.5' $(POWER_SELFTEST)/unread/activity/activity.tcl
	python3 scripts/power_breakdown.py $(POWER_SELFTEST)/short > $(POWER_SELFTEST)/short.log 2>&1; test $$? -eq 1
	grep "power_breakdown: table sums to .* mW, the check gave .* mW" $(POWER_SELFTEST)/short.log
	python3 scripts/power_breakdown.py $(POWER_SELFTEST)/unread > $(POWER_SELFTEST)/unread.log 2>&1; test $$? -eq 1
	grep "power_breakdown: .*activity.tcl:2: unread line" $(POWER_SELFTEST)/unread.log
	python3 scripts/power_breakdown.py $(POWER_OUT) > $(POWER_SELFTEST)/good.log
	@echo "power-selftest: every bad input failed as it must"
