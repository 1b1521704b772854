Run 025: supply ECO, a via stack for every SRAM supply stripe
=============================================================

Run 019 found the weakest point of the grid at the slice buffers. Over the
sweeps' load window, with the SRAMs' Liberty power added to their specified
currents, the sign-off's solver read 2.81% on VDD and 2.84% on VSS there,
above the block's 2.5% share of the 3% limit. Six of the 14 VDD stripes of
each slice buffer had no via stack of their own.

Cause
-----

The bare stripes come in bands of two or three of each rail, every 5.4 um,
and each band lies where the macro grid's M8 straps lie (10.8 um apart for
each rail, 2.7 um above the macro's edge, so one rail every 5.4 um). Over
the history banks those straps are drawn, and the grid generator gives no
stripe a stack to M9 whose M8 pad would come near one. Over the slice
buffers and the lag banks no M8 strap was drawn at all, yet the bands fall
at the same places, so the generator dropped those stacks for straps that
it then left out. The same fault held on all ten macros (table
below). Current from a bare stripe reaches M9 only through the macro's own
M4 and a neighbouring stripe's stack.

The stage
---------

``make eco`` runs ``eco/supply_stacks.tcl`` on release 1.0's routed database
(``base/6_final.odb``, byte for byte that of run 016). For every macro found
by query, every M4 supply stripe and every M9 strap of the same rail that
crosses it, the script copies an existing stack of the same column (cuts,
enclosures and pads as the grid generator drew them) onto each stripe that
has none. Where the new M8 pad meets an M8 strap of its own rail, the stack
ends on that strap, and a pad that would stick out of it is drawn at least
one minimum step (0.04 um) tall. Where it would come within 0.1 um of the
other rail's M8, that crossing is left out, and the stripe takes its stack
at another strap. The script then checks the design rules around each
macro, reroutes the signal nets that the new shapes block (incremental
global route, their wires removed, detailed route), checks again and fails
on any violation. No cell is added, moved or resized, and the fill cells are
untouched. The flow has no metal fill on ASAP7 (USE_FILL is off), so none is
made again. The flow's final report and GDS merge then run on the result as
the flow variant ``eco``. The stage takes about 10 s and the whole of
``make eco`` about 30 s at 8 threads.

Stripes with a stack of their own, before and after
(``build/flow/logs/asap7/cde/eco/6_0_eco_summary.log``):

==========================  =====  ============  ===========  ============  ==============
macro                       rail   before        after        stacks added  of them on M8
==========================  =====  ============  ===========  ============  ==============
slice buffers (each of 4)   VDD    8 of 14       14 of 14     6             0
slice buffers (each of 4)   VSS    11 of 15      15 of 15     4             0
history bank, even          VDD    37 of 61      61 of 61     64            12
history bank, even          VSS    43 of 61      61 of 61     38            24
history bank, odd           VDD    34 of 61      61 of 61     69            12
history bank, odd           VSS    41 of 61      61 of 61     44            30
lag banks (each of 4)       VDD    31 of 55      55 of 55     24            0
lag banks (each of 4)       VSS    37 of 55      55 of 55     18            0
==========================  =====  ============  ===========  ============  ==============

In all 423 stacks (3,315 shapes) were added. Over the history banks 52
crossings stay without a stack because the other rail's M8 strap lies over
them, and each of those stripes has its stack at another strap. The
design-rule check found 51 signal nets against the new shapes, all over the
four slice buffers (31), the two history banks (18) and one lag bank (2),
one of them
the clock net ``clknet_0__1884_``. The router cleared 14 violations in two
passes and left none, and it moved ten neighbouring nets as well, so the
sign-off counts 61 nets rerouted.

Results
-------

The sign-off's frozen check (``[frozen]`` in signoff/cde_eco.toml, start
release 1.0's final DEF, keeping ports, netlist, logic, clock tree,
placement, base layers, pins, pin order and outline) passed with these
figures (``--only frozen,routing,grid,slack,electrical,clocks``)::

  PASS  frozen       9 of 9 items passed, 146 s
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 61

==================================================  ==================  ==================
figure                                              release 1.0         release 1.1
==================================================  ==================  ==================
setup at SS, func (ps)                              +28.2               +28.2
hold at FF (ps)                                     +9.1                +9.1
clock latency / skew at SS (ps)                     223 / 37            223 / 37
wire length (um)                                    267,095             267,113
router violations                                   0                   0
sign-off ir, workload, VDD                          1.99%               1.19%
sign-off ir, workload, VSS                          2.01%               1.54%
sign-off ir, load window, Liberty plus specified,   2.81%               1.68%
VDD
sign-off ir, load window, Liberty plus specified,   2.84%               2.17%
VSS
``make ir-drop``, VDD / VSS                         1.61% / 2.03%       1.61% / 2.03%
power over the workload (mW)                        47.4                47.4
==================================================  ==================  ==================

Release 1.0's figures are run 022's, except the load window, which was run
again here on release 1.0's layout from a scratch configuration
(``build/lead/irload``, ``power.from_ns`` and ``to_ns`` set to the bench's
load window, 196 landing points a rail, ``--only ir,power``, 13 minutes),
and it gave the same 2.81% and 2.84% as run 019 on the earlier layout of
run 011.

Every worst point of the sign-off's analysis is a slice buffer's supply pin,
taken by the solver at x 6.82 um:

==================  ============================================  ============================================
case                release 1.0                                   release 1.1
==================  ============================================  ============================================
workload, VDD       ``u_capture.g_set[0].u_upper``, y 83.04       ``u_capture.g_set[1].u_lower``, y 94.37
workload, VSS       ``u_capture.g_set[0].u_lower``, y 71.71       ``u_capture.g_set[1].u_upper``, y 105.70
load window, VDD    ``u_capture.g_set[0].u_upper``, y 83.04       ``u_capture.g_set[1].u_lower``, y 94.37
load window, VSS    ``u_capture.g_set[0].u_lower``, y 71.71       ``u_capture.g_set[1].u_upper``, y 105.70
==================  ============================================  ============================================

``make ir-drop`` gives the SRAMs their specified currents (0.4 mW for a
slice buffer), so its worst points are standard cells (``macro_clock_7`` at
129.7, 45.6 on VDD and ``clkbuf_leaf_10__1891_`` at 11.6, 85.3 on VSS), as
in run 022, and the stacks do not move them. The worst rail of the
load-window case, 2.17% on VSS, is within the 2.5% share, so no further grid
change was tried.

The abstract is unchanged: the LEF written from the ECO layout is byte for
byte the committed one of release 1.0, so no pin or obstruction moved. In
the timing models 22 arcs at SS and 10 at FF moved by more than 0.5 ps, at
most 2.4 ps (setup and hold of ``in_xi[8]``, rerouted) and 1.4 ps
(clock-to-output of ``scan_out[12]`` to ``[14]``). The stand-alone SDC views
name other reference registers for the port budgets, since the clock net
that was rerouted moved some arrivals by a fraction of a picosecond.

Not checked here
----------------

* The whole sign-off and the own checks on this layout are the release run
  of 1.1 (run 026).
* The stacks ending on an M8 strap carry their current along that strap to
  the M9 crossing, which the solvers include. Current density is not
  checked, since the kit sets no limits.
* The 52 crossings under the other rail's M8 could take a stack only with
  M7 jumpers or a cut in the M8 strap, which was not tried.
