Lintonite-CDE own checks
========================

The sign-off command judges the block's function, timing and layout. A few
targets of the plan and the interface lie outside what it measures: the scan
chains in shift mode, the known state of the control outputs after reset,
the SLVT share, clock-gate coverage, the fine gates' open shares, the
idle-to-load power ratio, the clock tree's insertion delay, global-route
overflow over the correlator, the routing layers, and a whole pass at the
largest sweep count. Short scripts
in ``scripts/`` check these on the RTL and on the netlists and databases
that the flow leaves in ``build/flow``. Each prints one line per check, PASS
or FAIL with its figure, and exits non-zero on a miss. A missing input, an
unparsed line, a crash or a time-out is a failure, never a pass.

Running them
------------

``make checks`` runs every check and fails at the end if any of them failed.
``make checks-negative`` runs each check on a deliberately bad input and
fails if any check passes it. The checks read what the flow has left and
never start the flow, so they can run while it works. By default they read
the final results. Another stage can be named, for example
``make checks CHECK_STAGE=4_cts`` for the clock-tree database. The
simulations run clk at the period of the release in hand, CLK_PERIOD_NS
from its limits file (0.941 ns for releases 1.5 and 2.0, 0.8 ns for release
1.6), and take the lane count of its top, LANES (64 for release 2.0, 32
before it). Every bench run also passes its ``+seed`` to the simulator,
which seeds its random numbers from an option of its own. Before run 040
it did not, so every seed of the project's own runs gave the same
stimulus. The sign-off's runs were not affected.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Variable
     - Default
     - Use
   * - CHECK_STAGE
     - ``6_final``
     - Stage whose database, DEF, constraints and SPEF are read.
   * - CHECK_NETLIST
     - written from the stage's database into ``build/checks``
     - Netlist for the scan shift, gate coverage and power ratio.
   * - RESET_NETLIST
     - the synthesized netlist
     - Netlist for the gate-level run of the reset check.
   * - ROUTE_INPUT
     - ``4_cts.odb``
     - Database that the overflow check routes.
   * - SCAN_CHAINS
     - the stitch's chain report
     - Chain lengths for the scan shift.
   * - LONG_RUN_ARGS
     - ``+test=sweeps2048 +seed=1 +period_ns=`` and the release's
       CLK_PERIOD_NS
     - Plusargs of the long run.
   * - LONG_RUN_TIMEOUT
     - 600
     - Seconds before the long run is stopped and fails.

