# GDS finishing: stream-out, seal ring, fill, density and DRC, picture, electromigration

PNR_DIR     ?= $(BUILD)/pnr
GDS_DIR     ?= $(BUILD)/gds
GDS_DEF     ?= $(PNR_DIR)/6_final.def
GDS_TOP     := sovite_txbf
GDS_THREADS ?= 2

GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_KIT      := $(PDK_ROOT)/ihp-sg13g2
GDS_SRAMS    := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

GDS_LEFS := $(GDS_PLATFORM)/lef/sg13g2_tech.lef \
            $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
            $(GDS_PLATFORM)/lef/sg13g2_io.lef \
            $(GDS_PLATFORM)/lef/bondpad_70x70.lef \
            $(foreach sram,$(GDS_SRAMS),$(GDS_KIT)/libs.ref/sg13g2_sram/lef/$(sram).lef)
GDS_LIBS := $(GDS_PLATFORM)/gds/sg13g2_stdcell.gds \
            $(GDS_PLATFORM)/gds/sg13g2_io.gds \
            $(GDS_PLATFORM)/gds/bondpad_70x70.gds \
            $(foreach sram,$(GDS_SRAMS),$(GDS_KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds)
GDS_MAP  := $(GDS_KIT)/libs.tech/klayout/tech/sg13g2.map

KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KIT)/libs.tech/klayout klayout -n sg13g2 -zz
SEALRING    := $(GDS_KIT)/libs.tech/klayout/tech/scripts/sealring.py
RUN_DRC     := python3 $(GDS_KIT)/libs.tech/klayout/tech/drc/run_drc.py

# The kit's script hands its density thread count to every KLayout run, and
# defaults it to all cores, so it is always given: one thread per DRC part.
# The extra rules take over an hour at this size; DRC_EXTRA=1 adds them.
DRC_EXTRA ?=

EM_DEF  ?= $(GDS_DEF)
EM_DIR  ?= $(BUILD)/signoff/$(CHIP)/ir
OPENROAD_PYTHON := openroad -python -exit -no_splash -threads $(GDS_THREADS)

.PHONY: gds density drc picture em-check gds-selftest drc-selftest em-check-selftest

# $(call gds_step,LOG,COMMAND)
gds_step = mkdir -p $(GDS_DIR) && { $(2); } > $(GDS_DIR)/$(1) 2>&1 || { tail -20 $(GDS_DIR)/$(1); exit 1; }

# stream-out, seal ring, fill
gds: $(GDS_DIR)/$(GDS_TOP).gds

$(GDS_DIR)/$(GDS_TOP).stream.gds: $(GDS_DEF) flow/finish/stream.py
	$(call gds_step,stream.log,klayout -zz -r flow/finish/stream.py -rd def_file=$< \
	  -rd lefs="$(GDS_LEFS)" -rd libs="$(GDS_LIBS)" -rd map_file=$(GDS_MAP) -rd output=$@)
	tail -2 $(GDS_DIR)/stream.log

$(GDS_DIR)/$(GDS_TOP).sealed.gds: $(GDS_DIR)/$(GDS_TOP).stream.gds flow/finish/seal_args.py
	$(call gds_step,seal.log,$(KIT_KLAYOUT) -r $(SEALRING) $$(python3 flow/finish/seal_args.py $(GDS_DEF)) \
	  -rd input=$< -rd output=$@)

# The finished GDS is written aside and moved in whole, since sign-off may be reading the last one.
$(GDS_DIR)/$(GDS_TOP).gds: $(GDS_DIR)/$(GDS_TOP).sealed.gds flow/finish/fill.py
	$(call gds_step,fill.log,klayout -zz -r flow/finish/fill.py -rd input=$< -rd output=$@.part)
	mv $@.part $@
	tail -1 $(GDS_DIR)/fill.log

# kit decks
density: $(GDS_DIR)/$(GDS_TOP).gds
	rm -rf $(GDS_DIR)/density
	$(RUN_DRC) --path=$< --topcell=$(GDS_TOP) --density_only --density_thr=$(GDS_THREADS) \
	  --run_dir=$(GDS_DIR)/density > $(GDS_DIR)/density.log 2>&1 || true
	grep "Density %" $(GDS_DIR)/density.log | sed 's/.*: //'
	python3 flow/finish/drc_summary.py $(GDS_DIR)/density --top $(GDS_TOP) --what density

drc: $(GDS_DIR)/$(GDS_TOP).gds
	rm -rf $(GDS_DIR)/drc
	$(RUN_DRC) --path=$< --topcell=$(GDS_TOP) --mp=$(GDS_THREADS) --density_thr=1 --no_density \
	  $(if $(DRC_EXTRA),,--disable_extra_rules) --run_dir=$(GDS_DIR)/drc > $(GDS_DIR)/drc.log 2>&1 || true
	python3 flow/finish/drc_summary.py $(GDS_DIR)/drc --top $(GDS_TOP) --gds $<

# README pictures
PICTURE := $(if $(filter sovite_txbf,$(CHIP)),doc/layout.png,doc/layout-$(CHIP).png)

picture: $(PICTURE)

$(PICTURE): $(GDS_DIR)/$(GDS_TOP).gds flow/finish/picture.py
	klayout -zz -r flow/finish/picture.py -rd input=$< -rd output=$@ -rd width=900

# electromigration on the sign-off run's currents
em-check:
	$(OPENROAD_PYTHON) scripts/check_em.py $(addprefix --lef ,$(GDS_LEFS)) --def $(EM_DEF) \
	  $(wildcard $(EM_DIR)/*.current.csv)

# self-tests: each check passes its clean case and fails its bad one
drc-selftest:
	rm -rf $(GDS_DIR)/selftest
	python3 flow/finish/make_drc_case.py $(GDS_DIR)/selftest
	for case in clean m1_space; do \
	  $(RUN_DRC) --path=$(GDS_DIR)/selftest/$$case.gds --table=metal1 --density_thr=1 \
	    --run_dir=$(GDS_DIR)/selftest/$$case > $(GDS_DIR)/selftest/$$case.log 2>&1; \
	done; true
	python3 flow/finish/drc_summary.py $(GDS_DIR)/selftest/clean --top drc_case
	python3 flow/finish/drc_summary.py $(GDS_DIR)/selftest/m1_space --top drc_case; test $$? -eq 1

em-check-selftest:
	mkdir -p $(GDS_DIR)
	$(OPENROAD_PYTHON) scripts/check_em.py --lef $(GDS_PLATFORM)/lef/sg13g2_tech.lef \
	  --def tests/cases/em/grid.def tests/cases/em/good/VDD.current.csv
	$(OPENROAD_PYTHON) scripts/check_em.py --lef $(GDS_PLATFORM)/lef/sg13g2_tech.lef \
	  --def tests/cases/em/grid.def tests/cases/em/bad/VDD.current.csv \
	  > $(GDS_DIR)/em_bad.log 2>&1; status=$$?; cat $(GDS_DIR)/em_bad.log; test $$status -eq 1
	grep -q "2 over their limit, 3 unreadable" $(GDS_DIR)/em_bad.log

gds-selftest: drc-selftest em-check-selftest
