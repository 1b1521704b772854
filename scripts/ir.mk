# Static IR drop at the supply connection of the top level

IR_DIR      ?= $(CHECKS_DIR)/ir
IR_NETLIST   = $(IR_DIR)/$(CHECK_STAGE).v
IR_CELLS     = $(IR_DIR)/kit_cells.v
IR_VCD      ?= $(IR_DIR)/load.vcd

# The top level's horizontal straps cross every M9 strap of each rail, 12.5 um
# apart for each rail, and land on it with a 1 um via array. The block takes
# 2.5 % of the 3 % limit, and the top keeps its own drop, from the bumps to
# these crossings, within the other 0.5 %.
IR_LIMIT_PCT    = 3
IR_SHARE_PCT   ?= 2.5
IR_FEED        ?= straps
IR_FEED_PITCH  ?= 12.5
IR_FEED_OFFSET ?= 6.25
IR_FEED_SIZE   ?= 1.0
IR_SRAM_MW     = $(SRAM_MW)

CHECK_TARGETS += ir-drop
.PHONY: ir-drop ir-drop-negative ir-activity

# inputs

$(IR_CELLS): scripts/kit_models.py
	mkdir -p $(IR_DIR)
	python3 scripts/kit_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

$(IR_NETLIST): $(CHECK_DB) scripts/write_netlist.tcl
	mkdir -p $(IR_DIR)
	CDE_DB=$(CHECK_DB) CDE_NETLIST=$@ $(CHECK_PNR) scripts/write_netlist.tcl > $@.log 2>&1 || (tail $@.log; false)

# The load window of the workload on the final netlist. The dump is a few
# gigabytes, so it is made again only when the netlist or the bench changes.
$(IR_DIR)/load.vcd: $(IR_NETLIST) $(IR_CELLS) scripts/ir_activity.py scripts/power_window.sv $(BENCH_DIR)/cde_tb.sv $(SIM_MODELS) $(RELEASE_SOURCE)
	CDE_DESIGN=$(DESIGN_JSON) CDE_SIM="$(CHECK_GATE_SIM)" python3 scripts/ir_activity.py --netlist $(IR_NETLIST) --cells $(IR_CELLS) --vcd $@

ir-activity: $(IR_VCD)

# drop of each rail

ir_run = CDE_DB=$(CHECK_DB) CDE_SDC=$(CHECK_SDC) CDE_SPEF="$(CHECK_SPEF)" CDE_VCD=$(IR_VCD) \
	  CDE_SCOPE=power_window/tb/dut CDE_WORK=$(1) CDE_FEED=$(2) CDE_FEED_PITCH=$(IR_FEED_PITCH) \
	  CDE_FEED_OFFSET=$(IR_FEED_OFFSET) CDE_FEED_SIZE=$(IR_FEED_SIZE) CDE_SHARE_PCT=$(IR_SHARE_PCT) \
	  CDE_LIMIT_PCT=$(IR_LIMIT_PCT) CDE_SRAM_MW="$(IR_SRAM_MW)" $(CHECK_PNR) scripts/ir_drop.tcl

ir-drop: $(IR_VCD)
	mkdir -p $(IR_DIR)/$(IR_FEED)
	$(call ir_run,$(IR_DIR)/$(IR_FEED),$(IR_FEED)) > $(IR_DIR)/$(IR_FEED)/ir_drop.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(IR_DIR)/$(IR_FEED)/ir_drop.log || tail -3 $(IR_DIR)/$(IR_FEED)/ir_drop.log; exit $$status

# One source point a rail, at the crossing nearest the die's origin.
ir-drop-negative: $(IR_VCD)
	mkdir -p $(IR_DIR)/corner
	$(call must_fail,$(call ir_run,$(IR_DIR)/corner,corner),$(IR_DIR)/corner/ir_drop.log,^FAIL ir_drop_V(DD|SS) )
