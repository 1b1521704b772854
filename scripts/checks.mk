# Own checks of the netlists and layouts, beside the sign-off command. They
# read what the flow has left and never start it, so that they can run while
# it works. A missing input fails the check.

CHECKS_DIR   ?= build/checks
CHECK_STAGE  ?= 6_final
# The release's final layout, or an earlier stage of the flow
CHECK_RESULTS = $(if $(filter 6_final,$(CHECK_STAGE)),$(LAYOUT_RESULTS),$(ORFS_RESULTS))
CHECK_DB     ?= $(CHECK_RESULTS)/$(CHECK_STAGE).odb
CHECK_DEF    ?= $(CHECK_RESULTS)/$(CHECK_STAGE).def
CHECK_SDC    ?= $(CHECK_RESULTS)/$(CHECK_STAGE).sdc
CHECK_SPEF   ?= $(wildcard $(CHECK_RESULTS)/$(CHECK_STAGE).spef)
CHECK_NETLIST ?= $(CHECKS_DIR)/$(CHECK_STAGE).v
ROUTE_INPUT  ?= $(ORFS_RESULTS)/4_cts.odb
RESET_NETLIST ?= $(SYNTH_NETLIST)
SCAN_CHAINS  ?= $(ORFS_REPORTS)/scan_chains.txt
KIT_CELLS     = $(CHECKS_DIR)/kit_cells.v
SIM_MODELS    = $(sort $(wildcard rtl/models/*.sv))
NEGATIVE_DIR  = $(CHECKS_DIR)/negative

CHECK_TARGETS    = scan-shift reset-check vt-share gate-coverage power-ratio clock-report overflow-check check-routed
NEGATIVE_TARGETS = $(addsuffix -negative,$(CHECK_TARGETS))

.PHONY: checks checks-negative $(CHECK_TARGETS) $(NEGATIVE_TARGETS) FORCE

# Every check runs, and the target fails at the end if any of them did.
checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "all checks passed"

checks-negative:
	@failed=""; for target in $(NEGATIVE_TARGETS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "negative tests failed:$$failed"; exit 1; fi; echo "every check failed on its bad input"

# A negative test passes only when the check fails, and fails for the
# expected reason: $(1) the check, $(2) its log, $(3) a line it must print.
must_fail = if $(1) > $(2) 2>&1; then \
	  cat $(2); echo "the check passed a bad input"; exit 1; \
	elif ! grep -qE '$(3)' $(2); then \
	  cat $(2); echo "the check failed, but not with a line matching '$(3)'"; exit 1; \
	else \
	  grep -E '^(PASS|FAIL) ' $(2); echo "the check failed on the bad input, as it must"; \
	fi

# inputs

$(KIT_CELLS): scripts/kit_models.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/kit_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# The netlist is written afresh from the database on every run.
$(CHECKS_DIR)/$(CHECK_STAGE).v: FORCE
	mkdir -p $(CHECKS_DIR)
	test -f $(CHECK_DB) || (echo "FAIL netlist $(CHECK_DB) is missing"; false)
	CDE_DB=$(CHECK_DB) CDE_NETLIST=$@ $(CHECK_PNR) scripts/write_netlist.tcl > $@.log 2>&1 || (tail $@.log; false)

# scan shift through every chain

scan-shift: $(KIT_CELLS) $(CHECK_NETLIST)
	CDE_SIM="$(CHECK_GATE_SIM)" python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --cells $(KIT_CELLS) --work $(CHECKS_DIR)/scan_shift

scan-shift-negative: $(KIT_CELLS) $(CHECK_NETLIST)
	mkdir -p $(NEGATIVE_DIR)
	python3 scripts/negative_inputs.py chain $(CHECK_NETLIST) $(NEGATIVE_DIR)/broken_chain.v
	$(call must_fail,CDE_SIM="$(CHECK_GATE_SIM)" python3 scripts/scan_shift.py --netlist $(NEGATIVE_DIR)/broken_chain.v \
	  --chains $(SCAN_CHAINS) --cells $(KIT_CELLS) --work $(NEGATIVE_DIR)/scan_shift,$(NEGATIVE_DIR)/scan_shift.log,^FAIL chain_)

# four-state reset of the RTL and the synthesized netlist

reset-check: $(KIT_CELLS) $(RELEASE_SOURCE)
	CDE_SIM="$(CHECK_SIM)" python3 scripts/reset_check.py --name rtl --work $(CHECKS_DIR)/reset_rtl \
	  $(KIT_CELLS) $(SIM_MODELS) $(RTL_FILES)
	CDE_SIM="$(CHECK_GATE_SIM)" python3 scripts/reset_check.py --name netlist --work $(CHECKS_DIR)/reset_netlist \
	  $(KIT_CELLS) $(SIM_MODELS) $(RESET_NETLIST)

# The register file's copy loses the reset of sts_done.
reset-check-negative: $(KIT_CELLS) $(RELEASE_SOURCE)
	mkdir -p $(NEGATIVE_DIR)
	sed '0,/sts_done <= 1.b0;/{//d}' $(RTL_DIR)/cde_regs.sv > $(NEGATIVE_DIR)/cde_regs.sv
	! cmp -s $(RTL_DIR)/cde_regs.sv $(NEGATIVE_DIR)/cde_regs.sv
	$(call must_fail,CDE_SIM="$(CHECK_SIM)" python3 scripts/reset_check.py --name rtl --work $(NEGATIVE_DIR)/reset_rtl \
	  $(KIT_CELLS) $(SIM_MODELS) $(patsubst $(RTL_DIR)/cde_regs.sv,$(NEGATIVE_DIR)/cde_regs.sv,$(RTL_FILES)),$(NEGATIVE_DIR)/reset.log,^FAIL sts_done)

# The capture unit's copy loses the reset disable of its handover assertion,
# which then sees the registers unknown at the first clk edge.
NEGATIVE_TARGETS += reset-check-assertion-negative
.PHONY: reset-check-assertion-negative

reset-check-assertion-negative: $(KIT_CELLS) $(RELEASE_SOURCE)
	mkdir -p $(NEGATIVE_DIR)
	sed 's/disable iff (clear) \(!(slice_read \)/\1/' $(RTL_DIR)/cde_capture.sv > $(NEGATIVE_DIR)/cde_capture.sv
	! cmp -s $(RTL_DIR)/cde_capture.sv $(NEGATIVE_DIR)/cde_capture.sv
	$(call must_fail,CDE_SIM="$(CHECK_SIM)" python3 scripts/reset_check.py --name rtl --work $(NEGATIVE_DIR)/reset_assertion \
	  $(KIT_CELLS) $(SIM_MODELS) $(patsubst $(RTL_DIR)/cde_capture.sv,$(NEGATIVE_DIR)/cde_capture.sv,$(RTL_FILES)),$(NEGATIVE_DIR)/reset_assertion.log,^FAIL assertions [1-9][0-9]* errors before the release .*not handed over)

# SLVT share

vt-share:
	python3 scripts/vt_share.py $(CHECK_DEF)

vt-share-negative:
	mkdir -p $(NEGATIVE_DIR)
	python3 scripts/negative_inputs.py slvt $(CHECK_DEF) $(NEGATIVE_DIR)/slvt.def 40
	$(call must_fail,python3 scripts/vt_share.py $(NEGATIVE_DIR)/slvt.def,$(NEGATIVE_DIR)/vt_share.log,^FAIL vt_share)

# clock-gate coverage

gate-coverage: $(CHECK_NETLIST)
	python3 scripts/gate_coverage.py $(CHECK_NETLIST)

# The gate of the IFFT, the unit with the most flops, becomes a buffer.
BYPASSED_GATE ?= g_gate[1].u_gate.u_icg

gate-coverage-negative: $(CHECK_NETLIST)
	mkdir -p $(NEGATIVE_DIR)
	python3 scripts/negative_inputs.py gate $(CHECK_NETLIST) $(NEGATIVE_DIR)/bypassed_gate.v '$(BYPASSED_GATE)'
	$(call must_fail,python3 scripts/gate_coverage.py $(NEGATIVE_DIR)/bypassed_gate.v,$(NEGATIVE_DIR)/gate_coverage.log,^FAIL gate_coverage)

# idle-to-load power ratio of the workload

power-ratio: $(KIT_CELLS) $(CHECK_NETLIST) $(RELEASE_SOURCE)
	CDE_DESIGN=$(DESIGN_JSON) CDE_SIM="$(CHECK_GATE_SIM)" CDE_PNR="$(CHECK_PNR)" python3 scripts/power_ratio.py --netlist $(CHECK_NETLIST) \
	  --db $(CHECK_DB) --sdc $(CHECK_SDC) --spef "$(CHECK_SPEF)" --cells $(KIT_CELLS) --work $(CHECKS_DIR)/power

# The idle window's activity stands in for both windows, so the ratio is 100 %.
power-ratio-negative: $(KIT_CELLS) $(CHECK_NETLIST)
	test -f $(CHECKS_DIR)/power/idle.vcd || (echo "run power-ratio first: $(CHECKS_DIR)/power/idle.vcd is missing"; false)
	mkdir -p $(NEGATIVE_DIR)/power
	$(call must_fail,CDE_DESIGN=$(DESIGN_JSON) CDE_SIM="$(CHECK_GATE_SIM)" CDE_PNR="$(CHECK_PNR)" python3 scripts/power_ratio.py --netlist $(CHECK_NETLIST) \
	  --db $(CHECK_DB) --sdc $(CHECK_SDC) --spef "$(CHECK_SPEF)" --cells $(KIT_CELLS) --work $(NEGATIVE_DIR)/power \
	  --vcd $(CHECKS_DIR)/power/idle.vcd $(CHECKS_DIR)/power/idle.vcd,$(NEGATIVE_DIR)/power_ratio.log,^FAIL power_ratio)

# standard-cell power by class over the whole workload run and its idle and load windows

SPLIT_DIR        = $(CHECKS_DIR)/power_split
SPLIT_ACTIVITIES = workload idle load
SPLIT_ENV        = CDE_DB=$(CHECK_DB) CDE_SDC=$(CHECK_SDC) CDE_SPEF="$(CHECK_SPEF)" CDE_SCOPE=power_window/tb/dut

.PHONY: power-split power-split-negative power-split-units-negative

# The three reads run side by side and the whole run's, about twice the load
# window's, sets the time. The two large dumps go once read, unless
# SPLIT_KEEP_DUMPS is set. The clock network's own split by gate and by where
# its power goes (scripts/clock_power.tcl) reads the same dumps, and writes
# the gates' activities, which judge a tree before it can be simulated.
power-split: $(KIT_CELLS) $(CHECK_NETLIST) $(RELEASE_SOURCE)
	mkdir -p $(SPLIT_DIR)
	CDE_DESIGN=$(DESIGN_JSON) CDE_SIM="$(CHECK_GATE_SIM)" CDE_PNR="$(CHECK_PNR)" python3 scripts/power_ratio.py --netlist $(CHECK_NETLIST) \
	  --db $(CHECK_DB) --sdc $(CHECK_SDC) --spef "$(CHECK_SPEF)" --cells $(KIT_CELLS) --work $(SPLIT_DIR) \
	  --whole --dumps-only > $(SPLIT_DIR)/windows.log 2>&1; \
	  status=$$?; cat $(SPLIT_DIR)/windows.log; exit $$status
	status=0; pids=""; \
	for activity in $(SPLIT_ACTIVITIES); do \
	  CDE_ACTIVITY=$$activity CDE_VCD=$(SPLIT_DIR)/$$activity.vcd $(SPLIT_ENV) CDE_WORK=$(SPLIT_DIR) \
	    $(CHECK_PNR) scripts/power_split.tcl > $(SPLIT_DIR)/$${activity}_split.log 2>&1 & pids="$$pids $$!"; \
	  mkdir -p $(SPLIT_DIR)/$$activity; \
	  CDE_VCD=$(SPLIT_DIR)/$$activity.vcd $(SPLIT_ENV) CDE_WORK=$(SPLIT_DIR)/$$activity \
	    CDE_WRITE_GATE_ACTIVITY=$(SPLIT_DIR)/$${activity}_gates.txt \
	    $(CHECK_PNR) scripts/clock_power.tcl > $(SPLIT_DIR)/$${activity}_clock.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(if $(SPLIT_KEEP_DUMPS),,rm -f $(SPLIT_DIR)/workload.vcd $(SPLIT_DIR)/load.vcd;) \
	for activity in $(SPLIT_ACTIVITIES); do \
	  grep -E '^(PASS|FAIL) ' $(SPLIT_DIR)/$${activity}_split.log || tail -3 $(SPLIT_DIR)/$${activity}_split.log; \
	  grep -E '^(CLOCK_POWER|FAIL) ' $(SPLIT_DIR)/$${activity}_clock.log || tail -3 $(SPLIT_DIR)/$${activity}_clock.log; \
	done; \
	exit $$status
	{ echo "Standard-cell power by class in mW at TT, written by make power-split (scripts/power_split.tcl)"; \
	  echo "database $(CHECK_DB), SPEF $(if $(CHECK_SPEF),$(CHECK_SPEF),none (placement estimate))"; \
	  sed -n 's/^NOTE windows from the workload run: /windows: /p; s/^NOTE workload window: /workload window: /p' \
	    $(SPLIT_DIR)/windows.log; echo; } > $(SPLIT_DIR)/split.txt
	awk -v activities="$(SPLIT_ACTIVITIES)" ' \
	  function figures(activity, class) { \
	    return sprintf(" | %8.3f %9.3f %8.3f %7.3f", value[activity, class, "internal_mw"], \
	      value[activity, class, "switching_mw"], value[activity, class, "leakage_mw"], value[activity, class, "total_mw"]) } \
	  function row(title, class,    line, a) { \
	    line = sprintf("%-15s %6d", title, value[names[1], class, "cells"]); \
	    for (a = 1; a <= count; a++) line = line figures(names[a], class); \
	    print line } \
	  $$1 == "SPLIT" && $$4 == "internal_mw" { for (i = 4; i < NF; i += 2) value[$$2, $$3, $$i] = $$(i + 1); found[$$2, $$3] = 1 } \
	  $$1 == "SPLIT" && $$3 == "report" { value[$$2, "report", "total_mw"] = $$5; value[$$2, "report", "difference"] = $$7; \
	    found[$$2, "report"] = 1 } \
	  END { \
	    count = split(activities, names, " "); \
	    for (a = 1; a <= count; a++) \
	      if (!found[names[a], "clock"] || !found[names[a], "registers"] || !found[names[a], "hold"] || \
	          !found[names[a], "other"] || !found[names[a], "standard"] || !found[names[a], "macros"] || \
	          !found[names[a], "report"]) { \
	        print "FAIL power_split no complete split for the " names[a] " activity"; exit 1 } \
	    line = sprintf("%-15s %6s", "", ""); for (a = 1; a <= count; a++) line = line sprintf(" | %-35s", names[a]); \
	    sub(/ +$$/, "", line); print line; \
	    line = sprintf("%-15s %6s", "class", "cells"); \
	    for (a = 1; a <= count; a++) line = line sprintf(" | %8s %9s %8s %7s", "internal", "switching", "leakage", "total"); \
	    print line; \
	    row("clock network", "clock"); row("registers", "registers"); row("hold buffers", "hold"); \
	    row("other logic", "other"); row("standard cells", "standard"); \
	    line = sprintf("%-15s %6s", "power report", ""); \
	    for (a = 1; a <= count; a++) line = line sprintf(" | %35.3f", value[names[a], "report", "total_mw"]); print line; \
	    line = sprintf("%-15s %6s", "difference %", ""); \
	    for (a = 1; a <= count; a++) line = line sprintf(" | %35.5f", value[names[a], "report", "difference"]); print line; \
	    row("macros (apart)", "macros") }' \
	  $(foreach activity,$(SPLIT_ACTIVITIES),$(SPLIT_DIR)/$(activity)_split.log) >> $(SPLIT_DIR)/split.txt \
	  || (cat $(SPLIT_DIR)/split.txt; false)
	cat $(SPLIT_DIR)/split.txt
	python3 scripts/power_units.py --dir $(SPLIT_DIR) $(SPLIT_ACTIVITIES) > $(SPLIT_DIR)/units.txt \
	  || (cat $(SPLIT_DIR)/units.txt; false)
	cat $(SPLIT_DIR)/units.txt

# An activity file of another design, a four-bit counter, leaves the pins
# almost unannotated.
power-split-negative:
	mkdir -p $(NEGATIVE_DIR)
	printf '%s\n' '$$timescale 1 ps $$end' '$$scope module power_window $$end' '$$scope module tb $$end' \
	  '$$scope module dut $$end' '$$var wire 1 ! clk $$end' '$$var wire 1 " rst_n $$end' '$$var wire 4 # count [3:0] $$end' \
	  '$$upscope $$end' '$$upscope $$end' '$$upscope $$end' '$$enddefinitions $$end' \
	  '#0' '0!' '0"' 'b0000 #' '#500' '1!' '#1000' '0!' '1"' '#1500' '1!' 'b0001 #' '#2000' '0!' \
	  > $(NEGATIVE_DIR)/counter.vcd
	$(call must_fail,CDE_ACTIVITY=idle CDE_VCD=$(NEGATIVE_DIR)/counter.vcd \
	  $(SPLIT_ENV) CDE_WORK=$(NEGATIVE_DIR) $(CHECK_PNR) scripts/power_split.tcl,$(NEGATIVE_DIR)/power_split.log,^FAIL power_split_idle activity)

# The clock network's power of a tree before it can be simulated: each gate's
# activity comes from a table that make power-split wrote, by default that of
# release 1.2's load window, in which every gate is open on every cycle.
CLOCK_ACTIVITY ?= runs/030_load_gates.txt
.PHONY: clock-power clock-power-negative
clock-power:
	mkdir -p $(CHECKS_DIR)/clock_power
	CDE_DB=$(CHECK_DB) CDE_SDC=$(CHECK_SDC) CDE_SPEF="$(CHECK_SPEF)" CDE_PARASITICS=global_route \
	  CDE_WORK=$(CHECKS_DIR)/clock_power CDE_GATE_ACTIVITY=$(CLOCK_ACTIVITY) \
	  $(CHECK_PNR) scripts/clock_power.tcl > $(CHECKS_DIR)/clock_power.log 2>&1 || (tail -3 $(CHECKS_DIR)/clock_power.log; false)
	sed -n '/^CLOCK_POWER parasitics/,$$p' $(CHECKS_DIR)/clock_power.log

# A table without the IFFT's gate stops the estimate.
clock-power-negative:
	mkdir -p $(NEGATIVE_DIR)/clock_power
	grep -v '^g_gate\[1\]' $(CLOCK_ACTIVITY) > $(NEGATIVE_DIR)/clock_power/gates.txt
	$(call must_fail,CDE_DB=$(CHECK_DB) CDE_SDC=$(CHECK_SDC) CDE_SPEF="$(CHECK_SPEF)" CDE_WORK=$(NEGATIVE_DIR)/clock_power \
	  CDE_GATE_ACTIVITY=$(NEGATIVE_DIR)/clock_power/gates.txt $(CHECK_PNR) scripts/clock_power.tcl,$(NEGATIVE_DIR)/clock_power.log,^FAIL clock_power no activity for g_gate)

# The idle dump with the peak unit's cells moved to another scope leaves that
# unit's flops without activity, while 98.5 % of all pins keep theirs.
power-split-units-negative:
	test -f $(SPLIT_DIR)/idle.vcd || (echo "run power-split first: $(SPLIT_DIR)/idle.vcd is missing"; false)
	mkdir -p $(NEGATIVE_DIR)
	sed 's/^\$$scope module u_peak\./$$scope module moved_peak./' $(SPLIT_DIR)/idle.vcd > $(NEGATIVE_DIR)/moved_peak.vcd
	$(call must_fail,CDE_ACTIVITY=idle CDE_VCD=$(NEGATIVE_DIR)/moved_peak.vcd $(SPLIT_ENV) CDE_WORK=$(NEGATIVE_DIR) \
	  $(CHECK_PNR) scripts/power_split.tcl,$(NEGATIVE_DIR)/power_split_units.log,^FAIL power_split_idle units flops without activity)

# clock insertion delay and skew

clock-report:
	mkdir -p $(CHECKS_DIR)
	for corner in slow fast; do \
	  CDE_CORNER=$$corner CDE_DB=$(CHECK_DB) CDE_SDC=$(CHECK_SDC) CDE_SPEF="$(CHECK_SPEF)" CDE_WORK=$(CHECKS_DIR) \
	    $(CHECK_PNR) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/clock_report_$$corner.log; \
	  if [ $$status -ne 0 ]; then tail -3 $(CHECKS_DIR)/clock_report_$$corner.log; exit 1; fi; \
	done

# The placed database has no clock tree.
clock-report-negative:
	mkdir -p $(NEGATIVE_DIR)
	$(call must_fail,CDE_CORNER=slow CDE_DB=$(ORFS_RESULTS)/3_place.odb CDE_SDC=$(ORFS_RESULTS)/3_place.sdc CDE_WORK=$(NEGATIVE_DIR) \
	  $(CHECK_PNR) scripts/clock_report.tcl,$(NEGATIVE_DIR)/clock_report.log,^FAIL clock_tree)

# global-route overflow over the correlator

overflow-check:
	mkdir -p $(CHECKS_DIR)/overflow
	CDE_DB=$(ROUTE_INPUT) CDE_WORK=$(CHECKS_DIR)/overflow $(CHECK_PNR) scripts/overflow_check.tcl \
	  > $(CHECKS_DIR)/overflow/overflow.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/overflow/overflow.log || tail -3 $(CHECKS_DIR)/overflow/overflow.log; exit $$status

# Every routing layer loses 80 % of its tracks.
overflow-check-negative:
	mkdir -p $(NEGATIVE_DIR)/overflow
	$(call must_fail,CDE_LAYER_ADJUSTMENT=0.8 CDE_DB=$(ROUTE_INPUT) CDE_WORK=$(NEGATIVE_DIR)/overflow $(CHECK_PNR) \
	  scripts/overflow_check.tcl,$(NEGATIVE_DIR)/overflow.log,^FAIL overflow_correlator)

# floorplan, pins and layers on the routed DEF

check-routed:
	$(variant_settings) CDE_STAGE=routed CDE_DEF=$(CHECK_DEF) $(CHECK_PNR) scripts/check_floorplan.tcl

# One M7 signal wire of the copy is moved to M8.
check-routed-negative:
	mkdir -p $(NEGATIVE_DIR)
	python3 scripts/negative_inputs.py wire $(CHECK_DEF) $(NEGATIVE_DIR)/high_wire.def
	$(call must_fail,$(variant_settings) CDE_STAGE=routed CDE_DEF=$(NEGATIVE_DIR)/high_wire.def $(CHECK_PNR) scripts/check_floorplan.tcl,$(NEGATIVE_DIR)/check_routed.log,^FAIL signal_wiring)

# Hold buffers by path class, from the worst hold path through each buffer's
# sink in each mode at the fast corner. A report for the run records, not a
# check: it has no limit.
HOLD_DIR  = $(CHECKS_DIR)/hold_classes
HOLD_SPEF ?= build/signoff/cde/parasitics/FF.spef
FAST_LIBS = $(subst _SS_,_FF_,$(SS_LIBS))

.PHONY: hold-classes
hold-classes:
	mkdir -p $(HOLD_DIR)
	test -f $(HOLD_SPEF) || (echo "FAIL hold_classes $(HOLD_SPEF) is missing"; false)
	for mode in func shift; do \
	  CDE_DB=$(CHECK_DB) CDE_MODE_SDC=constraints/cde_$$mode.sdc CDE_LIBS="$(FAST_LIBS)" CDE_SPEF=$(HOLD_SPEF) \
	    CDE_OUT=$(HOLD_DIR)/$$mode.tsv $(CHECK_PNR) scripts/hold_classes.tcl > $(HOLD_DIR)/$$mode.log 2>&1 \
	    || (tail -3 $(HOLD_DIR)/$$mode.log; exit 1) || exit 1; \
	done
	python3 scripts/hold_classes.py $(HOLD_DIR)/func.tsv $(HOLD_DIR)/shift.tsv | tee $(HOLD_DIR)/classes.txt

include scripts/long_run.mk scripts/ir.mk scripts/views.mk
