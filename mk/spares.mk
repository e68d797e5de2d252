# Spare list, its per-stage comparison and the revision bit check

SPARES_DIR   ?= $(BUILD)/spares
SPARES_CASES := tests/cases/spares
STAGE        ?= 3_place
REVISION_CHECK_DEF ?=

# floorplan DEFs of the three chips, from which the list is derived
SPARES_FLOORPLANS ?= sovite_txbf=build/pnr/2_1_floorplan.def \
                     sovite_txbf16=build/sovite_txbf16/pnr/2_1_floorplan.def \
                     sovite_txbf16_140=build/sovite_txbf16_140/pnr/2_1_floorplan.def

.PHONY: spares-list spares-list-check spares-check revision-check spares-selftest

spares-list:
	@mkdir -p $(SPARES_DIR)
	@for entry in $(SPARES_FLOORPLANS); do \
	  test -f $${entry#*=} || { echo "FAIL  no floorplan $${entry#*=} (make CHIP=$${entry%%=*} floorplan)"; exit 1; }; \
	done
	python3 scripts/spares/make_list.py $(addprefix --def ,$(SPARES_FLOORPLANS)) --out $(SPARES_DIR)/spares.txt

# the committed list must be what the generator writes from today's floorplans
spares-list-check: spares-list
	@if cmp -s $(SPARES_DIR)/spares.txt $(SPARES_LIST); then \
	  echo "PASS  $(SPARES_LIST) equals the list derived from the floorplans"; \
	else \
	  diff $(SPARES_LIST) $(SPARES_DIR)/spares.txt | head -20; \
	  echo "FAIL  $(SPARES_LIST) differs from $(SPARES_DIR)/spares.txt"; exit 1; \
	fi

spares-check:
	python3 scripts/spares/check_spares.py --def $(PNR_DIR)/$(STAGE).def --spares $(SPARES_LIST) --chip $(CHIP) --stage $(STAGE)

revision-check:
	python3 scripts/spares/check_revision.py --netlist $(NETLIST) --spares $(SPARES_LIST) --chip $(CHIP) \
	  $(if $(REVISION_CHECK_DEF),--def $(REVISION_CHECK_DEF))

# $(call spares_case,RC,PATTERN,COMMAND[,ABSENT])
# The command must exit with RC and print a line that matches PATTERN, and none
# that matches ABSENT.
define spares_case
	@$(3) > $(SPARES_DIR)/case.log 2>&1; code=$$?; \
	if [ $$code -eq $(1) ] && grep -Eq '$(2)' $(SPARES_DIR)/case.log \
	  $(if $(4),&& ! grep -Eq '$(4)' $(SPARES_DIR)/case.log); then \
	  echo "PASS  exit $(1), '$(2)': $(3)"; \
	else \
	  sed 's/^/    /' $(SPARES_DIR)/case.log | tail -8; echo "FAIL  want exit $(1) and '$(2)': $(3)"; exit 1; \
	fi
endef

SPARES_FLOORPLAN_CASE = python3 scripts/check_floorplan.py --chip sovite_txbf
SPARES_STAGE_CASE     = python3 scripts/spares/check_spares.py --chip sovite_txbf --stage case
SPARES_REVISION_CASE  = python3 scripts/spares/check_revision.py --chip sovite_txbf --spares $(SPARES_CASES)/good.txt

spares-selftest:
	@mkdir -p $(SPARES_DIR)/cases
	@python3 $(SPARES_CASES)/make_cases.py $(SPARES_DIR)/cases
	@for name in $$(cd $(SPARES_DIR)/cases && ls); do \
	  cmp -s $(SPARES_DIR)/cases/$$name $(SPARES_CASES)/$$name || { echo "FAIL  $(SPARES_CASES)/$$name is not what make_cases.py writes"; exit 1; }; \
	done; echo "PASS  cases equal what make_cases.py writes"
	$(call spares_case,1,^PASS spare reach,$(SPARES_FLOORPLAN_CASE) --def $(SPARES_CASES)/good.def --spares $(SPARES_CASES)/good.txt,^FAIL (spare|scan flops stitched))
	$(call spares_case,1,^FAIL scan flops stitched: 0 of 1,$(SPARES_FLOORPLAN_CASE) --def $(SPARES_CASES)/good.def --spares $(SPARES_CASES)/missing_flop.txt)
	$(call spares_case,1,^FAIL spare reach,$(SPARES_FLOORPLAN_CASE) --def $(SPARES_CASES)/good.def --spares $(SPARES_CASES)/missing_cluster.txt)
	$(call spares_case,1,^FAIL spare flop ties,$(SPARES_FLOORPLAN_CASE) --def $(SPARES_CASES)/clocked.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,1,^FAIL spare sites,$(SPARES_FLOORPLAN_CASE) --def $(SPARES_CASES)/moved.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,2,^FAIL floorplan check: spare list: .*unknown line kind,$(SPARES_FLOORPLAN_CASE) --def $(SPARES_CASES)/good.def --spares $(SPARES_CASES)/bad_line.txt)
	$(call spares_case,2,^FAIL floorplan check: spare list: .*no section for sovite_txbf16,python3 scripts/check_floorplan.py --chip sovite_txbf16 --def $(SPARES_CASES)/good.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,2,^FAIL floorplan check: spare list: cannot read,$(SPARES_FLOORPLAN_CASE) --def $(SPARES_CASES)/good.def --spares $(SPARES_CASES)/absent.txt)
	$(call spares_case,0,^PASS spares case,$(SPARES_STAGE_CASE) --def $(SPARES_CASES)/good.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,1,spare_s02_nand2_3 is at,$(SPARES_STAGE_CASE) --def $(SPARES_CASES)/moved.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,1,spare_s01_nand2_0 is sg13g2_nand2_1,$(SPARES_STAGE_CASE) --def $(SPARES_CASES)/resized.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,1,tie net spare_s00_lo3 also reaches,$(SPARES_STAGE_CASE) --def $(SPARES_CASES)/new_load.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,1,spare_s00_inv_1/Y drives,$(SPARES_STAGE_CASE) --def $(SPARES_CASES)/output_used.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,1,spare_s03_sdff_0/CLK is on core_clk,$(SPARES_STAGE_CASE) --def $(SPARES_CASES)/clocked.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,1,unknown line kind,$(SPARES_STAGE_CASE) --def $(SPARES_CASES)/good.def --spares $(SPARES_CASES)/bad_line.txt)
	$(call spares_case,1,cannot read,$(SPARES_STAGE_CASE) --def $(SPARES_CASES)/absent.def --spares $(SPARES_CASES)/good.txt)
	$(call spares_case,0,^PASS revision,$(SPARES_REVISION_CASE) --netlist $(SPARES_CASES)/good.v --def $(SPARES_CASES)/good.def)
	$(call spares_case,1,open cell u_core.u_cfg.u_rev0.u_hi .* is not in the netlist,$(SPARES_REVISION_CASE) --netlist $(SPARES_CASES)/no_keep.v)
	$(call spares_case,1,open cell u_core.u_cfg.u_rev3.u_hi .* is not in the netlist,$(SPARES_REVISION_CASE) --netlist $(SPARES_CASES)/lost_high.v)
	$(call spares_case,1,bit 1: net u_core.u_cfg.u_rev1.tie_low is driven by .*_extra_,$(SPARES_REVISION_CASE) --netlist $(SPARES_CASES)/second_tie.v)
	$(call spares_case,1,bit 2: net u_core.u_cfg.u_rev2.tie_low reaches no gate input,$(SPARES_REVISION_CASE) --netlist $(SPARES_CASES)/folded.v)
	$(call spares_case,1,is not at its listed site,$(SPARES_REVISION_CASE) --netlist $(SPARES_CASES)/good.v --def $(SPARES_CASES)/moved_pair.def)

# The layout stages' own comparison must stop a stage that moved, resized or used
# a spare, or lost a revision cell: each change is made on a copy of the spare
# stage's database.
SPARES_STAGE_CASES := moved resized used lost

spares-stage-selftest: $(PNR_DIR)/2_4_spares.odb
	@mkdir -p $(SPARES_DIR)/stage
	@for case in $(SPARES_STAGE_CASES); do \
	  SPARES_CASE=$$case SPARES_STAGE_DB=$(PNR_DIR)/2_4_spares.odb $(MAKE) --no-print-directory spares-stage-case \
	    SPARES_STAGE_LOG=stage_$$case > /dev/null 2>&1; \
	  if grep -q "^stage check fails as it must" $(SPARES_DIR)/stage/logs/stage_$$case.log; then \
	    echo "PASS  a stage where a spare is $$case fails"; \
	  else \
	    tail -5 $(SPARES_DIR)/stage/logs/stage_$$case.log; echo "FAIL  a stage where a spare is $$case passed"; exit 1; \
	  fi; \
	done

spares-stage-case:
	-$(call run_pnr_in,tests/cases/spares_stage/bad_stage.tcl,$(SPARES_DIR)/stage,$(SPARES_STAGE_LOG))

# map of the clusters and their reach for the documents
SPARES_MAP := doc/spares-$(CHIP).png

spares-map: $(PNR_DIR)/2_1_floorplan.def scripts/spares/map.py $(SPARES_LIST)
	klayout -zz -r scripts/spares/map.py -rd def_file=$(PNR_DIR)/2_1_floorplan.def -rd spares=$(SPARES_LIST) \
	  -rd chip=$(CHIP) -rd output=$(SPARES_MAP)
