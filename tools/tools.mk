# Synthesis, place and route, simulation and equivalence: the commands and
# their rules. The top Makefile sets FLOW_DIR, RTL_FILES, RTL_FILES_1_3,
# RTL_FILES_1_4, RTL_FILES_1_5, RTL_FILES_1_6, RTL_FILES_2_0, LANES and
# THREADS.

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_NAMES = fakeram_32x46 fakeram7_64x256 fakeram7_256x32
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
            $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
            $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
            $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
          $(foreach sram,$(SRAM_NAMES),$(ASAP7_LIBS)/$(sram).lib)

# synthesis
#
# The frozen RTL of releases 1.0 to 1.3 (RTL_FILES_1_3) gives the netlist
# that the flow variants base, r12 and r13 lay out, that of release 1.4
# (RTL_FILES_1_4) the netlist that its ECO is proved against, that of
# release 1.5 (RTL_FILES_1_5) the netlist of flow variant r15, and that of
# release 1.6 (RTL_FILES_1_6) the netlist of flow variant r16, synthesized
# for the speed grade's clock, and that of release 2.0 (RTL_FILES_2_0, the
# 64-lane copy) the netlist of flow variant r20. SYNTH_NETLIST is the
# release's own.

SYNTH_DIR_1_3     = $(FLOW_DIR)/synth
SYNTH_DIR_1_4     = $(FLOW_DIR)/synth_r14
SYNTH_DIR_1_5     = $(FLOW_DIR)/synth_r15
SYNTH_DIR_1_6     = $(FLOW_DIR)/synth_r16
SYNTH_DIR_2_0     = $(FLOW_DIR)/synth_r20
SYNTH_NETLIST_1_4 = $(SYNTH_DIR_1_4)/cde.v
SYNTH_DIR         = $(if $(filter 2.0,$(RELEASE)),$(SYNTH_DIR_2_0),$(if $(filter 1.6,$(RELEASE)),$(SYNTH_DIR_1_6),$(if $(filter 1.5,$(RELEASE)),$(SYNTH_DIR_1_5),$(if $(filter 1.4,$(RELEASE)),$(SYNTH_DIR_1_4),$(SYNTH_DIR_1_3)))))
SYNTH_NETLIST     = $(SYNTH_DIR)/cde.v
layout_netlist    = $(if $(filter r20 r20eco,$(1)),$(SYNTH_DIR_2_0),$(if $(filter r16 r16eco,$(1)),$(SYNTH_DIR_1_6),$(if $(filter r15 r15eco,$(1)),$(SYNTH_DIR_1_5),$(SYNTH_DIR_1_3))))/cde.v

# the core clock in ps of releases 1.0 to 1.5 and of the speed grade, which
# the constraints take from CDE_CLK_PERIOD
CLK_PERIOD_PS_1_5 := $(shell python3 scripts/limits.py signoff/cde.limits.toml period_ps)
CLK_PERIOD_PS_1_6 := $(shell python3 scripts/limits.py signoff/cde_1g25.limits.toml period_ps)
CLK_PERIOD_PS_2_0 := $(shell python3 scripts/limits.py signoff/cde_l64.limits.toml period_ps)

# $(1) the folder, $(2) the RTL, $(3) the core clock period in ps, $(4) the lanes
define synth_rule
$(1)/cde.v: tools/synth.tcl constraints/cde_func.sdc $(2)
	mkdir -p $(1)
	CDE_CLK_PERIOD=$(3) $(GATESYN) tools/synth.tcl $(1) $(4) constraints/cde_func.sdc $(THREADS) $(2) \
	  > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

$(eval $(call synth_rule,$(SYNTH_DIR_1_3),$(RTL_FILES_1_3),$(CLK_PERIOD_PS_1_5),32))
$(eval $(call synth_rule,$(SYNTH_DIR_1_4),$(RTL_FILES_1_4),$(CLK_PERIOD_PS_1_5),32))
$(eval $(call synth_rule,$(SYNTH_DIR_1_5),$(RTL_FILES_1_5),$(CLK_PERIOD_PS_1_5),32))
$(eval $(call synth_rule,$(SYNTH_DIR_1_6),$(RTL_FILES_1_6),$(CLK_PERIOD_PS_1_6),32))
$(eval $(call synth_rule,$(SYNTH_DIR_2_0),$(RTL_FILES_2_0),$(CLK_PERIOD_PS_2_0),64))

# place and route: the ORFS flow with the router as its OpenROAD
#
# Each release's layout is a flow variant of its own: base for releases 1.0
# and 1.1 (the supply ECO starts from it), r12 for release 1.2, r13 for
# release 1.3, r15 for release 1.5, r16 for release 1.6 and r20 for release
# 2.0. ORFS_VARIANT is the one that the
# release in hand builds.

ORFS_VARIANT ?= base
flow_results  = $(FLOW_DIR)/results/asap7/cde/$(1)
flow_logs     = $(FLOW_DIR)/logs/asap7/cde/$(1)
ORFS_RESULTS  = $(call flow_results,$(ORFS_VARIANT))
ORFS_LOGS     = $(call flow_logs,$(ORFS_VARIANT))
ORFS_REPORTS  = $(FLOW_DIR)/reports/asap7/cde/$(ORFS_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(abspath $(FLOW_DIR)) \
         OPENROAD_EXE=$(LAYPNR) \
         NUM_CORES=$(THREADS)

# The router's tree builder makes a clock latency set on a pin into skew
# (the planned arrivals of flow/clock_plan.tcl) only when asked.
CDE_CTS_TOOL_ARGS = -latency_as_skew
ORFS_VARIANT_ARGS = FLOW_VARIANT=$(1) SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) \
                    $(if $(filter r12 r13 r15 r16 r20,$(1)),CDE_CTS_TOOL_ARGS="$(CDE_CTS_TOOL_ARGS)")

