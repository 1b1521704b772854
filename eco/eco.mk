# Release 1.1: the supply ECO on release 1.0's routed database. The stage
# writes its database as the filled database of the flow variant "eco", and
# the flow's final report and GDS merge then run on it unchanged.

ECO_RESULTS = $(FLOW_DIR)/results/asap7/cde/eco
ECO_LOGS    = $(FLOW_DIR)/logs/asap7/cde/eco
BASE_RESULTS = $(call flow_results,base)
ECO_START   = $(BASE_RESULTS)/6_final.odb

flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# The final DEF is written with the database that the stage starts from.
$(ECO_RESULTS)/6_1_fill.odb: $(BASE_RESULTS)/6_final.def eco/supply_stacks.tcl eco/eco.mk
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	CDE_ECO_START=$(ECO_START) CDE_ECO_RESULT=$@.partial CDE_ECO_DIR=$(ECO_LOGS) \
	  CDE_ECO_LOG=$(ECO_LOGS)/6_0_eco_summary.log \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
	  $(PNR_SCRIPT) eco/supply_stacks.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 || (tail -20 $(ECO_LOGS)/6_0_eco.log; false)
	grep -E "^(stacks|signal nets|violations)" $(ECO_LOGS)/6_0_eco_summary.log
	mv $@.partial $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_HOOKS)
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(ECO_LOGS) STAGE_LOGS="6_report"

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco do-gds
