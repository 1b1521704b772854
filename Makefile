# Lintonite-CDE build: synthesis and layout to the merged GDS, with the checks
# that CI runs on them. The tool commands are in tools/tools.mk.

LANES    ?= 32
THREADS  ?= 8
FLOW_DIR ?= build/flow

# RTL as design.json lists it, without the SRAM models, which stay black
# boxes. rtl/ and tb/ hold the frozen design of releases 1.0 to 1.3. Release
# 1.4's RTL and testbench are a copy of them with eco/bank_enables.patch
# applied (eco/eco.mk), under ECO_SOURCE.
ECO_SOURCE    = build/eco_r14
RTL_FILES_1_3 := $(filter-out rtl/models/%,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))
RTL_FILES_1_4 := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES_1_3))

.DEFAULT_GOAL := layout

# Release 1.4, the default, is release 1.3's routed layout after the
# functional ECO of the bank enables (eco/, flow variant r14). Releases 1.3
# and 1.2 are layouts of their own (flow variants r13 and r12). Release 1.1
# is release 1.0's routed layout after the supply ECO (eco/), and RELEASE=1.0
# stops at release 1.0's layout. The views, sign-off and checks read the
# layout and the RTL of the release named.
RELEASE ?= 1.4
RTL_FILES ?= $(if $(filter 1.4,$(RELEASE)),$(RTL_FILES_1_4),$(RTL_FILES_1_3))
RTL_DIR   ?= $(if $(filter 1.4,$(RELEASE)),$(ECO_SOURCE)/rtl,rtl)
BENCH_DIR ?= $(if $(filter 1.4,$(RELEASE)),$(ECO_SOURCE)/tb,tb)
# the patched copy, which the targets that read release 1.4's sources need
RELEASE_SOURCE = $(if $(filter 1.4,$(RELEASE)),$(ECO_SOURCE)/design.json)
ifeq ($(RELEASE),1.4)
ORFS_VARIANT = r13
else ifeq ($(RELEASE),1.3)
ORFS_VARIANT = r13
else ifeq ($(RELEASE),1.2)
ORFS_VARIANT = r12
else
ORFS_VARIANT = base
endif

include tools/tools.mk

PLACED_DEF    = $(ORFS_RESULTS)/3_place.def
FLOORPLAN_DEF = $(ORFS_RESULTS)/2_floorplan.def

ifeq ($(RELEASE),1.4)
LAYOUT_RESULTS = $(FLOW_DIR)/results/asap7/cde/r14
SIGNOFF_CONFIG = signoff/cde_r14.toml
else ifeq ($(RELEASE),1.0)
LAYOUT_RESULTS = $(ORFS_RESULTS)
SIGNOFF_CONFIG = signoff/cde.toml
else ifeq ($(RELEASE),1.1)
LAYOUT_RESULTS = $(FLOW_DIR)/results/asap7/cde/eco
SIGNOFF_CONFIG = signoff/cde_eco.toml
else ifeq ($(RELEASE),1.2)
LAYOUT_RESULTS = $(ORFS_RESULTS)
SIGNOFF_CONFIG = signoff/cde_r12.toml
else ifeq ($(RELEASE),1.3)
LAYOUT_RESULTS = $(ORFS_RESULTS)
SIGNOFF_CONFIG = signoff/cde_r13.toml
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3 or 1.4)
endif

FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def

.PHONY: synth floorplan place cts grt route final gds layout early check-floorplan check-floorplan-negative \
        layout-picture routed-picture

synth: $(SYNTH_NETLIST)

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

place: $(ORFS_RESULTS)/3_place.odb

cts: $(ORFS_RESULTS)/4_cts.odb

grt: $(ORFS_RESULTS)/5_1_grt.odb

route: $(ORFS_RESULTS)/5_route.odb

final: $(ORFS_RESULTS)/6_final.def

gds: $(ORFS_RESULTS)/6_final.gds

# routed and filled database, its DEF, the final netlist and the merged GDS of the release
layout: $(LAYOUT_RESULTS)/6_final.gds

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

# model self-tests and the cases it wrote
.PHONY: model-check
model-check:
	python3 tests/model/test_model.py
	python3 model/cde_model.py --case tests/cases/*/

# sign-off of the sources alone: lock, design.json, testbench, coverage, mutants
.PHONY: signoff-function
signoff-function: $(RELEASE_SOURCE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_function

# The last netlist of CI's flow is release 1.3's placement, which is proved
# against the frozen RTL. equivalence proves release 1.4's own synthesis.
.PHONY: equivalence-placed
equivalence-placed:
	$(MAKE) --no-print-directory equivalence RELEASE=1.3 EQ_DIR=$(EQ_DIR)_placed

# What CI runs on every landing, from a clean checkout.
.PHONY: ci
ci: model-check signoff-function lanes-run enable-check enable-check-stale-negative enable-check-clear-negative place check-floorplan check-floorplan-negative \
    equivalence-placed equivalence early

# picture of the routed design
routed-picture: layout
	QT_QPA_PLATFORM=offscreen CDE_DEF=$(FINAL_DEF) CDE_PICTURE=$(FLOW_DIR)/final.png \
	  openroad -exit -no_init scripts/layout_picture.tcl
include eco/eco.mk
include scripts/checks.mk

# The hand-off views of the routed layout, the whole sign-off, which compares
# them with the committed copies, then the project's own checks. Each step
# runs whatever the one before gave, and the target fails if any of them did.
# The frozen check of release 1.2 starts from release 1.1's final DEF, that
# of release 1.3 from release 1.2's and that of release 1.4 from release
# 1.3's, so that layout is built too.
SIGNOFF_START = $(if $(filter 1.2,$(RELEASE)),$(ECO_RESULTS)/6_final.def) \
                $(if $(filter 1.3,$(RELEASE)),$(call flow_results,r12)/6_final.def) \
                $(if $(filter 1.4,$(RELEASE)),$(call flow_results,r13)/6_final.def)

.PHONY: signoff
signoff: layout $(SIGNOFF_START)
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/cde || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