The simulator and router commands stand in ``tools/checks_tools.mk``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 24 16 38

   * - Check
     - Limit
     - Target
     - Negative test (``-negative``)
   * - Scan shift through every chain
     - each of the 16 chains delivers its pattern after exactly its length
     - ``scan-shift``
     - Netlist copy with the SI pins of two scan flops swapped.
   * - Control outputs after reset
     - no X or Z for 400 clk cycles after release, STATUS reads 0, no
       assertion error from time 0 on
     - ``reset-check``
     - RTL copy of the register file without the reset of ``sts_done``.
       A second test (``reset-check-assertion-negative``) takes an RTL copy
       of the capture unit whose handover assertion has lost its reset
       disable.
   * - SLVT share
     - 32% of standard cells at most
     - ``vt-share``
     - DEF copy with LVT and RVT cells renamed to SLVT up to 40%.
   * - Clock-gate coverage
     - 85% of flops or more
     - ``gate-coverage``
     - Netlist copy with the IFFT's coarse gate replaced by a buffer.
   * - Fine gate open shares (releases 1.5 to 2.0)
     - each fine gate open on at least its groups' load share and at most
       10 points more, and not on every edge unless its groups load on
       every edge
     - ``gate-share``
     - RTL copy with the sweep control's result gate enable tied high, and
       one (``gate-share-pin-negative``) with the peak input gate's enable
       pin tied high.
   * - Idle-to-load power
     - 15% at most
     - ``power-ratio``
     - The idle activity given for both windows (100%).
   * - Clock insertion delay and skew
     - reported only, fails without a built tree
     - ``clock-report``
     - The placed database, which has no tree.
   * - Global-route overflow
     - no overflowed gcell edge over the correlator or in the core
     - ``overflow-check``
     - Global route with 80% of every layer's tracks taken away.
   * - Floorplan, pins and layers on the routed DEF
     - no signal wire or via above M7, supply above M7 only on M8 and M9
     - ``check-routed``
     - DEF copy with one M7 signal wire moved to M8.
   * - Whole pass of 2048 sweeps
     - the testbench's last line is BENCH PASS, with no error
     - ``long-run``
     - Copy of the case ``sweeps2048`` that expects PEAK_VALUE 0.
   * - Testbench at the other lane counts
     - workload, formats, control, framing and lag bank runs end in BENCH
       PASS with the enable checks' summary on the top built at each lane
       count (16 and 64 for releases 1.5 and 1.6, 16 and 32 for release 2.0)
     - ``lanes-run``
     - RTL copy whose lag accumulator writes each bank two cycles after its
       read (review finding S3), at 64 lanes. For release 2.0 a copy with a
       fault that only a 32-lane top builds.
   * - Static IR drop at the supply connection
     - 2.5% per rail, the block's share of the 3% limit
     - ``ir-drop``
     - One source point a rail, at the south-west corner.
   * - Hand-off views
     - two copies placed and every pin on a track and reached; every port
       within its budget and within 1 ps (ideal inputs) or 10 ps (behind the
       driver) of the flat timing
     - ``check-abstract``
     - A LEF copy with one pin half a track off, and an SS model copy without
       the setup arc of in_valid.

Scan shift
~~~~~~~~~~

The testbench holds scan_en high and runs clk and cfg_clk at 100 MHz in
phase. A different pseudo-random stream goes into each scan_in, and the last
96 bits of each chain are compared at scan_out after exactly the chain's
length in clock edges, inverted when the length is odd, because each SDFH
flop inverts and the lockup latch does not. The lengths come from the
stitch's chain report, not from the netlist, so a chain that the netlist
shortens or crosses with another fails. An unknown bit at scan_out is a
failure too.

The netlist runs four-state with the kit's cell models. The kit has RVT
models only, so a run-time copy in ``build/checks`` repeats each model under
its LVT and SLVT names, drops the specify blocks, and gives storage cells
10 ps from clock to output. Without that delay a flop behind a clock gate or
tree buffer sees its clock a few delta cycles late and can take its
neighbour's new value at the same edge.

Reset
~~~~~

The RTL and a netlist start from X. Both resets are held low for their
minimum of 32 ns with both clocks running and then released. For 400 clk
cycles after the release sts_busy, sts_done, sts_error, cfg_ack, cfg_rdata
and scan_out (scan_en low) are sampled at every falling edge of either
clock, and a STATUS read is raised in the first cfg_clk cycle after the
release. Its data must be known and zero.

Every RTL assertion is disabled while its unit's reset is high, and most of
them also during a pass clear. The reset synchronizers assert their outputs
as soon as the reset pins go low, so the disable holds from time 0. The
registers behind them have synchronous resets and stay unknown up to the
first clk edge, and an assertion without its disable samples them there. In
a probe with every disable removed (run 018, section Reset check), four assertions failed at that edge: the
capture unit's handover assertion (once for each set), the register file's
strobe assertion and the upper queue's release assertion. With the disables
in place none fails, so any assertion error fails the check, before or after
the release. The netlist has no assertions, so its run judges the outputs
alone.

The second negative test removes the disable of the capture unit's handover
assertion, which then fails twice at the first clk edge.

Long run
~~~~~~~~

