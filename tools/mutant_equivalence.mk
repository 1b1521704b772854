# Equivalence runs of the mutants in tests/mutants against the RTL. The top
# Makefile and tools.mk set FLOW_DIR, RTL_FILES, RTL_DIR, RELEASE_SOURCE,
# CLK_PERIOD_PS, LANES, THREADS and the libraries.

MUTANT        ?=
SCOPE         ?= cde
MUTANT_WALL_S ?= 1800
MUTANT_PATCH   = tests/mutants/$(MUTANT).patch
MUTANT_WORK    = $(shell realpath -m $(FLOW_DIR))/mutants/$(MUTANT)_$(SCOPE)_L$(LANES)

# The SRAMs are built from their models rather than kept as boxes, so that a
# mutant on a memory pin is judged by the data the memory returns.
MUTANT_SOURCES = $(RTL_FILES) rtl/models/cde_sram_model.sv rtl/models/fakeram_32x46.sv \
                 rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_256x32.sv \
                 $(wildcard tests/mutants/$(SCOPE).sv)
MUTANT_LIBS    = $(filter-out $(foreach sram,$(SRAM_NAMES),%/$(sram).lib),$(SS_LIBS))

# The mutated copy is taken from the release's RTL folder, which for release
# 2.0 is the 64-lane copy under build/l64, and always sits at rtl/ in the
# work folder, since the patches in tests/mutants name rtl/.
MUTANT_COPY_SOURCES = $(patsubst $(RTL_DIR)/%,rtl/%,$(MUTANT_SOURCES))

# scopes that take no LANES
MUTANT_NO_LANES  = cde_ifft_envelope cde_capture_ifft cde_envelope
MUTANT_PARAMETER = $(if $(filter $(SCOPE),$(MUTANT_NO_LANES)),,-G LANES=$(LANES))

# Inputs held at 0 as in func mode. At the scope of a unit its test_enable
# stays free unless MUTANT_HELD=test_enable is given, and then its fine gates
# open only on their own enables, as they do at the top.
ifeq ($(SCOPE),cde)
MUTANT_JOB_RESET = "clock: ['clk', 'cfg_clk']" "reset: {rst_n: 0, cfg_rst_n: 0}" "reset_cycles: 40" \
                   "control_rule: off"
MUTANT_HELD     ?= scan_en
else
MUTANT_JOB_RESET = "clock: ['clk']" "reset: {rst: 1}" "reset_cycles: 2"
MUTANT_HELD     ?=
endif
MUTANT_CONSTANTS = $(if $(strip $(MUTANT_HELD)),"constants: {$(subst $() ,: 0$(comma) ,$(strip $(MUTANT_HELD))): 0}")

# What the registers that no reset sets may power up as, the checker's own
# choice when empty. With coupled, such a register may power up alike in the
# mutant and the RTL, which weakens the claim.
MUTANT_UNSET    ?=
MUTANT_UNSET_KEY = $(if $(MUTANT_UNSET),"unset_registers: $(MUTANT_UNSET)")

# With as_enables a library clock gate may stand for the enable of the flops
# behind it, which also weakens the claim.
MUTANT_GATES    ?=
MUTANT_GATES_KEY = $(if $(MUTANT_GATES),"clock_gates: $(MUTANT_GATES)")

# make mutant-equivalence MUTANT=003_envelope_write_index SCOPE=cde_ifft_envelope
# make mutant-equivalence MUTANT=027_dispersion_hold SCOPE=cde_sweep_ctrl MUTANT_HELD=test_enable
.PHONY: mutant-equivalence
mutant-equivalence: $(RELEASE_SOURCE)
	test -f $(MUTANT_PATCH)
	rm -rf $(MUTANT_WORK) && mkdir -p $(MUTANT_WORK)/in $(MUTANT_WORK)/mutated/rtl $(MUTANT_WORK)/mutated/tests
	cp -r $(RTL_DIR)/. $(MUTANT_WORK)/mutated/rtl/
	cp -r tests/mutants $(MUTANT_WORK)/mutated/tests/
	patch -p1 -d $(MUTANT_WORK)/mutated < $(MUTANT_PATCH)
	$(GATESYN) ref --top $(SCOPE) $(MUTANT_PARAMETER) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	  -o $(MUTANT_WORK)/in/ref.v --findings $(MUTANT_WORK)/in/ref.findings --threads $(THREADS) \
	  $(MUTANT_SOURCES) > $(MUTANT_WORK)/ref.log 2>&1 || (tail $(MUTANT_WORK)/ref.log; false)
	cd $(MUTANT_WORK)/mutated && $(GATESYN) --top $(SCOPE) $(MUTANT_PARAMETER) \
	  $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --period $(CLK_PERIOD_PS) --same-polarity --provable \
	  --mem-max-bits 20000 --stages $(MUTANT_WORK)/in/stages --threads $(THREADS) \
	  -o $(MUTANT_WORK)/in/net.v $(MUTANT_COPY_SOURCES) > $(MUTANT_WORK)/synth.log 2>&1 \
	  || (tail $(MUTANT_WORK)/synth.log; false)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(SCOPE)'" \
	  "verilog_design2_top: '$(SCOPE)'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(MUTANT_LIBS),'$(lib)'))]" \
	  "mode: reset" \
	  "coarse_cells: true" \
	  $(MUTANT_JOB_RESET) $(MUTANT_CONSTANTS) $(MUTANT_UNSET_KEY) $(MUTANT_GATES_KEY) \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(MUTANT_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(MUTANT_WORK)/job.yaml
	cd $(MUTANT_WORK) && $(EQCHECK) --config job.yaml

# The same run on mutant 11 in the peak unit alone, where it is not
# equivalent: the target must fail, on the checker's exit code 1.
.PHONY: mutant-equivalence-negative
mutant-equivalence-negative:
	mkdir -p $(FLOW_DIR)
	if $(MAKE) --no-print-directory mutant-equivalence MUTANT=011_peak_previous SCOPE=cde_peak LANES=16 \
	     MUTANT_WALL_S=300 > $(FLOW_DIR)/mutant_negative.log 2>&1; then \
	  echo "the equivalence run passed a mutant that is not equivalent"; exit 1; \
	elif grep -q "exit 1)" $(FLOW_DIR)/mutant_negative.log; then \
	  echo "the equivalence run found mutant 11 not equivalent, as it must"; \
	else \
	  tail -5 $(FLOW_DIR)/mutant_negative.log; echo "the equivalence run gave no answer on mutant 11"; exit 1; \
	fi
