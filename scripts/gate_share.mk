# Open share of each fine clock gate against its groups' load share (make gate-share)

# Only releases 1.5, 1.6 and 2.0 have fine gates. Each is compared with the
# group tables taken on its own RTL, lane count and clock, so that a group it
# adds or changes cannot pass against another release's figures.
ifeq ($(RELEASE),2.0)
GATE_SHARE_TABLES = runs/040_groups_holding.txt runs/040_groups_pipeline.txt
else ifeq ($(RELEASE),1.6)
GATE_SHARE_TABLES = runs/039_groups_holding.txt runs/039_groups_pipeline.txt
else ifeq ($(RELEASE),1.5)
GATE_SHARE_TABLES = runs/036_groups_holding.txt runs/036_groups_pipeline.txt
endif

ifneq ($(GATE_SHARE_TABLES),)
CHECK_TARGETS += gate-share
NEGATIVE_TARGETS += gate-share-pin-negative
endif

.PHONY: gate-share gate-share-negative gate-share-pin-negative

GATE_SHARE_DIR     ?= $(CHECKS_DIR)/gate_share
GATE_SHARE_MONITOR ?= scripts/group_activity_holding.sv
GATE_SHARE_NONE     = echo "FAIL gate_share release $(RELEASE) has no fine gates and no group tables"; exit 1

# $(1) the RTL files, $(2) the work folder. The source lists are those of
# the monitors' own rules.
gate_share = mkdir -p $(2) && \
	printf '%s\n' $(abspath $(BENCH_CELLS) $(SIM_MODELS) $(1) $(BENCH_DIR)/cde_tb.sv \
	  $(BENCH_DIR)/cde_tb_enables.sv) > $(2)/holding.f && \
	printf '%s\n' $(abspath $(BENCH_CELLS) $(SIM_MODELS) $(1) $(BENCH_DIR)/cde_tb.sv \
	  scripts/group_activity_pipeline.sv) > $(2)/pipeline.f && \
	CDE_SIM="$(CHECK_SIM)" python3 scripts/gate_share.py --work $(2) --tables $(GATE_SHARE_TABLES) \
	  --holding-files $(2)/holding.f --pipeline-files $(2)/pipeline.f --monitor $(GATE_SHARE_MONITOR) \
	  --cases tests/cases --period-ns $(CLK_PERIOD_NS) --lanes $(LANES) $(1)

gate-share: $(RELEASE_SOURCE)
	@test -n "$(GATE_SHARE_TABLES)" || { $(GATE_SHARE_NONE); }
	@$(call gate_share,$(RTL_FILES),$(GATE_SHARE_DIR)) > $(GATE_SHARE_DIR).log 2>&1; \
	  status=$$?; cat $(GATE_SHARE_DIR).log; exit $$status

# The sweep control's copy has the result gate's enable tied high. Its group
# loads only at reset and at the end of a pass, so the gate then opens on
# every edge instead of almost none.
STUCK_DIR = $(NEGATIVE_DIR)/stuck_gate
STUCK_RTL = $(patsubst $(RTL_DIR)/%,$(STUCK_DIR)/rtl/%,$(RTL_FILES))

gate-share-negative: $(RELEASE_SOURCE)
	@test -n "$(GATE_SHARE_TABLES)" || { $(GATE_SHARE_NONE); }
	rm -rf $(STUCK_DIR) && mkdir -p $(STUCK_DIR)
	cp -r $(RTL_DIR) $(STUCK_DIR)/rtl
	sed "s/assign result_load = .*;/assign result_load = 1'b1;/" $(RTL_DIR)/cde_sweep_ctrl.sv \
	  > $(STUCK_DIR)/rtl/cde_sweep_ctrl.sv
	! cmp -s $(RTL_DIR)/cde_sweep_ctrl.sv $(STUCK_DIR)/rtl/cde_sweep_ctrl.sv
	$(call must_fail,$(call gate_share,$(STUCK_RTL),$(STUCK_DIR)/work),$(STUCK_DIR).log,^FAIL gate_share u_sweep_ctrl.u_gate_result open 100)

# The peak unit's copy has the input gate's enable pin tied high while the
# enable net keeps its logic. The group loads only at the end of a pass, so
# the gate's output then passes every edge, which a check that reads the
# enable net would not see.
PIN_DIR = $(NEGATIVE_DIR)/pin_gate
PIN_RTL = $(patsubst $(RTL_DIR)/%,$(PIN_DIR)/rtl/%,$(RTL_FILES))

gate-share-pin-negative: $(RELEASE_SOURCE)
	@test -n "$(GATE_SHARE_TABLES)" || { $(GATE_SHARE_NONE); }
	rm -rf $(PIN_DIR) && mkdir -p $(PIN_DIR)
	cp -r $(RTL_DIR) $(PIN_DIR)/rtl
	sed "/cde_clock_gate u_gate_input (/,/);/s/(input_load)/(1'b1)/" $(RTL_DIR)/cde_peak.sv > $(PIN_DIR)/rtl/cde_peak.sv
	test "$$(diff $(RTL_DIR)/cde_peak.sv $(PIN_DIR)/rtl/cde_peak.sv | grep -c '^[<>]')" = 2
	$(call must_fail,$(call gate_share,$(PIN_RTL),$(PIN_DIR)/work),$(PIN_DIR).log,^FAIL gate_share u_peak.u_gate_input open 100)
