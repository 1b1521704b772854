# Lintonite-CDE build: synthesis and layout to the merged GDS, with the checks
# that CI runs on them. The tool commands are in tools/tools.mk.

THREADS  ?= 8
FLOW_DIR ?= build/flow

# RTL as each design.json lists it, without the SRAM models, which stay
# black boxes. rtl/ holds the RTL of release 1.5, which release 1.6, the
# 1.25 GHz speed grade, keeps unchanged, and tb/ the testbench of releases
# 1.4 to 1.6. design.json is release 1.6's and release_1.5/design.json
# release 1.5's, with the 1.0625 GHz clock. frozen/ holds the frozen design of releases 1.0
# to 1.3 (its RTL, testbench, mutant joins and design.json). Release 1.4's
# RTL and testbench are a copy of frozen/ with eco/bank_enables.patch applied
# (eco/eco.mk), under ECO_SOURCE.
design_files = $(filter-out %/models/%,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
ECO_SOURCE    = build/eco_r14
RTL_FILES_1_3 := $(call design_files,frozen/design.json)
RTL_FILES_1_4 := $(patsubst frozen/%,$(ECO_SOURCE)/%,$(RTL_FILES_1_3))
RTL_FILES_1_5 := $(call design_files,release_1.5/design.json)
RTL_FILES_1_6 := $(call design_files,design.json)

# Release 2.0, the 64-lane derivative, is rtl/ with the top's default LANES
# set to 64. make writes that copy under L64_SOURCE (scripts/l64.mk), and
# release_2.0/design.json names it, so that every check that builds the
# sources without setting a parameter builds 64 lanes.
L64_SOURCE    = build/l64
RTL_FILES_2_0 := $(call design_files,release_2.0/design.json)

.DEFAULT_GOAL := layout

# Release 1.6, the default, is the 1.25 GHz speed grade, a layout of its own
# (flow variant r16) on release 1.5's floorplan, after its hold repairs
# (eco/clock_hold.tcl, flow variant r16eco). Release 1.5 is a layout of
# its own (flow variant r15) on release 1.4's floorplan, after its timing ECO
# (eco/clock_hold.tcl, flow variant r15eco). Release 1.4 is release 1.3's routed layout after
# the functional ECO of the bank enables (eco/, flow variant r14). Releases
# 1.3 and 1.2 are layouts of their own (flow variants r13 and r12). Release
# 1.1 is release 1.0's routed layout after the supply ECO (eco/), and
# RELEASE=1.0 stops at release 1.0's layout. The views, sign-off and checks
# read the layout and the RTL of the release named.
RELEASE ?= 2.0
ifeq ($(RELEASE),2.0)
RTL_FILES ?= $(RTL_FILES_2_0)
RTL_DIR   ?= $(L64_SOURCE)/rtl
BENCH_DIR ?= tb
DESIGN_JSON = release_2.0/design.json
else ifeq ($(RELEASE),1.6)
RTL_FILES ?= $(RTL_FILES_1_6)
RTL_DIR   ?= rtl
BENCH_DIR ?= tb
DESIGN_JSON = design.json
else ifeq ($(RELEASE),1.5)
RTL_FILES ?= $(RTL_FILES_1_5)
RTL_DIR   ?= rtl
BENCH_DIR ?= tb
DESIGN_JSON = release_1.5/design.json
else ifeq ($(RELEASE),1.4)
RTL_FILES ?= $(RTL_FILES_1_4)
RTL_DIR   ?= $(ECO_SOURCE)/rtl
BENCH_DIR ?= $(ECO_SOURCE)/tb
DESIGN_JSON = $(ECO_SOURCE)/design.json
else
RTL_FILES ?= $(RTL_FILES_1_3)
RTL_DIR   ?= frozen/rtl
BENCH_DIR ?= frozen/tb
DESIGN_JSON = frozen/design.json
endif
# the written copy, which the targets that read release 1.4's or release
# 2.0's sources need
RELEASE_SOURCE = $(if $(filter 1.4,$(RELEASE)),$(ECO_SOURCE)/design.json)$(if $(filter 2.0,$(RELEASE)),$(L64_SOURCE)/source.stamp)

# The lane count of the release's top: 64 for release 2.0, 32 before it.
# The checks that hold a lane-dependent figure take it from here.
LANES ?= $(if $(filter 2.0,$(RELEASE)),64,32)

# The release's own limits give the core clock period and the SRAM supply
# currents to the project's own checks.
LIMITS_FILE   = $(if $(filter 2.0,$(RELEASE)),signoff/cde_l64.limits.toml,$(if $(filter 1.6,$(RELEASE)),signoff/cde_1g25.limits.toml,signoff/cde.limits.toml))
CLK_PERIOD_NS := $(shell python3 scripts/limits.py $(LIMITS_FILE) period_ns)
CLK_PERIOD_PS := $(shell python3 scripts/limits.py $(LIMITS_FILE) period_ps)
SRAM_MW       := $(shell python3 scripts/limits.py $(LIMITS_FILE) macro_mw)
# the constraints read the core clock in ps from the environment
export CDE_CLK_PERIOD := $(CLK_PERIOD_PS)

ifeq ($(RELEASE),2.0)
ORFS_VARIANT = r20
else ifeq ($(RELEASE),1.6)
ORFS_VARIANT = r16
else ifeq ($(RELEASE),1.5)
ORFS_VARIANT = r15
else ifeq ($(RELEASE),1.4)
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

ifeq ($(RELEASE),2.0)
LAYOUT_RESULTS = $(FLOW_DIR)/results/asap7/cde/r20eco
SIGNOFF_CONFIG = signoff/cde_l64.toml
else ifeq ($(RELEASE),1.6)
LAYOUT_RESULTS = $(FLOW_DIR)/results/asap7/cde/r16eco
SIGNOFF_CONFIG = signoff/cde_1g25.toml
else ifeq ($(RELEASE),1.5)
LAYOUT_RESULTS = $(FLOW_DIR)/results/asap7/cde/r15eco
SIGNOFF_CONFIG = signoff/cde_r15.toml
else ifeq ($(RELEASE),1.4)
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
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6 or 2.0)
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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_DIR)/early -j $(THREADS)

