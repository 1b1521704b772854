# Synthesis, place and route, simulation and equivalence: the commands and
# their rules. The top Makefile sets FLOW_DIR, RTL_FILES, LANES and THREADS.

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

SYNTH_DIR     = $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/cde.v

$(SYNTH_NETLIST): tools/synth.tcl constraints/cde_func.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(LANES) constraints/cde_func.sdc $(THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# place and route: the ORFS flow with the router as its OpenROAD

ORFS_RESULTS = $(FLOW_DIR)/results/asap7/cde/base
ORFS_LOGS    = $(FLOW_DIR)/logs/asap7/cde/base
ORFS_REPORTS = $(FLOW_DIR)/reports/asap7/cde/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(abspath $(FLOW_DIR)) \
         OPENROAD_EXE=$(LAYPNR) \
         NUM_CORES=$(THREADS) \
         SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

FLOORPLAN_HOOKS = flow/config.mk flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
                  flow/tapcell.tcl flow/pdn.tcl flow/check_floorplan_stage.tcl
PLACE_HOOKS     = flow/scan_stitch.tcl flow/check_place_stage.tcl

# The netlist goes in as the synthesis result, so ORFS never runs its own synthesis.
$(ORFS_RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) constraints/cde_func.sdc $(FLOORPLAN_HOOKS)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/cde_func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(MAKE) --no-print-directory pnr-log-check STAGE_LOGS="1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn"

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(ORFS) do-place
	$(MAKE) --no-print-directory pnr-log-check STAGE_LOGS="3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp"

CTS_HOOKS   = flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/modes.tcl constraints/cde_shift.sdc
GRT_HOOKS   = flow/pre_global_route.tcl flow/post_global_route.tcl flow/modes.tcl
ROUTE_HOOKS = flow/post_detail_route.tcl flow/post_fillcell.tcl
FINAL_HOOKS = flow/upper_layer_rc.tcl

$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(ORFS) do-cts
	$(MAKE) --no-print-directory pnr-log-check STAGE_LOGS="4_1_cts"

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb $(GRT_HOOKS)
	$(ORFS) do-5_1_grt
	$(MAKE) --no-print-directory pnr-log-check STAGE_LOGS="5_1_grt"

# detailed route and filler cells
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb $(ROUTE_HOOKS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and netlist, extraction and the flow's own report
$(ORFS_RESULTS)/6_final.def: $(ORFS_RESULTS)/5_route.odb $(FINAL_HOOKS)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MAKE) --no-print-directory pnr-log-check STAGE_LOGS="6_report"

$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds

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

# equivalence of the placed netlist with the RTL
#
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.

EQ_DIR = $(shell realpath -m $(FLOW_DIR))/eqcheck

.PHONY: equivalence
equivalence: $(ORFS_RESULTS)/3_place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top cde -G LANES=$(LANES) $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	CDE_DB=$(abspath $(ORFS_RESULTS))/3_place.odb CDE_NETLIST=$(EQ_DIR)/in/net.v \
	  $(PNR_SCRIPT) tools/equivalence_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || (tail $(EQ_DIR)/netlist.log; false)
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
