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
	$(ORFS) $(call ORFS_VARIANT_ARGS,eco) do-6_report
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(ECO_LOGS) STAGE_LOGS="6_report"

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS) $(call ORFS_VARIANT_ARGS,eco) do-gds

# Release 1.4: the functional ECO of the bank enables on release 1.3's routed
# database (flow variant r14). The RTL and testbench change is
# eco/bank_enables.patch, applied to a copy of the frozen RTL, testbench and
# mutant joins under ECO_SOURCE, whose design.json the sign-off of release
# 1.4 reads.
ECO_INPUTS = eco/bank_enables.patch frozen/design.json \
             $(wildcard frozen/rtl/*.sv frozen/rtl/models/*.sv frozen/tb/* frozen/tests/mutants/*.sv)

$(ECO_SOURCE)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	cp -r frozen/rtl frozen/tb $(ECO_SOURCE)/ && cp -r frozen/tests/mutants $(ECO_SOURCE)/tests/
	patch -s -p1 -d $(ECO_SOURCE) < eco/bank_enables.patch
	python3 -c "import json, sys; design = json.load(open('frozen/design.json')); \
	  design['files'] = ['$(ECO_SOURCE)/' + path[len('frozen/'):] for path in design['files']]; \
	  design['bench']['files'] = ['$(ECO_SOURCE)/' + path[len('frozen/'):] for path in design['bench']['files']]; \
	  json.dump(design, sys.stdout, indent=2)" > $@.partial
	mv $@.partial $@

$(RTL_FILES_1_4) $(ECO_SOURCE)/tb/cde_tb.sv $(ECO_SOURCE)/tb/cde_tb_enables.sv: $(ECO_SOURCE)/design.json ;

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json
R14_RESULTS = $(call flow_results,r14)
R14_LOGS    = $(call flow_logs,r14)
R13_RESULTS = $(call flow_results,r13)

.PHONY: eco-r14
eco-r14: $(R14_RESULTS)/6_final.gds

$(R14_RESULTS)/6_1_fill.odb: $(R13_RESULTS)/6_final.def $(SYNTH_NETLIST_1_4) eco/bank_enables.tcl eco/eco_procs.tcl eco/eco.mk
	mkdir -p $(R14_RESULTS) $(R14_LOGS)
	cp $(R13_RESULTS)/6_final.sdc $(R14_RESULTS)/6_1_fill.sdc
	cp $(R13_RESULTS)/6_final.sdc $(R14_RESULTS)/6_final.sdc
	CDE_ECO_START=$(R13_RESULTS)/6_final.odb CDE_ECO_SDC=$(R13_RESULTS)/6_final.sdc \
	  CDE_ECO_RESULT=$@.partial CDE_ECO_DIR=$(R14_RESULTS) CDE_ECO_LOG=$(R14_LOGS)/6_0_eco_summary.log \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
	  $(PNR_SCRIPT) eco/bank_enables.tcl > $(R14_LOGS)/6_0_eco.log 2>&1 || (tail -20 $(R14_LOGS)/6_0_eco.log; false)
	grep -E "^(worst|after repair|cells added|filler cells|nets added|routing violations)" $(R14_LOGS)/6_0_eco_summary.log
	mv $@.partial $@

$(R14_RESULTS)/6_final.def: $(R14_RESULTS)/6_1_fill.odb $(FINAL_HOOKS)
	$(ORFS) $(call ORFS_VARIANT_ARGS,r14) do-6_report
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(R14_LOGS) STAGE_LOGS="6_report"

$(R14_RESULTS)/6_final.gds: $(R14_RESULTS)/6_final.def
	$(ORFS) $(call ORFS_VARIANT_ARGS,r14) do-gds

# Release 1.5's last timing repairs (eco/clock_hold.tcl) on the routed
# database of flow variant r15, written as flow variant r15eco, release
# 1.6's hold repairs on flow variant r16, written as r16eco, and release
# 2.0's on flow variant r20, written as r20eco. The final report
# and GDS merge then run as for any variant. Releases 1.5 and 2.0 swap the
# capture tree's first buffer (eco/capture_swap.tcl): in release 2.0's
# layout the spectrum capture registers were again the earliest, 13.3 ps
# ahead of the mean, and skew at SS was 35.3 ps (run 041).
R15_RESULTS    = $(call flow_results,r15)
R15ECO_RESULTS = $(call flow_results,r15eco)
R16_RESULTS    = $(call flow_results,r16)
R16ECO_RESULTS = $(call flow_results,r16eco)
R20ECO_RESULTS = $(call flow_results,r20eco)
# Hold slack at FF, in ps, under which an endpoint gets a buffer: the aim of
# 6 ps and a margin for the flow's extraction, which read release 1.5's one
# such endpoint 0.9 ps better than the sign-off (run 038) and release 1.6's
# worst, the address of lag bank 3, 3.1 ps better (+9.0 against +5.9 ps,
# run 039), where the SRAM's clock arrives 4.4 ps later in the sign-off.
CDE_HOLD_AIM_r15eco = 7.0
CDE_HOLD_AIM_r16eco = 10.0
CDE_HOLD_AIM_r20eco = 10.0
CDE_HOLD_MASTER     = BUFx2_ASAP7_75t_R

.PHONY: eco-r15 eco-r16 eco-r20
eco-r15: $(R15ECO_RESULTS)/6_final.gds
eco-r16: $(R16ECO_RESULTS)/6_final.gds
eco-r20: $(R20ECO_RESULTS)/6_final.gds

# $(1) the routed variant, $(2) the variant of the ECO, $(3) 1 to swap the
# capture tree's first buffer
define hold_eco
$(call flow_results,$(2))/6_1_fill.odb: $(call flow_results,$(1))/6_final.def eco/clock_hold.tcl eco/capture_swap.tcl \
  eco/eco_procs.tcl eco/eco.mk
	mkdir -p $(call flow_results,$(2)) $(call flow_logs,$(2))
	cp $(call flow_results,$(1))/6_final.sdc $(call flow_results,$(2))/6_1_fill.sdc
	cp $(call flow_results,$(1))/6_final.sdc $(call flow_results,$(2))/6_final.sdc
	CDE_ECO_START=$(call flow_results,$(1))/6_final.odb CDE_ECO_SDC=$(call flow_results,$(1))/6_final.sdc \
	  CDE_ECO_SPEF=$(call flow_results,$(1))/6_final.spef CDE_HOLD_AIM=$(CDE_HOLD_AIM_$(2)) CDE_HOLD_MASTER=$(CDE_HOLD_MASTER) \
	  CDE_CAPTURE_SWAP=$(3) CDE_ECO_RESULT=$$@.partial CDE_ECO_DIR=$(call flow_results,$(2)) \
	  CDE_ECO_LOG=$(call flow_logs,$(2))/6_0_eco_summary.log \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
	  $(PNR_SCRIPT) eco/clock_hold.tcl > $(call flow_logs,$(2))/6_0_eco.log 2>&1 || (tail -20 $(call flow_logs,$(2))/6_0_eco.log; false)
	grep -E "^(capture gate|before|swapped|after|hold|routing violations)" $(call flow_logs,$(2))/6_0_eco_summary.log
	mv $$@.partial $$@

$(call flow_results,$(2))/6_final.def: $(call flow_results,$(2))/6_1_fill.odb $(FINAL_HOOKS)
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(2)) do-6_report
	$(MAKE) --no-print-directory pnr-log-check ORFS_LOGS=$(call flow_logs,$(2)) STAGE_LOGS="6_report"

$(call flow_results,$(2))/6_final.gds: $(call flow_results,$(2))/6_final.def
	$(ORFS) $(call ORFS_VARIANT_ARGS,$(2)) do-gds
endef

$(eval $(call hold_eco,r15,r15eco,1))
$(eval $(call hold_eco,r16,r16eco,0))
$(eval $(call hold_eco,r20,r20eco,1))
