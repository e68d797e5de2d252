# Own sign-off checks that the sign-off command does not make

FINAL_GDS ?= $(BUILD)/pnr/6_final.gds
FINAL_NETLIST ?= $(BUILD)/pnr/6_final.v
CHECK_DIR ?= $(BUILD)/checks

.PHONY: check-tm2 check-tm2-selftest check-sram-pins check-sram-pins-selftest checks-selftest

check-tm2:
	python3 scripts/check_tm2_spacing.py $(FINAL_GDS)

check-sram-pins:
	python3 scripts/check_sram_pins.py $(FINAL_NETLIST)

# each check must pass its clean case and fail its bad case
check-tm2-selftest:
	mkdir -p $(CHECK_DIR)
	python3 scripts/make_tm2_cases.py $(CHECK_DIR)
	python3 scripts/check_tm2_spacing.py $(CHECK_DIR)/tm2_good.gds
	python3 scripts/check_tm2_spacing.py $(CHECK_DIR)/tm2_bad.gds; test $$? -eq 1

check-sram-pins-selftest:
	python3 scripts/check_sram_pins.py tests/cases/sram_pins/good.v
	python3 scripts/check_sram_pins.py tests/cases/sram_pins/bad.v; test $$? -eq 1

checks-selftest: check-tm2-selftest check-sram-pins-selftest
