# Lintonite-CDE layout settings for the ORFS flow, by stage

export DESIGN_NAME     = cde
export DESIGN_NICKNAME = cde
export PLATFORM        = asap7

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONSTRAINTS  := $(abspath $(FLOW_SCRIPTS)/../constraints)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
SRAMS = fakeram_32x46 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file; override keeps ours. Plain
# DFFHQx4 and the falling-edge flops have no SDFH twin, latches and clock gates
# only come from the RTL or the scan stitch, flops stay LVT, and the
# fractional drives stay out as on the platform.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICG* DFFASRHQNx1_* \
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

# constraints: the functional mode
export SDC_FILE = $(CONSTRAINTS)/cde_func.sdc

# floorplan
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/outline.tcl
export CDE_CORE_UTILIZATION = 46
export CDE_CORE_ASPECT      = 1.25
export CDE_CORE_ASPECT_MAX  = 1.3
export CORE_MARGIN          = 3.78
export FOOTPRINT_TCL        = $(FLOW_SCRIPTS)/pins.tcl
export CDE_PIN_MARGIN       = 4.0
export CDE_SLICE_PIN_CLEAR  = 2.0
export CDE_SOUTH_PIN_END    = 20.0
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export CDE_HISTORY_X        = 45.0
export CDE_HISTORY_ESCAPE   = 3.0
export CDE_SLICE_ESCAPE     = 2.0
export CDE_MACRO_GAP        = 0.096
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

# taps
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export CDE_TAP_DISTANCE     = 25

# power grid
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export CDE_M9_WIDTH         = 1.0
export CDE_M9_SPACING       = 1.4
export CDE_M9_PITCH         = 10.8
export CDE_M8_WIDTH         = 1.0
export CDE_M8_PITCH         = 10.8
export CDE_M8_OFFSET        = 2.7
export CDE_PIN_EDGE_CLEAR   = 3.0
# Ring rails just under 1.0 um: from 1.0 um up, M8 and M9 need 1.0 um between
# wires, and the margin has no room for that.
export CDE_RING_WIDTH       = 0.96
export CDE_RING_SPACING     = 0.5
export CDE_RING_OFFSET      = 1.0
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/check_floorplan_stage.tcl

# placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export CDE_SCAN_CHAINS       = 16
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_place_stage.tcl

# clock tree
# The tree is LVT buffers only. Port budgets follow the tree, so the
# constraints are read again after it, with the shift mode beside func.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export CDE_GATE_CLEARANCE     = 2.0
export CDE_GATE_PITCH         = 2.16
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export CDE_SCAN_LEAF_ORDER   ?= 1
export CDE_SCAN_REORDER_TCL   = $(FLOW_SCRIPTS)/scan_reorder.tcl
export CDE_MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export CDE_EARLY_MACROS       = fakeram7_64x256
export CDE_EARLY_STAGES       = 2
export CDE_SDC                = $(CONSTRAINTS)/cde_func.sdc
export CDE_SHIFT_SDC          = $(CONSTRAINTS)/cde_shift.sdc
export CDE_MODES_TCL          = $(FLOW_SCRIPTS)/modes.tcl
export HOLD_SLACK_MARGIN      = 10

# routing
# Clock trunks on M5 to M7, away from the M4 pin escapes of the SRAMs and with
# the lowest resistance below the supply straps. Leaf nets route as signals.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl
export POST_FILLCELL_TCL     = $(FLOW_SCRIPTS)/post_fillcell.tcl

# final report: the flow's drop analysis needs resistance on the strap layers
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl

# Release 1.2 (flow variant r12): the same netlist, outline and pins, with the
# grid's own stacks on every SRAM supply stripe and a clock tree planned from
# the pin (doc/plan.rst, Clock plan). Release 1.3 (r13) starts from the same
# settings, and release 1.4 (r14, its ECO) takes release 1.3's for the final
# report, as do the timing ECOs of releases 1.5 and 1.6 (r15eco, r16eco). Release
# 1.0 and 1.1 stay on the settings above.
ifneq ($(filter r12 r13 r14 r15 r15eco r16 r16eco r20 r20eco,$(FLOW_VARIANT)),)
export CDE_STRIPE_STACKS   = 1
export PRE_CTS_TCL         = $(FLOW_SCRIPTS)/clock_plan.tcl
export CDE_GATE_MASTER     = ICGx4_ASAP7_75t_SL
export CDE_GATE_PLACEMENT  = pin
export CDE_GATE_OFFSET     = 1.0
export CDE_SRAM_LEAD       = fakeram7_64x256 50 fakeram_32x46 0 fakeram7_256x32 0
export CDE_INPUT_LEAD      = 15
export CDE_SCAN_LEAF_ORDER = 2
# The repairs' estimate left the IFFT multiplies 6 ps short of release 1.1's
# setup slack at sign-off (run 028), so they aim 10 ps above the limit.
export SETUP_SLACK_MARGIN  = 10
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                             BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CDE_CTS_TOOL_ARGS)
endif

