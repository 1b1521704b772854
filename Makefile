# Lintonite-CDE build: synthesis and layout through global placement, with the
# checks that CI runs on them. The tool commands are in tools/tools.mk.

LANES    ?= 32
THREADS  ?= 4
FLOW_DIR ?= build/flow

# RTL as design.json lists it, without the SRAM models, which stay black boxes
RTL_FILES ?= $(filter-out rtl/models/%,$(if $(wildcard design.json),$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(sort $(wildcard rtl/*.sv))))

include tools/tools.mk

PLACED_DEF    = $(ORFS_RESULTS)/3_place.def
FLOORPLAN_DEF = $(ORFS_RESULTS)/2_floorplan.def

.PHONY: synth floorplan place early check-floorplan check-floorplan-negative layout-picture

synth: $(SYNTH_NETLIST)

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

place: $(ORFS_RESULTS)/3_place.odb

# constraints and taps on the placed design
early: place
	signoff run signoff/cde.toml --early $(PLACED_DEF) --out $(FLOW_DIR)/early -j $(THREADS)

check-floorplan: place
	CDE_STAGE=floorplan CDE_DEF=$(FLOORPLAN_DEF) $(PNR_SCRIPT) scripts/check_floorplan.tcl
	CDE_STAGE=placed CDE_DEF=$(PLACED_DEF) $(PNR_SCRIPT) scripts/check_floorplan.tcl

# The same check on a copy of the placed design with one lag bank turned
# round, so that its pins face the east edge: it must fail.
check-floorplan-negative: place
	mkdir -p $(FLOW_DIR)/negative
	python3 scripts/turn_macro.py $(PLACED_DEF) fakeram7_256x32 $(FLOW_DIR)/negative/turned.def
	if CDE_STAGE=placed CDE_DEF=$(FLOW_DIR)/negative/turned.def \
	     $(PNR_SCRIPT) scripts/check_floorplan.tcl > $(FLOW_DIR)/negative/check.log 2>&1; then \
	  cat $(FLOW_DIR)/negative/check.log; echo "the floorplan check passed a turned macro"; exit 1; \
	else \
	  grep -E "^(PASS|FAIL) " $(FLOW_DIR)/negative/check.log; echo "the floorplan check failed on the turned macro, as it must"; \
	fi

# picture of the placed design
layout-picture: place
	QT_QPA_PLATFORM=offscreen CDE_DEF=$(PLACED_DEF) CDE_PICTURE=$(FLOW_DIR)/place.png \
	  openroad -exit -no_init scripts/layout_picture.tcl