The testbench's ``+test=sweeps2048`` run arms one pass of the model's case
``sweeps2048`` with SWEEPS at 2047, the largest count. Its quantizer
saturates on most samples, so A(l) nears 2^30 and the 32-bit accumulators
are checked close to their range. At 32 lanes the pass takes 2.1 million clk
cycles, which would take most of the 40 seconds that the plan allows the
bench's runs together, so the run is a check of its own. ``make long-run``
builds the RTL and the testbench four-state in the simulator, with the kit's
own models of the reset synchronizer flops and clock gates, and runs it from
a work folder with ``+cases`` pointing at ``tests/cases``. The check passes
only when the last line of the log is BENCH PASS, no line reports an error,
a fatal or BENCH FAIL, and the simulator exits cleanly within
LONG_RUN_TIMEOUT. The bench checks the five result registers, the timing
registers and some of the lags.

The negative test copies the case folder, replaces PEAK_VALUE in each
expect file with 0 and runs the same check with ``+cases`` on the copy. It
must fail on the PEAK_VALUE comparison.

In run 018 the check took
about 20 seconds. The zero-delay cell copy of the other checks made the
simulation about three times slower, and the Verilator build that the
sign-off uses took 80 seconds to build and 26 to run, so neither is used
here.

SRAM enables
~~~~~~~~~~~~

The sign-off's bench may not look inside the design, so the testbench's
enable probes, which are bound into the three SRAM models, stand in a file
of their own (tb/cde_tb_enables.sv) that only the project's own runs
compile. ``make enable-check`` runs nine of the sign-off runs on the
release's top with the probes, about 10 seconds together, and each run must
pass and print the summary of the enable checks. It leaves out the runs that
set a period of their own, control at 20 ns and, in release 1.6, resets and
control at 0.7937 ns. For release 2.0 it adds the sign-off's lag bank run on
tests/cases/repeat4, the one 64-lane run that stops a pass in a sweep that
reads and writes the lag banks. For releases 1.5, 1.6 and 2.0 it also runs
``+test=history_clear +seed=16``, which is in no sign-off list because it
needs the probes. That run aims an ARM with ABORT at a cycle in which the
running pass sets up a history bank read, so that the clearing edge would
perform the read, and fails if none of eight tries hits (Testbench, section
Accesses on a clearing edge). CI runs ``make enable-check``. ``make
lanes-run`` and ``make long-run`` compile the probes too. A lag or history
bank access that a stopped pass left set up, and that takes place when the
unit's clock gate opens again, fails the run. The negative test applies
mutant 14 of the sign-off's draw (one slice buffer's enable held high) to a
copy of the RTL, and the workload run must fail on an enable check. Two more
build tb/ with the frozen RTL of release 1.3 (frozen/rtl). In
``enable-check-stale-negative`` the lag bank run must fail on an access that
a stopped pass left set up, and in ``enable-check-clear-negative`` the
control run must fail on an access on an edge that clears its unit.
``enable-check-clear-history-negative`` runs the control run of seed 1 on
the same RTL, which must fail on a history bank access on such an edge.

Two negatives go with the history_clear run.
``enable-check-clear-read-negative`` builds it with tb/ on the frozen RTL at
release 1.3's clock, and the run must fail on a line that matches
``(even|odd) history bank read at address [0-9]+ on the edge that clears the
unit``. ``enable-check-aim-negative`` runs it on the release's own RTL with
``+history_clear_shift=1``, which moves every aim by one cycle, so that no
try can meet a read, and the run must fail on "no try put the ARM with ABORT
on a cycle with a history bank read set up". The second is a negative target
for releases 1.5, 1.6 and 2.0 only, because the testbench of release 1.4 and
older has no such run. Both are in ``make checks-negative`` and in
``make ci``. In run 043 the first failed on "odd history bank
read at address 2 on the edge that clears the unit at cycle 5086", and the
second failed on its aim for releases 1.5, 1.6 and 2.0, after eight tries
each.

