Run 016: shift constraints at their cause, the final layout
===========================================================

After run 015, run 014's classes still held two kinds of buffer that only
the shift constraints asked for. Both were changed in
constraints/cde_shift.sdc:

* D paths between clk and cfg_clk. In shift every flop loads SI, so no D
  pin captures, and func treats these paths (the register port's
  crossings) as asynchronous. They now have no hold check in shift
  (``set_false_path -hold`` from each clock to the other clock's D pins).
  The SI paths between the clocks, through the lockup latch, stay timed.
* The register port's budget. Every port had been budgeted against clk, so
  cfg_rdata and cfg_ack, driven by cfg_clk flops whose tree arrives 140 ps
  earlier, took hold buffers. The register port is now budgeted against
  cfg_clk, as in func; both clocks come from the tester in phase.

Each step went from the placement of run 011 to global route in a scratch
folder, and the second to the end:

==========================================  ==============  ==============  ==============
figure                                      run 015         D paths         and port budget
==========================================  ==============  ==============  ==============
worst hold before the tree's repair (ps)    -83.9           -46.3           -46.3
hold buffers after the tree                 1,517           1,343           1,250
hold buffers after global route             609             555             487
hold buffers in all                         2,126           1,898           1,737
WNS after the tree's repair (ps)            +20.6           +16.5           +19.9
WNS / hold after global route (ps)          +8.9 / +10.2    +14.1 / +11.0   +16.5 / +10.1
WNS at the flow's final report (ps)                         +17.8           +21.1
router violations                                           0               0
sign-off setup SS / hold FF (ps)                            +23.8 / +10.5   +28.2 / +9.1
==========================================  ==============  ==============  ==============

The middle column was signed off for slack and electrical only
(``--only slack,electrical,clocks``, stopped in the clock audit once the
last column was ahead of it).

The final layout
----------------

With the reorder on by default (CDE_SCAN_LEAF_ORDER = 1) and both
constraint changes committed, ``make layout FLOW_DIR=build/final`` rebuilt
everything from synthesis (the RTL's assertion lines had changed, the
netlist had not) in eight minutes at 8 threads, and its DEF was byte for
byte that of the last column. The whole sign-off on it
(``signoff run ... -j 5 --record``, 43 minutes):

==========================  ==============  ==============
figure                      run 011         run 016
==========================  ==============  ==============
hold buffers                3,280           1,737
placed cells                46,732          45,081
cell area (um2)             6,829.6         6,699.7
wire length (um)            273,997         267,095
setup at SS (ps)            +23.5           +28.2
hold at FF (ps)             +8.2            +9.1
clock latency, skew (ps)    223, 39         223, 37
clock pin slew at TT (ps)   32.3            35.2
power over workload (mW)    47.43           47.37
IR drop                     1.81%           1.81%
==========================  ==============  ==============

::

  PASS  slack        45 of 45 items passed, 876 s
  PASS  clocks       16 of 16 items passed, 1559 s
  PASS  drc          3 of 3 items passed, 1832 s
  PASS  gatesim      20 of 20 items passed, 1889 s
  ERROR mutants      0 of 1 items passed, 1403 s
          error run: the bench does not build: %Error-PINNOTFOUND: tb/cde_tb.sv:119:10: Parameter not found: 'LANES'
  FAIL  faults       1 of 14 items passed, 458 s
  SIGNOFF FAIL cde (not signed off): 28 passed; failed: mutants, faults; not applicable: frozen, antenna, levels, record

Both failures belong to work that was still going on beside this run: the
benches at 16 and 64 lanes, which the mutants check could not build, and
the fault entries, most of them not yet finished. Every check of the
layout passed, and the record was written to runs/signoff.csv.

The remaining hold buffers, by run 014's classes (``make hold-classes`` on
this layout with the sign-off's FF parasitics)::

  HOLD_CLASS input_port_func             742
  HOLD_CLASS sram_input                  392
  HOLD_CLASS same_clock_func             328
  HOLD_CLASS scan_q_to_si                235
  HOLD_CLASS input_port_shift             35
  HOLD_CLASS output_port_shift             5
  HOLD_CLASS total                      1737

The clk against cfg_clk class is gone, and the ports in shift went from 99
to 40. The spectrum inputs and the SRAM inputs are now most of the rest.
Their causes are in run 014 and were not changed: the capture unit's flops
are clocked after the mean arrival that the spectrum's zero minimum delay
counts from, and the SRAMs ask for 50 ps of hold with their clock already
as early as its gated tree allows.

.. image:: 016_layout.png
   :width: 480

The routed layout of run 016 (``make routed-picture``, reduced to 256 colours).
