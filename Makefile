# Sovite-TXBF build

# chip
# The 12-element chip builds in build/, the 16-element derivative in a folder of
# its own. Both come from the same RTL, bench and stage scripts.
CHIP ?= sovite_txbf
ifeq ($(CHIP),sovite_txbf)
  BUILD       := build
  DESIGN_JSON := design.json
else ifeq ($(CHIP),sovite_txbf16)
  BUILD       := build/sovite_txbf16
  DESIGN_JSON := designs/sovite_txbf16.json
else ifeq ($(CHIP),sovite_txbf16_140)
  BUILD       := build/sovite_txbf16_140
  DESIGN_JSON := designs/sovite_txbf16_140.json
else
  $(error CHIP must be sovite_txbf, sovite_txbf16 or sovite_txbf16_140)
endif
export CHIP

# clock figures
# The chip's configuration holds its core period, trigger window and crossing bound
# ([vars] in signoff/CHIP.chip.toml). Sign-off hands them to the constraints through
# each mode; make hands the same values to every tool and script it runs.
CHIP_TOML := signoff/$(CHIP).chip.toml
chip_figure = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(CHIP_TOML)", "rb"))["vars"]["$(1)"])' 2> /dev/null)
export TXBF_CORE_PERIOD_NS := $(call chip_figure,core_period_ns)
export TXBF_TRIGGER_NS     := $(call chip_figure,trigger_ns)
export TXBF_CROSSING_NS    := $(call chip_figure,crossing_ns)
ifeq ($(and $(TXBF_CORE_PERIOD_NS),$(TXBF_TRIGGER_NS),$(TXBF_CROSSING_NS)),)
  $(error $(CHIP_TOML) does not give core_period_ns, trigger_ns and crossing_ns under [vars])
endif

# layout steps that differ between chips, also from [vars]
export TXBF_LATE_LEAF_SIZING := $(call chip_figure,late_leaf_sizing)
ifeq ($(TXBF_LATE_LEAF_SIZING),)
  $(error $(CHIP_TOML) does not give late_leaf_sizing under [vars])
endif

# defines of the RTL, as the design description gives them
RTL_DEFINES := $(shell python3 -c 'import json; defines = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; \
  print(" ".join(f"{name}={value}" for name, value in defines.items()))' 2> /dev/null)