Testbench at other lane counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's bench check runs the top as it stands, and its mutants
check builds the RTL at the top's own parameters, so it cannot build an
instance with another LANES. ``make lanes-run`` builds the testbench with
``CDE_TB_LANES`` set to the two other counts, which overrides LANES in its
instance of the top. That is 16 and 64 for releases 1.5 and 1.6 and 16 and
32 for release 2.0, whose top has 64 lanes. It runs workload, formats,
control, framing and the lag bank run at each, in the simulator as the long
run does. Each must also print the enable checks' summary. The runs take
about 15 seconds together, and CI runs them. For releases 1.5 and 1.6 the
negative test applies the fault patch of review finding S3 to a copy of the
RTL, and the 64-lane workload must fail on the lag accumulator's assertion.
Release 2.0's sign-off already runs 64 lanes, so its negative doubles the
issued lag in the sweep control's 32-lane branch, which the 64-lane top never
builds. The 32-lane workload must fail on a lag bank written for the wrong
lag.

IR drop
~~~~~~~

``make ir-drop`` simulates the load window of the workload on the final
netlist (``scripts/ir_activity.py``) and runs the router's drop analysis on
the final database at TT with that activity, the extracted parasitics and
the SRAMs at the currents of the release's limits file (Lintonite-CDE plan,
sections Speed grades and 64-lane derivative). Each rail is fed at the
points where the top level's straps land on its M9 straps (Lintonite-CDE
integration, section Supply connection), 196 a rail in release 1.5, 224
in release 1.6 and 255 on VDD and 238 on VSS in release 2.0, and each must
stay within the block's 2.5% share. The check also writes those points for
the sign-off, whose configuration includes a copy (signoff/cde_supply.toml,
signoff/cde_supply_1g25.toml for release 1.6 and signoff/cde_supply_l64.toml
for release 2.0). The dump takes about ten
minutes and the analysis ten more. The negative test feeds each rail at a
single point, at the corner nearest the die's origin.

Hand-off views
~~~~~~~~~~~~~~

``make check-abstract`` reads the views that ``make views`` wrote, as a
top-level owner would (Lintonite-CDE integration, section Model accuracy).

Power ratio
~~~~~~~~~~~

The workload run of the testbench (``+test=workload``) runs first on the
netlist and must end in BENCH PASS. It prints the idle and load windows
(FIGURE idle_from_ns, idle_to_ns, load_from_ns and load_to_ns). The run is
then repeated twice, dumping the netlist's activity only inside one window
each time and stopping at the window's end. The router reads each dump
with the database at the typical corner, with the stage's SPEF where the
flow wrote one and the placement estimate otherwise, and reports power.
Standard-cell power is the total less the macros' and pads' share. At least
95% of the pins must take their activity from the dump. The load dump is
about 3 GB, and reading it takes the router most of the check's time (about
ten minutes of the sixteen that ``make checks`` and ``make checks-negative``
took together on the final database). It is deleted once read.

The negative test gives the idle dump of the last ``power-ratio`` run for
both windows, so ``power-ratio`` must have run before it.

``make power-split`` divides the standard-cell power of the idle and load
windows, and of a third window over the whole workload run, into four
classes of cells, so that two layouts can be compared on their clock tree
and hold buffers under the same testbench stimulus. The clock network holds
the clock gates and every other cell whose output is in the clock network,
the SRAM clock buffers included, and so carries the switching power of the
clock nets. The registers are the flops and latches, with the internal
power of their clock pins, the hold buffers are the cells that hold repair
inserted (named ``hold`` and a number), and other logic is every other
standard cell. Taps, fill and decaps have no Liberty model in the kit and
carry no power, the SRAMs are listed apart, and the target fails when the
four classes miss the report's standard-cell total by 0.1% or more.