# Release 1.3 (flow variant r13): release 1.2's floorplan, placement and
# planned leads, with a tree built for power. The tree builder works with
# SLVT cells of BUFx12f at most, and the leaf buffers then go to LVT (run 030).
ifneq ($(filter r13 r14 r15 r15eco r16 r16eco r20 r20eco,$(FLOW_VARIANT)),)
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CDE_TREE_VT         = SL L leaves
endif

# Release 1.5 (flow variant r15): release 1.4's RTL with fine clock gates,
# laid out again on release 1.4's floorplan. The core keeps release 1.3's
# size (build/flow/reports/asap7/cde/r13/outline.txt), so the pins, macros
# and grid come out as before from the same scripts. Release 1.6 (r16), the
# 1.25 GHz speed grade, starts from the same settings.
ifneq ($(filter r15 r16,$(FLOW_VARIANT)),)
export CDE_CORE_SIZE = 135.972 170.100

# The coarse gates stand at the clock pin as before, and the fine gates of
# the units' register groups beside their registers (flow/clock_plan.tcl).
export CDE_COARSE_GATES = g_gate*
# The wrapper's ICGx1 in RVT took 36 ps through the gate at SS, which the
# tree builder then matched on every free branch (run 037).
export CDE_FINE_GATE_MASTER = ICGx2_ASAP7_75t_SL

# Logic and a tree buffer placed at the junction of the two history banks'
# pin edges left one gcell edge there over capacity at global route, so the
# rows in front of those pins keep 4.5 um for buffers (3.0 um before).
export CDE_HISTORY_ESCAPE = 4.5

# The fine gates put the mean register arrival about 20 ps later, and the
# tree built the spectrum registers' 15 ps lead only 3 to 8 ps ahead of it at
# FF, which cost 470 to 690 hold buffers on the spectrum inputs (run 037).
export CDE_INPUT_LEAD = 20
endif

# Release 1.6 at 1.25 GHz: with release 1.5's pitch (pairs every 11.394 um)
# the clock buffers just east of the slice-buffer column dropped 3.49 % on
# VSS in make ir-drop (run 045). The rows there end at the column and are fed
# from the first pair east of it only. Release 2.0's pitch brings that pair
# closer to them and adds pairs over the core.
ifneq ($(filter r16,$(FLOW_VARIANT)),)
export CDE_M9_PITCH = 9.72
endif

# Release 2.0 (flow variant r20), the 64-lane derivative: an outline of its
# own at 46% from its own netlist, with release 1.5's clock plan and gates.
ifneq ($(filter r20 r20eco,$(FLOW_VARIANT)),)
export CDE_COARSE_GATES     = g_gate*
export CDE_FINE_GATE_MASTER = ICGx2_ASAP7_75t_SL
export CDE_HISTORY_ESCAPE   = 4.5
export CDE_INPUT_LEAD       = 20

# At 46% the netlist's core is about 144 x 181 um, and release 1.5's margin
# of 3.78 um would give a die of 28,597 um2, over the outline goal. One row
# less of margin and a ring 0.27 um closer to the rows keep the ring's
# clearance to the die edge and give about 28,410 um2.
export CORE_MARGIN          = 3.51
export CDE_RING_OFFSET      = 0.73

# The core keeps the size that the first netlist gave (run 041), so that the
# outline and the pins stay where the top has them when synthesis of a
# changed RTL gives another area.
export CDE_CORE_SIZE        = 144.396 180.630

# With release 1.5's pitch of 10.8 um (11.286 um after the fit to the macro
# columns) the derivative's 43.6 mW dropped 2.59 % on VDD in make ir-drop,
# at a clock buffer between the slice-buffer column and the first strap
# pair east of it, whose rails are fed from one end only (run 041).
export CDE_M9_PITCH         = 9.72

# At release 1.5's density of 0.60 the cells spread over the larger core
# and the full-load power came out 10.6 % over its prediction (run 040), most
# of it in wire switching. At 0.70 the nets are shorter and timing and
# global route hold (run 041).
export PLACE_DENSITY        = 0.70
endif

# The core clock of the variant's release in ps, which the constraints read:
# the 1.25 GHz speed grade's for release 1.6 (flow variants r16 and r16eco),
# and 1.0625 GHz for every release before it and for release 2.0.
CLOCK_LIMITS := $(FLOW_SCRIPTS)/../signoff/$(if $(filter r16 r16eco,$(FLOW_VARIANT)),cde_1g25,$(if $(filter r20 r20eco,$(FLOW_VARIANT)),cde_l64,cde)).limits.toml
export CDE_CLK_PERIOD := $(shell python3 $(FLOW_SCRIPTS)/../scripts/limits.py $(CLOCK_LIMITS) period_ps)