FLOORPLAN_HOOKS = flow/config.mk flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
                  flow/tapcell.tcl flow/pdn.tcl flow/check_floorplan_stage.tcl
PLACE_HOOKS     = flow/scan_stitch.tcl flow/check_place_stage.tcl
CTS_HOOKS       = flow/post_cts.tcl flow/scan_reorder.tcl flow/modes.tcl constraints/cde_shift.sdc
CTS_HOOKS_base  = flow/pre_cts.tcl
CTS_HOOKS_r12   = flow/clock_plan.tcl
CTS_HOOKS_r13   = flow/clock_plan.tcl
CTS_HOOKS_r15   = flow/clock_plan.tcl
CTS_HOOKS_r16   = flow/clock_plan.tcl
CTS_HOOKS_r20   = flow/clock_plan.tcl
GRT_HOOKS       = flow/pre_global_route.tcl flow/post_global_route.tcl flow/modes.tcl
ROUTE_HOOKS     = flow/post_detail_route.tcl flow/post_fillcell.tcl
FINAL_HOOKS     = flow/upper_layer_rc.tcl

# The stages of one variant, $(1). The netlist goes in as the synthesis
# result, so ORFS never runs its own synthesis.
define flow_stages
$(call flow_results,$(1))/2_floorplan.odb: $(call layout_netlist,$(1)) constraints/cde_func.sdc $(FLOORPLAN_HOOKS)
	mkdir -p $(call flow_results,$(1))
	cp $(call layout_netlist,$(1)) $(call flow_results,$(1))/1_2_yosys.v
	cp constraints/cde_func.sdc $(call flow_results,$(1))/1_2_yosys.sdc
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(1)) do-1_synth do-floorplan
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(call flow_logs,$(1)) \
	  STAGE_LOGS="1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn"

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/2_floorplan.odb $(PLACE_HOOKS)
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(1)) do-place
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(call flow_logs,$(1)) \
	  STAGE_LOGS="3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp"

$(call flow_results,$(1))/4_cts.odb: $(call flow_results,$(1))/3_place.odb $(CTS_HOOKS) $(CTS_HOOKS_$(1))
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(1)) do-cts
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(call flow_logs,$(1)) STAGE_LOGS="4_1_cts"

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_results,$(1))/4_cts.odb $(GRT_HOOKS)
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(1)) do-5_1_grt
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(call flow_logs,$(1)) STAGE_LOGS="5_1_grt"

# detailed route and filler cells
$(call flow_results,$(1))/5_route.odb: $(call flow_results,$(1))/5_1_grt.odb $(ROUTE_HOOKS)
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and netlist, extraction and the flow's own report
$(call flow_results,$(1))/6_final.def: $(call flow_results,$(1))/5_route.odb $(FINAL_HOOKS)
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(call flow_logs,$(1)) STAGE_LOGS="6_report"

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/6_final.def
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(1)) do-gds
endef

$(eval $(call flow_stages,base))
$(eval $(call flow_stages,r12))
$(eval $(call flow_stages,r13))
$(eval $(call flow_stages,r15))
$(eval $(call flow_stages,r16))
$(eval $(call flow_stages,r20))

# A constraint that names nothing is only a warning to the timer: the run fails on it here.
.PHONY: pnr-log-check
pnr-log-check:
	@for log in $(STAGE_LOGS); do \
	  if grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(ORFS_LOGS)/$$log.log; then \
	    echo "$$log: a constraint matches nothing"; exit 1; \
	  fi; \
	done

# Runs an OpenROAD-command script on the flow's results: make pnr-script SCRIPT=... ARGS=...
PNR_SCRIPT = $(LAYPNR) -exit -no_init -threads $(THREADS)

# simulation

SIM       = $(POPPY) sim
SIM_SEED ?= 1

.PHONY: sim
sim:
	$(SIM) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED)

# equivalence with the RTL: of the placed netlist, and for release 1.4, whose
# layout comes from release 1.3's netlist, of the synthesized netlist, which
# the sign-off's equiv check then proves equal to the layout after the ECO
#
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below. The scan
# outputs, which the RTL and the synthesized netlist tie low and the chains
# drive after placement, are taken off both sides for a placed netlist.

EQ_DIR       ?= $(shell realpath -m $(FLOW_DIR))/eqcheck
EQ_SYNTHESIS  = $(filter 1.4,$(RELEASE))

.PHONY: equivalence
equivalence: $(if $(EQ_SYNTHESIS),$(SYNTH_NETLIST),$(ORFS_RESULTS)/3_place.odb)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top cde -G LANES=$(LANES) $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  $(if $(EQ_SYNTHESIS),,--remove-port scan_out) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
ifneq ($(EQ_SYNTHESIS),)
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/net.v
else
	CDE_DB=$(abspath $(ORFS_RESULTS))/3_place.odb CDE_NETLIST=$(EQ_DIR)/in/net.v \
	  $(PNR_SCRIPT) tools/equivalence_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || (tail $(EQ_DIR)/netlist.log; false)
endif
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'cde'" \
	  "verilog_design2_top: 'cde'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

comma := ,

.PHONY: eqcheck
eqcheck: equivalence
include tools/checks_tools.mk
include tools/mutant_equivalence.mk
include tools/rtl_equivalence.mk