The same run splits the registers, the clock network and the other logic by
unit. A register or a logic cell belongs to the unit whose name its instance
name begins with. Repair and port buffers and the top's own gates carry no
unit name and go to a row called outside. A clock cell belongs to a unit
only when every register or SRAM below it is that unit's, and the gates, the
roots and the shared buffers form the clock network's own row. The rows must
add up to the three classes within 0.1% and over the same cells, and a unit
fails when more than 5% of its flops have no activity from the dump. For
each unit the load window gives the clock edges and the data changes of its
registers, and the share of edges on which a register keeps its value.
``power-split-units-negative`` moves the peak unit's scope in the idle dump,
which leaves its flops without activity while 98.5% of all pins keep theirs.

``scripts/clock_power.tcl``, run beside the split on each dump, gives the
clock network by gate (each gate's tree down to the registers, the SRAMs
and the next gates) and by where its power goes: the cells' internal
energy, the switching of the wires, of the tree's own input pins and of the
sink pins (each net's switching shared out by its wire and pin
capacitance), and leakage. It also writes each gate's output activity.
``make clock-power`` applies such a table (by default
runs/030_load_gates.txt, release 1.2's load window, in which every gate is
open on every cycle) to every pin below each gate, so that a tree can be
judged at global route before its netlist can be simulated; it fails when
the parts miss the cells' total by 0.1% or a gate has no activity, and
``clock-power-negative`` leaves the IFFT's gate out of the table.

Gate share
~~~~~~~~~~

A fine gate whose enable is stuck at 1 changes no register, so only power
would show it. ``make gate-share`` runs the workload under the two group
activity monitors of run 036 and takes each fine gate's open share over
the load window. Both monitors bind a counter into every cde_clock_gate
instance, so each gate is judged by the edges that its own gated clock
output passed, and an enable tied high at the gate's pin shows even when
the enable net is intact. The monitors take the lane count of the release,
so the upper queue's LANES / 16 + 2 entries and the groups of the peak
unit, sweep control, correlator and lag accumulator follow it, and each
monitor stops when its lane count is not the top's. The check compares
each gate's share with the load share of its register groups in the
release's own group table (runs/036_groups_*.txt for release 1.5,
runs/039_groups_*.txt for release 1.6 at 800 ps, runs/040_groups_*.txt for
release 2.0 at 64 lanes). A gate fails when it opens more than 10 points
above its groups' load share, or less often than they load, and a holding
group's counter fails when it disagrees with its gate.

On the clean RTL the largest excess is on the upper queue entries whose
shallow enables open on every upper sample: +3.125 points on entries 0 to
2 in releases 1.5 and 1.6, +6.251 points on entries 0 to 4 in release 2.0
(run 040). In releases 1.5 and 1.6 every gated group loads on at most half
of the edges, so a stuck gate opens at least 49.997 points above its
groups' load. At 64 lanes the lag bank address groups load on 96.6% of the
edges, and a stuck address gate would be only 3.4 points over. The check
therefore also fails a gate that opens on every edge while its groups do
not load on every edge. The table must be the release's own.
A table of another release misses the groups that the release adds or
changes, and the check stops at once when the table's load window is not
the run's, as it is when release 1.6 is checked against release 1.5's
table.

``gate-share-negative`` ties the enable of the sweep control's result gate
high in a copy of the RTL. That group loads only at reset and at the end of
a pass, and the check must fail with "FAIL gate_share
u_sweep_ctrl.u_gate_result open 100.000 %", as it did in runs 039 and 040.
``gate-share-pin-negative`` ties the enable pin of the peak unit's input
gate high and leaves the enable net as it is. It must fail with "FAIL
gate_share u_peak.u_gate_input open 100.000 %", as it did on releases 1.5,
1.6 and 2.0 in run 040. The check as it stood before that run passed the
same copy on releases 1.5 and 1.6. The every-edge rule was seen to fail only
on a probe of release 2.0 with the address gates' enable pins tied high (run
040), and no negative target plants that fault.

