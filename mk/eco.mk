# Metal-only ECO on a chip's routed database: make eco ECO=rev1 CHIP=sovite_txbf16
# The ECO's RTL and test changes stand as a patch in eco/ECO/, applied to a copy of
# the sources, whose synthesis is the netlist that the ECO's layout must equal.

PNR_DIR ?= $(BUILD)/pnr

ifneq ($(ECO),)
ECO_SOURCE  := eco/$(ECO)
ECO_DIR     := $(BUILD)/eco/$(ECO)
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_PATCHED := $(ECO_SRC)/patched.txt

.PHONY: eco-build eco-sources eco-synth eco-layout eco-gds eco-revision

# patched copy of the RTL and testbenches, with a design description that names it
$(ECO_PATCHED): $(ECO_SOURCE)/rtl.patch $(RTL_FILES) $(wildcard tests/bench/*) $(DESIGN_JSON)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	if [ -d tests/bench ]; then cp -r tests/bench $(ECO_SRC)/tests/; fi
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_SOURCE)/rtl.patch > $(ECO_SRC)/patch.log
	python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); src = "$(ECO_SRC)"; \
	  local = lambda path: f"{src}/{path}"; \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [local(path) for path in design["bench"]["inc"]]; \
	  json.dump(design, open("$(ECO_DESIGN)", "w"), indent=2)'
	cat $(ECO_SRC)/patch.log > $@

eco-sources: $(ECO_PATCHED)

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2> /dev/null)

$(ECO_DIR)/synth/sovite_txbf.v: $(ECO_PATCHED) tools/synth.tcl $(SPARES_LIST)
	$(call synthesize_into,$(ECO_DIR)/synth,$(ECO_RTL),$(RTL_DEFINES))
	cat $(ECO_DIR)/synth/cell_count.txt

eco-synth: $(ECO_DIR)/synth/sovite_txbf.v

# layout: the changes on the chip's final database, routed again incrementally
$(ECO_DIR)/pnr/6_final.odb: $(PNR_DIR)/6_final.odb flow/metal_eco.tcl flow/common.tcl $(ECO_SOURCE)/changes.tcl
	$(call run_pnr_in,flow/metal_eco.tcl,$(ECO_DIR)/pnr,metal_eco)
	grep "^metal eco:" $(ECO_DIR)/pnr/logs/metal_eco.log

$(ECO_DIR)/pnr/6_final.odb: export ECO_BASE := $(PNR_DIR)
$(ECO_DIR)/pnr/6_final.odb: export ECO_CHANGES := $(ECO_SOURCE)/changes.tcl

eco-layout: $(ECO_DIR)/pnr/6_final.odb

# stream-out, seal ring and fill as for the chip
eco-gds: $(ECO_DIR)/pnr/6_final.odb
	$(MAKE) --no-print-directory gds GDS_DEF=$(ECO_DIR)/pnr/6_final.def GDS_DIR=$(ECO_DIR)/gds ECO=

# REVISION on the ECO's netlist, with the metal revision of the patched RTL
ECO_METAL = $(shell sed -n "s/.*METAL_REVISION = 4'h\([0-9a-f]\);.*/\1/p" $(ECO_SRC)/rtl/txbf_pkg.sv)

eco-revision: eco-layout
	@test -n "$(ECO_METAL)" || { echo "FAIL  no METAL_REVISION in $(ECO_SRC)/rtl/txbf_pkg.sv"; exit 1; }
	$(MAKE) --no-print-directory revision-bench REVISION_NETLIST=$(ECO_DIR)/pnr/6_final.v \
	  REVISION_METAL=$(ECO_METAL) REVISION_DIR=$(ECO_DIR)/revision ECO=

eco-build: eco-synth eco-layout eco-gds
endif