include tools/*.mk
-include mk/*.mk

.DEFAULT_GOAL := place

PNR_DIR ?= $(BUILD)/pnr
NETLIST ?= $(BUILD)/synth/sovite_txbf.v

.PHONY: FORCE floorplan grid place cts route eco final place-picture \
        check-floorplan check-floorplan-fails

# content sums
# A stage's sum covers its scripts and the sum of the stage before it, and is
# rewritten only when that content changes. A stage reruns when its sum is newer
# than its database, so new dates alone rebuild nothing.
define update_sum
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# spare cells and revision pairs of every chip, which every stage from 2_4_spares on
# compares with its database
SPARES_LIST ?= spares/spares.txt
export SPARES_LIST

FLOW_COMMON := flow/common.tcl $(SPARES_LIST) $(PNR_HOOKS) $(wildcard constraints/*.sdc) $(CHIP_TOML)

$(PNR_DIR)/2_1_floorplan.sum: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) FORCE
	$(update_sum)
$(PNR_DIR)/2_2_scan_swap.sum: flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_DIR)/2_1_floorplan.sum FORCE
	$(update_sum)
$(PNR_DIR)/2_3_pdn.sum: flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/2_2_scan_swap.sum FORCE
	$(update_sum)
$(PNR_DIR)/2_4_spares.sum: flow/spares.tcl $(FLOW_COMMON) $(PNR_DIR)/2_3_pdn.sum FORCE
	$(update_sum)
$(PNR_DIR)/3_1_place_gp.sum: flow/place_global.tcl $(FLOW_COMMON) $(PNR_DIR)/2_4_spares.sum FORCE
	$(update_sum)
$(PNR_DIR)/3_2_scan_stitch.sum: flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_DIR)/3_1_place_gp.sum FORCE
	$(update_sum)
$(PNR_DIR)/3_place.sum: flow/place_detail.tcl $(FLOW_COMMON) $(PNR_DIR)/3_2_scan_stitch.sum FORCE
	$(update_sum)
$(PNR_DIR)/4_cts.sum: flow/cts.tcl $(FLOW_COMMON) $(PNR_DIR)/3_place.sum FORCE
	$(update_sum)
$(PNR_DIR)/5_2_route.sum: flow/route.tcl $(FLOW_COMMON) $(PNR_DIR)/4_cts.sum FORCE
	$(update_sum)
$(PNR_DIR)/5_3_eco.sum: flow/eco.tcl $(FLOW_COMMON) $(PNR_DIR)/5_2_route.sum FORCE
	$(update_sum)
$(PNR_DIR)/6_final.sum: flow/final.tcl $(FLOW_COMMON) $(PNR_DIR)/5_3_eco.sum FORCE
	$(update_sum)

# stages
$(PNR_DIR)/2_1_floorplan.odb: $(PNR_DIR)/2_1_floorplan.sum
	$(call run_pnr_stage,flow/floorplan.tcl,2_1_floorplan)
$(PNR_DIR)/2_2_scan_swap.odb: $(PNR_DIR)/2_2_scan_swap.sum $(PNR_DIR)/2_1_floorplan.odb
	$(call run_pnr_stage,flow/scan_swap.tcl,2_2_scan_swap)
$(PNR_DIR)/2_3_pdn.odb: $(PNR_DIR)/2_3_pdn.sum $(PNR_DIR)/2_2_scan_swap.odb
	$(call run_pnr_stage,flow/pdn.tcl,2_3_pdn)
$(PNR_DIR)/2_4_spares.odb: $(PNR_DIR)/2_4_spares.sum $(PNR_DIR)/2_3_pdn.odb
	$(call run_pnr_stage,flow/spares.tcl,2_4_spares)
$(PNR_DIR)/3_1_place_gp.odb: $(PNR_DIR)/3_1_place_gp.sum $(PNR_DIR)/2_4_spares.odb
	$(call run_pnr_stage,flow/place_global.tcl,3_1_place_gp)
$(PNR_DIR)/3_2_scan_stitch.odb: $(PNR_DIR)/3_2_scan_stitch.sum $(PNR_DIR)/3_1_place_gp.odb
	$(call run_pnr_stage,flow/scan_stitch.tcl,3_2_scan_stitch)
$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sum $(PNR_DIR)/3_2_scan_stitch.odb
	$(call run_pnr_stage,flow/place_detail.tcl,3_place)
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sum $(PNR_DIR)/3_place.odb
	$(call run_pnr_stage,flow/cts.tcl,4_cts)
$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_2_route.sum $(PNR_DIR)/4_cts.odb
	$(call run_pnr_stage,flow/route.tcl,5_route)
$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_3_eco.sum $(PNR_DIR)/5_2_route.odb
	$(call run_pnr_stage,flow/eco.tcl,5_3_eco)
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.sum $(PNR_DIR)/5_3_eco.odb
	$(call run_pnr_stage,flow/final.tcl,6_final)

floorplan: $(PNR_DIR)/2_1_floorplan.odb
grid: $(PNR_DIR)/2_3_pdn.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_2_route.odb
# With ECO set, eco builds that metal-only change (mk/eco.mk) instead of the stage.
ifeq ($(ECO),)
eco: $(PNR_DIR)/5_3_eco.odb
else
eco: eco-build
endif
final: $(PNR_DIR)/6_final.odb

# floorplan check on the placed design, and on a bad case that must fail
check-floorplan: $(PNR_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --spares $(SPARES_LIST) --chip $(CHIP)

check-floorplan-fails:
	python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad_placed.def --spares $(SPARES_LIST) --chip $(CHIP); test $$? -eq 1

# pictures
place-picture: $(PNR_DIR)/3_place.odb
	klayout -zz -r flow/picture.py -rd input=$(PNR_DIR)/3_place.def -rd output=$(PNR_DIR)/3_place.png

# hand-off views and folder: mk/handoff.mk, read by the include of mk/*.mk above
