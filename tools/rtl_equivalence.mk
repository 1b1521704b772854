# Equivalence of release 1.5 with release 1.4's RTL. The checker reads the
# reference only on its golden side, so release 1.5 enters as its own
# synthesized netlist, which make equivalence proves equal to release 1.5's
# RTL. A clock gate of release 1.5 may stand for the enable that release
# 1.4's register takes in its D logic (clock_gates: as_enables), the
# registers are matched as in make equivalence (mode replace), and the SRAMs
# stay boxes. The top Makefile and
# tools.mk set RTL_FILES_1_4, LANES, THREADS and the libraries.

RTL_EQ_DIR     ?= $(shell realpath -m $(FLOW_DIR))/rtl_equivalence
RTL_EQ_GOLDEN  ?= $(RTL_FILES_1_4)
RTL_EQ_SYNTH   ?= $(SYNTH_DIR_1_5)

.PHONY: rtl-equivalence
rtl-equivalence: $(ECO_SOURCE)/design.json $(RTL_EQ_SYNTH)/cde.v
	rm -rf $(RTL_EQ_DIR) && mkdir -p $(RTL_EQ_DIR)/in
	$(GATESYN) ref --top cde -G LANES=$(LANES) $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  -o $(RTL_EQ_DIR)/in/golden.v --findings $(RTL_EQ_DIR)/in/golden.findings $(RTL_EQ_GOLDEN) \
	  > $(RTL_EQ_DIR)/golden.log 2>&1 || (tail $(RTL_EQ_DIR)/golden.log; false)
	cp $(RTL_EQ_SYNTH)/cde.v $(RTL_EQ_DIR)/in/net.v
	cp -r $(RTL_EQ_SYNTH)/stages $(RTL_EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/net.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: 'cde'" \
	  "verilog_design2_top: 'cde'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "clock_gates: as_enables" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(RTL_EQ_DIR)/job.yaml
	cd $(RTL_EQ_DIR) && $(EQCHECK) --config job.yaml
