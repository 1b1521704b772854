# Equivalence of release 1.5 with release 1.4, register by register. The
# checker pairs registers by name only between netlists, since a reference
# written from the RTL names some registers by number, so the job compares
# the two releases' synthesized netlists (registers keep their RTL names in
# synthesis). make equivalence RELEASE=1.4 proves release 1.4's netlist
# equal to its RTL, and make equivalence release 1.5's placed netlist equal
# to its RTL. A clock gate of release 1.5 may stand for the enable that
# release 1.4's register takes in its D logic (clock_gates: as_enables), and
# the SRAMs stay boxes. The top Makefile and tools.mk set LANES, THREADS and
# the libraries.

RTL_EQ_DIR       ?= $(shell realpath -m $(FLOW_DIR))/rtl_equivalence
ifeq ($(RELEASE),1.6)
# Release 1.6 keeps release 1.5's RTL and is synthesized for its own clock:
# its netlist against release 1.5's.
RTL_EQ_GOLDEN    ?= $(SYNTH_DIR_1_5)/cde.v
RTL_EQ_CANDIDATE ?= $(SYNTH_DIR_1_6)/cde.v
RTL_EQ_REFERENCE  = $(RTL_FILES_1_5)
else
RTL_EQ_GOLDEN    ?= $(SYNTH_DIR_1_4_MENDED)/cde.v
RTL_EQ_CANDIDATE ?= $(SYNTH_DIR_1_5)/cde.v
RTL_EQ_REFERENCE  = $(RTL_FILES_1_4)
RTL_EQ_SOURCE     = $(ECO_SOURCE)/design.json
endif

# Release 1.5's sweep control keeps the result registers from loading on the
# clearing edge (run 045), which release 1.4 does not, so the golden is
# release 1.4's RTL with that one line mended, synthesized as release 1.4 is.
MENDED_1_4           = $(FLOW_DIR)/eco_r14_mended
RTL_FILES_1_4_MENDED = $(patsubst $(ECO_SOURCE)/%,$(MENDED_1_4)/%,$(RTL_FILES_1_4))
SYNTH_DIR_1_4_MENDED = $(FLOW_DIR)/synth_r14_mended

$(MENDED_1_4)/rtl/cde_sweep_ctrl.sv: $(ECO_SOURCE)/design.json
	rm -rf $(MENDED_1_4) && mkdir -p $(MENDED_1_4)
	cp -r $(ECO_SOURCE)/rtl $(MENDED_1_4)/
	sed -i 's/^    end else if (pass_done) begin$$/    end else if (pass_done \&\& !pass_clear) begin/' $@
	! cmp -s $(ECO_SOURCE)/rtl/cde_sweep_ctrl.sv $@

$(filter-out %/cde_sweep_ctrl.sv,$(RTL_FILES_1_4_MENDED)): $(MENDED_1_4)/rtl/cde_sweep_ctrl.sv ;

$(eval $(call synth_rule,$(SYNTH_DIR_1_4_MENDED),$(RTL_FILES_1_4_MENDED),$(CLK_PERIOD_PS_1_5),32))

# Release 1.5 packs three of release 1.4's arrays into vectors, and synthesis
# names a packed register by its flat bit (u_envelope.buffer[74] for release
# 1.4's u_envelope.buffer[3][5]). The golden copy takes the flat names,
# because registers that only their behaviour pairs leave a difference found
# elsewhere undecided (exit 2). Release 1.5's netlist has no such names, so
# the golden of release 1.6's job is copied unchanged.
RTL_EQ_PACKED = u_envelope.buffer 23 u_upper_queue.entry 256 u_lag_accum.bank_addr 8
RTL_EQ_RENAME = BEGIN { %width = qw($(RTL_EQ_PACKED)) } \
  s/\\([\w.]+)\[(\d+)\]\[(\d+)\]/exists $$width{$$1} ? "\\$$1\[" . ($$2 * $$width{$$1} + $$3) . "]" : $$&/ge

.PHONY: rtl-equivalence
# The reference, written from the golden netlist's RTL, gives the SRAM boxes.
rtl-equivalence: $(RTL_EQ_GOLDEN) $(RTL_EQ_CANDIDATE) $(RTL_EQ_SOURCE)
	rm -rf $(RTL_EQ_DIR) && mkdir -p $(RTL_EQ_DIR)/in
	$(GATESYN) ref --top cde -G LANES=$(LANES) $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  -o $(RTL_EQ_DIR)/in/ref.v --findings $(RTL_EQ_DIR)/in/ref.findings $(RTL_EQ_REFERENCE) \
	  > $(RTL_EQ_DIR)/ref.log 2>&1 || (tail $(RTL_EQ_DIR)/ref.log; false)
	perl -pe '$(RTL_EQ_RENAME)' $(RTL_EQ_GOLDEN) > $(RTL_EQ_DIR)/in/golden.v
	cp $(RTL_EQ_CANDIDATE) $(RTL_EQ_DIR)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'cde'" \
	  "verilog_design2_top: 'cde'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	  "registers: paired" \
	  "clock_gates: as_enables" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(RTL_EQ_DIR)/job.yaml
	cd $(RTL_EQ_DIR) && $(EQCHECK) --config job.yaml

# The same job on a copy of release 1.5 whose sweep start gate misses the
# edges of a sweep start (tests/faults/r15_start_gate_narrowed.patch) must
# find a difference (exit 1).
RTL_EQ_NEGATIVE = $(shell realpath -m $(FLOW_DIR))/rtl_equivalence_negative

.PHONY: rtl-equivalence-negative
rtl-equivalence-negative: $(RTL_EQ_GOLDEN)
	rm -rf $(RTL_EQ_NEGATIVE) && mkdir -p $(RTL_EQ_NEGATIVE)
	cp -r rtl $(RTL_EQ_NEGATIVE)/
	patch -s -p1 -d $(RTL_EQ_NEGATIVE) < tests/faults/r15_start_gate_narrowed.patch
	CDE_CLK_PERIOD=$(CLK_PERIOD_PS_1_5) $(GATESYN) tools/synth.tcl $(RTL_EQ_NEGATIVE)/synth $(LANES) constraints/cde_func.sdc $(THREADS) \
	  $(patsubst rtl/%,$(RTL_EQ_NEGATIVE)/rtl/%,$(RTL_FILES_1_5)) > $(RTL_EQ_NEGATIVE)/synth.log 2>&1 \
	  || (tail -20 $(RTL_EQ_NEGATIVE)/synth.log; false)
	status=0; $(MAKE) --no-print-directory rtl-equivalence RTL_EQ_DIR=$(RTL_EQ_NEGATIVE)/job \
	  RTL_EQ_CANDIDATE=$(RTL_EQ_NEGATIVE)/synth/cde.v > $(RTL_EQ_NEGATIVE)/equivalence.log 2>&1 || status=$$?; \
	if grep -q "exit 1)" $(RTL_EQ_NEGATIVE)/job/eqcheck.log; then \
	  echo "the equivalence with release 1.4 found the narrowed start gate, as it must"; \
	else \
	  tail -5 $(RTL_EQ_NEGATIVE)/equivalence.log; echo "the equivalence with release 1.4 did not find the narrowed start gate"; exit 1; \
	fi
