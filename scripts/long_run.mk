# Long bench runs outside the sign-off bench

CHECK_TARGETS += long-run
.PHONY: long-run long-run-negative

LONG_RUN_ARGS    ?= +test=sweeps2048 +seed=1 +period_ns=$(CLK_PERIOD_NS)
LONG_RUN_TIMEOUT ?= 600

# The kit's own models of the flops and clock gates that the RTL instantiates.
# The zero-delay copy of the other checks made this run three times slower.
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = $(BENCH_CELLS) $(SIM_MODELS) $(RTL_FILES) $(BENCH_DIR)/cde_tb.sv $(BENCH_DIR)/cde_tb_enables.sv

# The bench in four states from its own work folder, $(1) the case folder,
# $(2) the work folder, $(3) the plusargs and $(4) further simulator options.
# It passes only when its last line is BENCH PASS, with no error, no BENCH
# FAIL and a clean exit, and a time-out fails it.
bench_run = ( mkdir -p $(2) && printf '%s\n' $(abspath $(BENCH_FILES)) > $(2)/files.f && cd $(2) && \
	  start=$$(date +%s); \
	  seed=$$(echo "$(3)" | sed -n 's/.*+seed=\([0-9][0-9]*\).*/\1/p'); \
	  timeout $(LONG_RUN_TIMEOUT) $(BENCH_SIM) $(call BENCH_SIM_SEED,$${seed:-1}) $(4) -f files.f --top cde_tb \
	    +cases=$(abspath $(1)) $(3) > sim.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -E '^FIGURE |PASS_CYCLES' sim.log; \
	  first=$$(grep -m1 -E '^(ERROR|FATAL)|BENCH FAIL' sim.log); last=$$(tail -n1 sim.log); \
	  if [ $$status -eq 124 ]; then first="time-out after $(LONG_RUN_TIMEOUT) s"; fi; \
	  if [ $$status -eq 0 ] && [ -z "$$first" ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS bench_run $(3) $(4) ended in BENCH PASS after $$seconds s"; \
	  else \
	    echo "FAIL bench_run $(3) $(4) exit $$status after $$seconds s, last line '$$last', first error: $${first:-none} ($(2)/sim.log)"; \
	    exit 1; \
	  fi )

# one whole pass of 2048 sweeps, with A(l) near 2^30 in the 32-bit accumulators

long-run: $(RELEASE_SOURCE)
	@$(call bench_run,tests/cases,$(CHECKS_DIR)/long_run,$(LONG_RUN_ARGS))

# The copy of the case expects PEAK_VALUE 0, on line 1026 of its expect files.
long-run-negative: $(RELEASE_SOURCE)
	rm -rf $(NEGATIVE_DIR)/cases && mkdir -p $(NEGATIVE_DIR)/cases
	cp -r tests/cases/sweeps2048 $(NEGATIVE_DIR)/cases/
	sed -i '1026s/.*/00000000/' $(NEGATIVE_DIR)/cases/sweeps2048/expect_L*.hex
	! cmp -s tests/cases/sweeps2048/expect_L$(LANES).hex $(NEGATIVE_DIR)/cases/sweeps2048/expect_L$(LANES).hex
	@$(call must_fail,$(call bench_run,$(NEGATIVE_DIR)/cases,$(NEGATIVE_DIR)/long_run,$(LONG_RUN_ARGS)),$(NEGATIVE_DIR)/long_run.log,^FAIL bench_run .*PEAK_VALUE: expected 0x00000000)

# The bench on the top built at the other lane counts, through the bench's
# lane-count define: 16 and 64 for the 32-lane top of releases 1.5 and 1.6,
# and 16 and 32 for release 2.0, whose top has 64. The sign-off's bench check
# runs the top as it stands only, and its mutants check cannot build an
# instance with another LANES.
CHECK_TARGETS += lanes-run
.PHONY: lanes-run lanes-run-negative

# lanes:test:seed, as tb/runs.txt lists them. The 32-lane runs of release
# 2.0 take the seeds of the sign-off's runs at 32 lanes.
ifeq ($(RELEASE),2.0)
LANES_RUNS ?= 16:workload:11 16:formats:12 16:control:13 16:framing:14 16:lag_banks:15 \
              32:workload:1 32:formats:3 32:control:6 32:framing:4 32:lag_banks:10 \
              16:stopped_results:18
else
LANES_RUNS ?= 16:workload:11 16:formats:12 16:control:13 16:framing:14 16:lag_banks:15 \
              64:workload:21 64:formats:22 64:control:23 64:framing:24 64:lag_banks:25 \
              $(if $(filter 1.5 1.6,$(RELEASE)),16:stopped_results:18)
endif

# Each run must also end with the enable checks' summary, as in enable-check.
lanes-run: $(RELEASE_SOURCE)
	@failed=0; for run in $(LANES_RUNS); do \
	  lanes=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; seed=$${rest#*:}; work=$(CHECKS_DIR)/lanes_run/L$$lanes/$$test; \
	  $(call bench_run,tests/cases,$$work,+test=$$test +seed=$$seed +period_ns=$(CLK_PERIOD_NS),-D CDE_TB_LANES=$$lanes) \
	    || failed=1; \
	  grep -q '^macro enables: [0-9]* passes ended' $$work/sim.log || \
	    { echo "FAIL lanes_run +test=$$test at $$lanes lanes: no summary of the enable checks"; failed=1; }; \
	done; exit $$failed

# The negative plants a fault that the top's own lane count cannot show. For
# releases 1.5 and 1.6 the lag accumulator's copy writes each bank two cycles
# after its read, the fault of review finding S3, which only 64 lanes show.
# Release 2.0's sign-off covers 64 lanes, so its copy issues the lags of a
# 32-lane sweep at twice their count instead. That line is in the sweep
# control's 32-lane branch, which the 64-lane top never builds.
ifeq ($(RELEASE),2.0)
LANES_FAULT_RUN  = 32:workload:1
LANES_FAULT_LINE = ^FAIL bench_run .*CDE_TB_LANES=32 .*lag bank [0-3] written for lag -?[0-9]+ in sweep [0-9]+, expected lag
plant_lanes_fault = sed -i 's/^    assign issue_lag = issue_count;$$/    assign issue_lag = issue_count << 1;/' $(1)/rtl/cde_sweep_ctrl.sv && \
	  ! cmp -s $(RTL_DIR)/cde_sweep_ctrl.sv $(1)/rtl/cde_sweep_ctrl.sv
else
LANES_FAULT_RUN  = 64:workload:21
LANES_FAULT_LINE = ^FAIL bench_run .*accessed twice
plant_lanes_fault = patch -s -p1 -d $(1) < tests/faults/s3_lag_write_two_after_read.patch
endif

lanes-run-negative: $(RELEASE_SOURCE)
	rm -rf $(NEGATIVE_DIR)/lanes && mkdir -p $(NEGATIVE_DIR)/lanes
	cp -r $(RTL_DIR) $(NEGATIVE_DIR)/lanes/rtl
	$(call plant_lanes_fault,$(NEGATIVE_DIR)/lanes)
	$(call must_fail,$(MAKE) --no-print-directory lanes-run LANES_RUNS=$(LANES_FAULT_RUN) \
	  CHECKS_DIR=$(NEGATIVE_DIR)/lanes/checks RTL_FILES="$(patsubst $(RTL_DIR)/%,$(NEGATIVE_DIR)/lanes/rtl/%,$(RTL_FILES))",$(NEGATIVE_DIR)/lanes_run.log,$(LANES_FAULT_LINE))

# The sign-off's runs with the enable probes bound into the SRAM models,
# which the sign-off's bench may not do since it allows no look inside the
# design. Each run must end with the enable checks' summary.
CHECK_TARGETS += enable-check
.PHONY: enable-check enable-check-negative

# test:seed, or test:seed:folder for a run on another case folder, given
# relative to the checkout. Release 2.0 adds the sign-off's lag bank run on
# tests/cases/repeat4, whose third-sweep abort stops a 64-lane pass in a
# sweep that both reads and writes the lag banks. The run with an ARM with
# ABORT aimed at a history bank read needs the probes, so it is in no
# sign-off list. Release 1.4's testbench has neither that run nor the
# stopped_results run.
ENABLE_RUNS ?= workload:1 peaks:2 formats:3 framing:4 gaps:5 control:6 resets:7 reset_sweep:8 lag_banks:10 \
               $(if $(filter 2.0,$(RELEASE)),lag_banks:11:tests/cases/repeat4) \
               $(if $(filter 1.5 1.6 2.0,$(RELEASE)),history_clear:16 stopped_results:17)

enable_runs = failed=0; for run in $(ENABLE_RUNS); do \
	  test=$${run%%:*}; rest=$${run\#*:}; seed=$${rest%%:*}; cases=tests/cases; work=$(1)/$$test; \
	  case $$rest in *:*) cases=$${rest\#*:}; work=$$work-$${cases\#\#*/};; esac; \
	  $(call bench_run,$$cases,$$work,+test=$$test +seed=$$seed +period_ns=$(CLK_PERIOD_NS)) || failed=1; \
	  grep -q '^macro enables: [0-9]* passes ended' $$work/sim.log || \
	    { echo "FAIL enable_check +test=$$test +seed=$$seed: no summary of the enable checks"; failed=1; }; \
	done; exit $$failed

enable-check: $(RELEASE_SOURCE)
	@$(call enable_runs,$(CHECKS_DIR)/enable_check)

# Mutant 14 of the sign-off's draw holds the enable of one slice buffer high.
enable-check-negative: $(RELEASE_SOURCE)
	rm -rf $(NEGATIVE_DIR)/enables && mkdir -p $(NEGATIVE_DIR)/enables
	cp -r $(RTL_DIR) $(NEGATIVE_DIR)/enables/rtl
	patch -s -p1 -d $(NEGATIVE_DIR)/enables < tests/mutants/014_slice_buffer_ce.patch
	$(call must_fail,$(MAKE) --no-print-directory enable-check ENABLE_RUNS=workload:1 \
	  CHECKS_DIR=$(NEGATIVE_DIR)/enables/checks RTL_FILES="$(patsubst $(RTL_DIR)/%,$(NEGATIVE_DIR)/enables/rtl/%,$(RTL_FILES))",$(NEGATIVE_DIR)/enable_check.log,^FAIL bench_run .*macro enables)

# The negatives below run the frozen RTL of release 1.3 at its own clock.
FROZEN_PERIOD_NS := $(shell python3 scripts/limits.py signoff/cde.limits.toml period_ns)

# The frozen RTL of release 1.3 leaves a bank access set up when a pass
# stops (design review C8), and under the testbench in tb/ its lag bank
# run, whose stops restart at LAG_VALUE reads, must fail on that access.
NEGATIVE_TARGETS += enable-check-stale-negative
.PHONY: enable-check-stale-negative

enable-check-stale-negative:
	rm -rf $(NEGATIVE_DIR)/stale && mkdir -p $(NEGATIVE_DIR)/stale
	$(call must_fail,$(MAKE) --no-print-directory enable-check ENABLE_RUNS=lag_banks:10 \
	  CHECKS_DIR=$(NEGATIVE_DIR)/stale/checks RTL_FILES="$(RTL_FILES_1_3)" BENCH_DIR=tb CLK_PERIOD_NS=$(FROZEN_PERIOD_NS),$(NEGATIVE_DIR)/enable_check_stale.log,^FAIL bench_run .*set up before its clock stopped)

# The frozen RTL can perform a bank access on the edge that ends the cycle
# of pass_clear, at an arm after a stop and at an ARM with ABORT in
# mid-sweep, and under the testbench in tb/ its control run must fail on
# such an access.
NEGATIVE_TARGETS += enable-check-clear-negative
.PHONY: enable-check-clear-negative

enable-check-clear-negative:
	rm -rf $(NEGATIVE_DIR)/clear && mkdir -p $(NEGATIVE_DIR)/clear
	$(call must_fail,$(MAKE) --no-print-directory enable-check ENABLE_RUNS=control:6 \
	  CHECKS_DIR=$(NEGATIVE_DIR)/clear/checks RTL_FILES="$(RTL_FILES_1_3)" BENCH_DIR=tb CLK_PERIOD_NS=$(FROZEN_PERIOD_NS),$(NEGATIVE_DIR)/enable_check_clear.log,^FAIL bench_run .*on the edge that clears the unit)

# The frozen history unit keeps a bank access set up across an ABORT, and
# the next arm performs it on the edge that clears the unit. In the control
# run of seed 1 this access is the first failure, ahead of the lag bank
# ones. Seeds 2 to 12 meet a lag bank access first, now that the seed
# reaches the simulator (run 041).
NEGATIVE_TARGETS += enable-check-clear-history-negative
.PHONY: enable-check-clear-history-negative

enable-check-clear-history-negative:
	rm -rf $(NEGATIVE_DIR)/clear_history && mkdir -p $(NEGATIVE_DIR)/clear_history
	$(call must_fail,$(MAKE) --no-print-directory enable-check ENABLE_RUNS=control:1 \
	  CHECKS_DIR=$(NEGATIVE_DIR)/clear_history/checks RTL_FILES="$(RTL_FILES_1_3)" BENCH_DIR=tb CLK_PERIOD_NS=$(FROZEN_PERIOD_NS),$(NEGATIVE_DIR)/enable_check_clear_history.log,^FAIL bench_run .*(even|odd) history bank (read|written) at address [0-9]+ on the edge that clears the unit)

# The frozen RTL performs on the clearing edge of an ARM with ABORT the
# history bank read that the running pass set up in the arm's cycle (design
# review F1), and the run aimed at such a read must fail on it.
NEGATIVE_TARGETS += enable-check-clear-read-negative
.PHONY: enable-check-clear-read-negative

enable-check-clear-read-negative:
	rm -rf $(NEGATIVE_DIR)/clear_read && mkdir -p $(NEGATIVE_DIR)/clear_read
	$(call must_fail,$(MAKE) --no-print-directory enable-check ENABLE_RUNS=history_clear:16 \
	  CHECKS_DIR=$(NEGATIVE_DIR)/clear_read/checks RTL_FILES="$(RTL_FILES_1_3)" BENCH_DIR=tb CLK_PERIOD_NS=$(FROZEN_PERIOD_NS),$(NEGATIVE_DIR)/enable_check_clear_read.log,^FAIL bench_run .*(even|odd) history bank read at address [0-9]+ on the edge that clears the unit)

# Every aim of that run moved by one cycle, so that no try meets a read and
# the run must fail on its aim. Releases 1.4 and older lack this run and the
# stopped_results run below.
ifneq ($(filter 1.5 1.6 2.0,$(RELEASE)),)
NEGATIVE_TARGETS += enable-check-aim-negative enable-check-stopped-negative
endif
.PHONY: enable-check-aim-negative enable-check-stopped-negative

enable-check-aim-negative: $(RELEASE_SOURCE)
	rm -rf $(NEGATIVE_DIR)/aim && mkdir -p $(NEGATIVE_DIR)/aim
	@$(call must_fail,$(call bench_run,tests/cases,$(NEGATIVE_DIR)/aim/history_clear,+test=history_clear +seed=16 +history_clear_shift=1 +period_ns=$(CLK_PERIOD_NS)),$(NEGATIVE_DIR)/enable_check_aim.log,^FAIL bench_run .*no try put the ARM with ABORT on a cycle with a history bank read set up)

# The result registers written on the clearing edge after a pass stopped in
# the cycle before its end (the sign-off fault stopped_pass_results), and
# the stopped_results run must read the stopped pass's results.
enable-check-stopped-negative: $(RELEASE_SOURCE)
	rm -rf $(NEGATIVE_DIR)/stopped && mkdir -p $(NEGATIVE_DIR)/stopped
	cp -r $(RTL_DIR) $(NEGATIVE_DIR)/stopped/rtl
	patch -s -p1 -d $(NEGATIVE_DIR)/stopped < tests/faults/stopped_pass_results.patch
	$(call must_fail,$(MAKE) --no-print-directory enable-check ENABLE_RUNS=stopped_results:17 \
	  CHECKS_DIR=$(NEGATIVE_DIR)/stopped/checks RTL_FILES="$(patsubst $(RTL_DIR)/%,$(NEGATIVE_DIR)/stopped/rtl/%,$(RTL_FILES))",$(NEGATIVE_DIR)/enable_check_stopped.log,^FAIL bench_run .*stopped_results: [A-Z_]+ after the re-arm)