Floorplan picture
~~~~~~~~~~~~~~~~~

``make floorplan-picture`` (scripts/floorplan_picture.py) draws the
release's final DEF with every standard cell filled in its unit's colour
(grey for cells of no unit), the macros and the pins, and leaves out the
supply straps, taps, fillers and decaps, so the floorplan can be read at a
glance. Another DEF can be given with PICTURE_DEF. It reads the DEF as it
stands and never starts the flow, and it fails on a missing DEF or LEF.

Clock report
~~~~~~~~~~~~

At the slow and the fast corner the clock arrival at every flop's clock pin
in the clk domain and at the ten SRAM clock pins is taken from the timer,
with propagated clocks and without the on-chip variation derates. The
minimum, mean and maximum insertion delay and the skew (maximum less
minimum) are printed for each group. The database has a tree when 90% or
more of the clk flops are driven by a tree buffer rather than by the clock
port or a clock gate directly.

Overflow
~~~~~~~~

The check runs the global route on ROUTE_INPUT with the flow's routing
layers (signals on M2 to M7, clock trunks from M5) and the platform's layer
adjustment, and counts the overflowed gcell edges in its congestion report.
The correlator region spans from the east edge of the history banks to the
west edge of the lag banks, and vertically over the placed cells of
u_correlator. The flow repairs and reroutes after its own global route,
which this check does not repeat.

Routed DEF
~~~~~~~~~~

``scripts/check_floorplan.tcl`` takes a third stage, ``routed``, which adds
the routed wires and vias to its floorplan, pin and layer checks. The signal
wires are walked with a wire shape iterator, because a dbWire has no list of
shapes, so the wiring check of the other stages would stop on a DEF with
wires. The scan chain checks stay with the placed stage.

What they leave out
-------------------

* The scan shift checks the shift path only, not capture, and trusts the
  stitch's report for the chain lengths.
* The simulations are zero-delay, so the power ratio counts no glitches,
  and clock pins take their activity from the clock definitions.
* The gate-level reset run uses the synthesized netlist unless
  RESET_NETLIST names another.
* The clock report has no limit of its own.
* The long run covers one case, one seed and the lane count that the top is
  built with. The bench prints no FIGURE line for it, only the timing
  registers, and reads some of the lags rather than all 1,024.
* The overflow check does not repeat the repair and incremental routing
  that follow the flow's global route.
* At 64 lanes a lag bank address gate is judged by the every-edge rule
  alone, so a gate whose enable is wrong on a few edges (open on 99% of
  them, say) passes ``make gate-share``. The upper queue entries of
  release 2.0 stand 3.7 points under the tolerance.
* ``make power-split`` gives the other logic by unit from the cell's
  instance name, so the repair buffers in a unit's paths count outside and
  a unit's row holds its synthesized logic only.

Results
-------