# The floorplan check (here and in check-routed) takes the flow variant's own
# value of each setting that it reads, as the flow prints it, since some are
# set per variant.
FLOORPLAN_SETTINGS = CDE_CORE_UTILIZATION CDE_PIN_EDGE_CLEAR CDE_SCAN_CHAINS CORE_MARGIN \
                     MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER
variant_settings = $(foreach name,$(FLOORPLAN_SETTINGS),FLOW_SETTING_$(name)="$(shell \
  $(ORFS) $(call ORFS_VARIANT_ARGS,$(ORFS_VARIANT)) print-$(name) | sed -n 's/^$(name): *//p')")

check-floorplan: place
	$(variant_settings) CDE_STAGE=floorplan CDE_DEF=$(FLOORPLAN_DEF) $(PNR_SCRIPT) scripts/check_floorplan.tcl
	$(variant_settings) CDE_STAGE=placed CDE_DEF=$(PLACED_DEF) $(PNR_SCRIPT) scripts/check_floorplan.tcl

# The same check on a copy of the placed design with one lag bank turned
# round, so that its pins face the east edge: it must fail.
check-floorplan-negative: place
	mkdir -p $(FLOW_DIR)/negative
	python3 scripts/turn_macro.py $(PLACED_DEF) fakeram7_256x32 $(FLOW_DIR)/negative/turned.def
	if $(variant_settings) CDE_STAGE=placed CDE_DEF=$(FLOW_DIR)/negative/turned.def \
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
	python3 model/cde_model.py --case $(filter-out tests/cases/repeat4/,$(wildcard tests/cases/*/)) tests/cases/repeat4/*/

# sign-off of the sources alone: lock, design.json, testbench, coverage, mutants
.PHONY: signoff-function
signoff-function: $(RELEASE_SOURCE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_function

# What CI runs on every landing, from a clean checkout. The last netlist of
# its flow is the release's placement, which equivalence proves against the
# release's RTL (for release 2.0, the 64-lane copy). The register-by-register
# proof against the release before exists only for releases 1.5 and 1.6,
# since release 2.0's netlist has other lane counts in its registers.
.PHONY: ci
ci: model-check signoff-function lanes-run enable-check enable-check-stale-negative enable-check-clear-negative \
    enable-check-clear-history-negative enable-check-clear-read-negative \
    $(if $(filter 1.5 1.6 2.0,$(RELEASE)),enable-check-aim-negative enable-check-stopped-negative) place check-floorplan check-floorplan-negative \
    equivalence $(if $(filter 1.5 1.6,$(RELEASE)),rtl-equivalence) early

# picture of the routed design
routed-picture: layout
	QT_QPA_PLATFORM=offscreen CDE_DEF=$(FINAL_DEF) CDE_PICTURE=$(FLOW_DIR)/final.png \
	  openroad -exit -no_init scripts/layout_picture.tcl
include eco/eco.mk
include scripts/l64.mk
include scripts/pictures.mk
include scripts/checks.mk
include scripts/group_activity_holding.mk scripts/group_activity_pipeline.mk scripts/gate_share.mk

# Release 1.5 is proved register by register against release 1.4, and
# release 1.6 against release 1.5 (make rtl-equivalence), and the proof must
# fail on a narrowed gate.
ifneq ($(filter 1.5 1.6,$(RELEASE)),)
CHECK_TARGETS += rtl-equivalence
endif

# The hand-off views of the routed layout, the whole sign-off, which compares
# them with the committed copies, then the project's own checks. Each step
# runs whatever the one before gave, and the target fails if any of them did.
# The frozen check of release 1.2 starts from release 1.1's final DEF, that
# of release 1.3 from release 1.2's, that of release 1.4 from release 1.3's
# that of release 1.5 from release 1.4's and those of release 1.6 and of
# release 2.0 from release 1.5's, so that layout is built too.
SIGNOFF_START = $(if $(filter 1.2,$(RELEASE)),$(ECO_RESULTS)/6_final.def) \
                $(if $(filter 1.3,$(RELEASE)),$(call flow_results,r12)/6_final.def) \
                $(if $(filter 1.4,$(RELEASE)),$(call flow_results,r13)/6_final.def) \
                $(if $(filter 1.5,$(RELEASE)),$(R14_RESULTS)/6_final.def) \
                $(if $(filter 1.6 2.0,$(RELEASE)),$(R15ECO_RESULTS)/6_final.def)

.PHONY: signoff
signoff: layout $(SIGNOFF_START)
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/cde || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
