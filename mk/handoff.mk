# Hand-off: timing views, LEF abstract, pin map check and the hand-off folder

PNR_DIR     ?= $(BUILD)/pnr
GDS_DIR     ?= $(BUILD)/gds
HANDOFF_DIR ?= $(BUILD)/handoff
VIEW_DIR    ?= $(PNR_DIR)/views
PINMAP_DEF  ?= $(PNR_DIR)/6_final.def
PINMAP_DOC  ?= doc/pinmap.rst
HANDOFF_TOP := sovite_txbf

VIEW_CORNERS := slow typical fast
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(HANDOFF_TOP)_$(corner).lib)
MODE_SDCS    := $(wildcard constraints/*.sdc)
VIEW_INPUTS  := $(PNR_DIR)/6_final.odb flow/views.tcl $(MODE_SDCS)

.PHONY: views handoff check-views check-pinmap check-views-selftest check-pinmap-selftest handoff-selftest

# timing views, one layout session a corner
# The slow session also writes the LEF abstract. The typical session extracts the
# typical SPEF from the final database when the final stage left none.
view_session = export VIEW_CORNER=$(1) VIEW_DIR=$(VIEW_DIR); $(call run_pnr_stage,flow/views.tcl,7_views_$(1))

views: $(VIEW_LIBS) $(VIEW_DIR)/$(HANDOFF_TOP).lef

$(VIEW_DIR)/$(HANDOFF_TOP)_slow.lib $(VIEW_DIR)/$(HANDOFF_TOP).lef &: $(VIEW_INPUTS)
	$(call view_session,slow)

$(VIEW_DIR)/$(HANDOFF_TOP)_typical.lib $(PNR_DIR)/6_final.typical.spef &: $(VIEW_INPUTS)
	$(call view_session,typical)

$(VIEW_DIR)/$(HANDOFF_TOP)_fast.lib: $(VIEW_INPUTS)
	$(call view_session,fast)

# views against the final netlist
check-views: views
	python3 scripts/check_views.py --netlist $(PNR_DIR)/6_final.v --lef $(VIEW_DIR)/$(HANDOFF_TOP).lef \
	  $(addprefix --liberty ,$(VIEW_LIBS))

# pin map against the pads that the layout places
check-pinmap:
	python3 scripts/check_pinmap.py --doc $(PINMAP_DOC) --def $(PINMAP_DEF)

# hand-off folder
# Each chip's files carry its name, while the top module, and so the LEF macro and
# the Liberty cell, is sovite_txbf in both. The copies are checked again and the
# manifest is written last, over what actually stands in the folder.
# The test patterns and their fault report come from make atpg, which sign-off runs
# among its own checks.
handoff: views gds check-pinmap $(PNR_DIR)/6_final.typical.spef $(ATPG_DIR)/scan.stil \
         $(ATPG_DIR)/functional/functional.stil $(ATPG_DIR)/report/faults_report.txt
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*
	cp $(GDS_DIR)/$(GDS_TOP).gds $(HANDOFF_DIR)/$(CHIP).gds
	cp $(VIEW_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(CHIP).lef
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEW_DIR)/$(HANDOFF_TOP)_$$corner.lib $(HANDOFF_DIR)/$(CHIP)_$$corner.lib || exit 1; \
	  cp $(PNR_DIR)/6_final.$$corner.spef $(HANDOFF_DIR)/$(CHIP)_$$corner.spef || exit 1; \
	done
	cp $(PNR_DIR)/6_final.v $(HANDOFF_DIR)/$(CHIP).v
	cp $(ATPG_DIR)/scan.stil $(HANDOFF_DIR)/$(CHIP)_scan.stil
	cp $(ATPG_DIR)/functional/functional.stil $(HANDOFF_DIR)/$(CHIP)_functional.stil
	cp $(ATPG_DIR)/report/faults_report.txt $(HANDOFF_DIR)/$(CHIP)_faults.txt
	cp $(MODE_SDCS) $(PINMAP_DOC) $(HANDOFF_DIR)/
	{ echo "# $(CHIP) clock figures"; \
	  echo "set ::env(TXBF_CORE_PERIOD_NS) $(TXBF_CORE_PERIOD_NS)"; \
	  echo "set ::env(TXBF_TRIGGER_NS) $(TXBF_TRIGGER_NS)"; \
	  echo "set ::env(TXBF_CROSSING_NS) $(TXBF_CROSSING_NS)"; \
	  echo; cat constraints/sovite_txbf_func.sdc; } > $(HANDOFF_DIR)/sovite_txbf_func.sdc
	python3 scripts/check_views.py --netlist $(HANDOFF_DIR)/$(CHIP).v --lef $(HANDOFF_DIR)/$(CHIP).lef \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(HANDOFF_DIR)/$(CHIP)_$(corner).lib)
	python3 scripts/spares/eco_guide.py --spares $(SPARES_LIST) --chip $(CHIP) --out $(HANDOFF_DIR)/$(CHIP)_eco_guide.txt
	python3 scripts/write_manifest.py $(HANDOFF_DIR) --chip $(CHIP) --layout $(PNR_DIR) --gds $(GDS_DIR)
	cat $(HANDOFF_DIR)/manifest.txt

# self-tests: each check passes its clean case and fails every bad one
HANDOFF_TEST_DIR ?= $(BUILD)/handoff-selftest

VIEW_CASES := tests/cases/views

# $(call expect_failure,CASE,ARGUMENTS,ITEM): the check must exit 1 and name ITEM
expect_failure = python3 $(2) > $(HANDOFF_TEST_DIR)/$(1).log 2>&1; status=$$?; cat $(HANDOFF_TEST_DIR)/$(1).log; \
  test $$status -eq 1 && grep -q "^FAIL .*$(3)" $(HANDOFF_TEST_DIR)/$(1).log

check-views-selftest:
	mkdir -p $(HANDOFF_TEST_DIR)
	python3 scripts/check_views.py --netlist $(VIEW_CASES)/good.v --lef $(VIEW_CASES)/good.lef --liberty $(VIEW_CASES)/good.lib
	$(call expect_failure,bad_direction,scripts/check_views.py --netlist $(VIEW_CASES)/good.v \
	  --lef $(VIEW_CASES)/bad_direction.lef --liberty $(VIEW_CASES)/good.lib,bad_direction.lef directions and widths)
	$(call expect_failure,bad_missing,scripts/check_views.py --netlist $(VIEW_CASES)/good.v \
	  --lef $(VIEW_CASES)/bad_missing.lef --liberty $(VIEW_CASES)/good.lib,bad_missing.lef port names)
	$(call expect_failure,bad_width,scripts/check_views.py --netlist $(VIEW_CASES)/good.v \
	  --lef $(VIEW_CASES)/good.lef --liberty $(VIEW_CASES)/bad_width.lib,bad_width.lib directions and widths)
	$(call expect_failure,bad_names,scripts/check_views.py --netlist $(VIEW_CASES)/good.v \
	  --lef $(VIEW_CASES)/good.lef --liberty $(VIEW_CASES)/bad_names.lib,bad_names.lib port names)
	$(call expect_failure,bad_supply,scripts/check_views.py --netlist $(VIEW_CASES)/good.v \
	  --lef $(VIEW_CASES)/good.lef --liberty $(VIEW_CASES)/bad_supply.lib,bad_supply.lib supply pins)

PINMAP_CASES := tests/cases/pinmap

check-pinmap-selftest:
	mkdir -p $(HANDOFF_TEST_DIR)
	python3 scripts/check_pinmap.py --doc $(PINMAP_DOC) --def $(PINMAP_CASES)/pads.def
	$(call expect_failure,swapped,scripts/check_pinmap.py --doc $(PINMAP_DOC) --def $(PINMAP_CASES)/swapped.def,west order)
	$(call expect_failure,wrong_cell,scripts/check_pinmap.py --doc $(PINMAP_DOC) --def $(PINMAP_CASES)/wrong_cell.def,pad cells)
	$(call expect_failure,missing_pad,scripts/check_pinmap.py --doc $(PINMAP_DOC) \
	  --def $(PINMAP_CASES)/missing_pad.def,pads in the layout)
	$(call expect_failure,wrong_signal,scripts/check_pinmap.py --doc $(PINMAP_DOC) \
	  --def $(PINMAP_CASES)/wrong_signal.def,pad signals)
	$(call expect_failure,crossed_leads,scripts/check_pinmap.py --doc $(PINMAP_CASES)/crossed_leads.rst \
	  --def $(PINMAP_CASES)/pads.def,west bond order)

handoff-selftest: check-views-selftest check-pinmap-selftest