The figures below come from ``make checks`` in the release run (run 022),
on the final database of commit 29aa3d7 with its SPEF, and the synthesized
netlist for the gate-level reset run. Every check passed. The negative tests
ran with ``make checks-negative`` in the working tree on the same layout
(its DEF byte for byte the release's), and each of them failed its check, as
it must.

.. list-table::
   :header-rows: 1
   :widths: 26 44 10 20

   * - Check
     - Figure (run 022)
     - Result
     - Negative test
   * - Scan shift
     - 16 chains of 484 or 485 flops, 96 bits out of each, none wrong or
       unknown
     - PASS
     - failed (two chains wrong)
   * - Reset, RTL and netlist
     - 0 unknown of 493 samples on every output, STATUS reads 0, 0
       assertion errors
     - PASS
     - both failed (sts_done unknown; assertion errors before the release)
   * - SLVT share
     - 5.0% (2,239 of 45,081 cells)
     - PASS
     - failed
   * - Clock-gate coverage
     - 97.0% (7,538 of 7,774 flops)
     - PASS
     - failed
   * - Idle-to-load power
     - 1.129 mW over 23.225 mW, 4.9%
     - PASS
     - failed (100%)
   * - Clock report, slow
     - flops 221.0 to 257.6 ps (mean 230.1), skew 36.7 ps. SRAMs 220.6 to
       273.5 ps, skew 52.8 ps
     - PASS
     - failed (no tree)
   * - Clock report, fast
     - flops 119.9 to 142.2 ps (mean 126.6), skew 22.3 ps. SRAMs 118.8 to
       150.8 ps, skew 31.9 ps
     - PASS
     -
   * - Overflow
     - 0 edges over the correlator, 0 in the core
     - PASS
     - failed
   * - Routed DEF
     - no signal wire above M7
     - PASS
     - failed (one wire above M7)
   * - Long run
     - 2048 sweeps, BENCH PASS after 17 s
     - PASS
     - failed (PEAK_VALUE)
   * - Runs at 16 and 64 lanes
     - 8 runs, BENCH PASS
     - PASS
     - failed (lag bank accessed twice)
   * - IR drop
     - 1.61% on VDD, 2.03% on VSS, 196 landing points a rail, block share 2.5%
     - PASS
     - failed (one source point a rail)
   * - Abstract check
     - 954 of 954 pins on a track and reached, every port within tolerance at SS and FF
     - PASS
     - both failed (pin off track; dropped arc)

Release 1.6
~~~~~~~~~~~

Run 039 ran the checks below on release 1.6 with clk at 0.8 ns, and the
gate share on release 1.5 as well. This document gives no release 1.6
figures for the other checks.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Check
     - Figure (run 039)
     - Result
   * - Long run
     - 2048 sweeps, BENCH PASS, PASS_CYCLES 2,101,641, SWEEP_FIRST 4,482
       with the first start 107 cycles after the arm
     - PASS
   * - Runs at 16 and 64 lanes
     - 10 runs, BENCH PASS with the enable checks' summary
     - PASS
   * - Enable checks
     - 9 runs at 32 lanes, BENCH PASS with the summary
     - PASS
   * - Gate share
     - 78 of 78 fine gates within tolerance in each release, against its
       own table. The negative test failed on the result gate (open
       100.000 %)
     - PASS
   * - Equivalence (``make rtl-equivalence``)
     - release 1.6's netlist equal to release 1.5's register by register
       (exit 0). ``make rtl-equivalence-negative`` decides again since the
       job renames the packed arrays' registers, and finds the narrowed
       start gate (exit 1)
     - PASS

Release 2.0
~~~~~~~~~~~

Runs 040 and 041 ran the checks below on release 2.0, with clk at 0.941 ns
and the top at 64 lanes. The other checks on its final layout were not
recorded for this document.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Check
     - Figure
     - Result
   * - Long run
     - 2048 sweeps, BENCH PASS, PASS_CYCLES 1,053,073 (run 040)
     - PASS
   * - Runs at 16 and 32 lanes
     - 10 runs, BENCH PASS with the enable checks' summary (run 040)
     - PASS
   * - Enable checks
     - 10 runs at 64 lanes with the repeat4 run, BENCH PASS with the
       summary (run 040)
     - PASS
   * - Gate share
     - 80 of 80 fine gates within tolerance, the worst +6.251 points on
       upper queue entries 0 to 4. Both negative tests failed (run 040)
     - PASS
   * - Clock report, slow
     - flops 205.3 to 231.9 ps (mean 221.8), skew 26.7 ps. SRAMs 162.3 to
       220.3 ps (mean 186.1) (run 041)
     - reported
   * - Clock report, fast
     - flops mean 131.3 ps, skew 18.9 ps. SRAMs mean 110.8 ps (run 041)
     - reported
   * - IR drop
     - 1.47% on VDD, 1.79% on VSS, block share 2.5% (run 041)
     - PASS
