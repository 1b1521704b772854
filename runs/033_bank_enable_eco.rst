Run 033: release 1.4, the bank enable ECO
==========================================

Release 1.4 fixes design review C8 at its cause. Each bank enable register
(bank_ce of the four lag banks, even_ce and odd_ce of the history banks)
now takes its request ANDed with its unit's clock enable for the next
cycle, which the register file already computes as the next states of
pass_busy and lag_rd_window. A request in the last cycle of a pass is
dropped, so nothing waits in the registers while the gate is closed. The
change adds gates and no register, so the clock tree's sinks stay as they
are. The model does not change, because no result depends on the dropped
accesses.

The layout carries the change as a functional ECO on release 1.3's routed
database (flow variant r14, ``make``). The block has no spare cells, so it
is an all-layer ECO: new cells on free sites and new wires on every layer
that the router takes.

Tests
-----

On release 1.4's RTL (``make enable-check``, ``make lanes-run``, ``make
long-run`` and the sign-off's function checks):

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
enable-check, 9 runs at 32 lanes       PASS, 0 accesses after a stop
lanes-run, 10 runs at 16 and 64 lanes  PASS, 0 accesses after a stop
long-run, 2048 sweeps                  PASS
enable-check-stale-negative            release 1.3's RTL fails the framing run, as
                                       it must
sign-off bench (10 runs, 32 lanes)     PASS, 14 of 14 items
coverage                               775 of 775 lines, 348 of 348 branches
mutants                                27 of 30 (2 proved equivalent), 18 of 20
                                       in control, as in run 031
=====================================  ==============================================

The first enable runs on release 1.4's RTL failed the control, framing
and lag bank runs on the RTL's own assertion that every lag taken from
the window is written to its bank five cycles later. The assertion still
expected the write that a stop now drops. Its settle count, which exists
only for the assertion and which synthesis removes, now also clears when
the clock stops, and the netlist did not change.

The surviving mutants are those of run 031, with the same changes:

=====  ===============================================  ==========================  ============================================
#      Change                                           Caught by                   Why the sign-off's draw still lists it
=====  ===============================================  ==========================  ============================================
3      envelope ``write_index[4]`` cleared without      nothing; proved state-free  changes no state, so no test can see it; the
       ``e_valid``                                      (run 023)                   sign-off's own prover leaves it undecided
11     peak ``previous[0]`` set without ``in_valid``    ``make lanes-run``, every   at 32 lanes the last sweep has no gap, and
                                                        16-lane run                 no port stimulus makes one
14     one slice buffer's ``ce_in`` held high           ``make enable-check`` and   extra enables only; the IFFT takes read
                                                        ``make lanes-run``, every   data only after a read of its own
                                                        run at 16, 32 and 64 lanes
103    lag bank 1 read for the other banks' lags        ``make enable-check`` (6    the extra reads leave the word that the next
                                                        runs), 16-lane lanes-run    lag needs, so no result changes
106    ``upper_hit`` inverted at the clear              ``make enable-check`` and   only beat 0 of block 0, whose upper envelope
                                                        ``make lanes-run``, every   is discarded, is affected
                                                        run
=====  ===============================================  ==========================  ============================================

None of the five changes anything at the ports or in the register file of
the sign-off's 32-lane bench, so no test was added there; the reasons are
those of the testbench notes (section Surviving mutants). No mutant of the
draw falls on the new logic. A copy of release 1.4's RTL without the AND in
both units made the same accesses after a stop as release 1.3 and failed
the framing, control and lag bank runs.

Dropping the access changes one value that the interface leaves open.
After the mid-sweep ABORT of the lag bank run at 32 lanes, the first lag
without the stopped sweep's update is -33 in release 1.4 and -32 in
release 1.3, where the stale write completed it at the first LAG_VALUE
read. Both are allowed.

The ECO
-------

``eco/bank_enables.tcl`` starts from release 1.3's ``6_final.odb`` as
``make RELEASE=1.3`` rebuilds it. It finds the six banks by their masters,
traces each ce_in pin back through buffers to its enable register, checks
the register's name, and takes pass_busy's and lag_rd_window's next states
from the D pins of those two registers. It adds:

====================================  ==================  ==============================
Cell                                  Master              Place
====================================  ==================  ==============================
eco_history_clock_next_buf            BUFx2_ASAP7_75t_R   beside u_regs.pass_busy
eco_lag_clock_next_or                 OR2x2_ASAP7_75t_R   beside u_regs.lag_rd_window
eco_u_lag_accum_bank_ce_{0..3}__gate  AND2x2_ASAP7_75t_R  beside each bank_ce register
eco_u_history_{even,odd}_ce_gate      AND2x2_ASAP7_75t_R  beside even_ce and odd_ce
====================================  ==================  ==============================

Each new cell went onto the run of filler cells nearest its load, 0.4 to
0.6 um from it, in place of one filler (a decap) each, and the gaps took 11
new filler cells. No cell of release 1.3 was moved, resized or removed.
The registers keep their names. The stage's netlist is not copied from the
synthesis of release 1.4's RTL, whose gate and net names differ. It makes
the change as the RTL states it, and the sign-off's equiv check proves the
layout equal to that synthesized netlist register by register (7,778 next
states and 918 macro inputs), while ``make equivalence`` proves the
synthesized netlist equal to the RTL (exit 0 in 13 s).

The new paths at placement estimates read setup +133.5 ps and hold +58.7
ps, so the repair, allowed to touch only new cells and nets, changed
nothing. The router then routed the 16 nets on the new cells (8 new and 8
whose pins changed) and nothing else, with 0 violations, in under a
second. The whole stage takes 10 s.

With the sign-off's parasitics the paths into the six registers have setup
+149.5 ps at SS (to bank_ce[2]) and hold +60.1 ps at FF (to even_ce), far
from the block's worst paths. In release 1.3 the same registers had +218.1
and +48.2 ps with the flow's own parasitics.

Frozen check
------------

====================  =========  =================================
figure                predicted  signoff/cde_r14.toml
====================  =========  =================================
cells added           8          8
cells removed         0          0
cells resized         0          0
cells moved           0          0
nets rerouted         16         16
====================  =========  =================================

Ports, pins, pin order, outline, placement and the clock tree are kept. The
filler cells that gave way are not counted by the check, and an ``except``
that named them failed as matching no change, so the configuration has
none. The fault ``r14_moved_register`` has the stage move the lag bank 0
enable register onto free sites nearby.

Release 1.3 against release 1.4
-------------------------------

===================================  ==================  ==================
Figure                               Release 1.3         Release 1.4
===================================  ==================  ==================
setup at SS, func / shift (ps)       +28.387 / +4,772    +28.387 / +4,772
hold at FF, func / shift             +9.679 / +9.435 ps  +9.679 / +9.437 ps
standard cells at load (mW)          23.2061             23.2077
standard cells at idle (mW)          1.0228              1.0228
standard cells, workload (mW)        14.8112             14.8120
new cells' own power at load         -                   0.0015 mW
sign-off power, workload             47.33 mW            47.33 mW
IR drop, sign-off, VDD / VSS         1.19% / 1.54%       1.19% / 1.54%
SLVT share                           5.4% (2,374)        5.4% (2,374)
gate coverage                        97.0%               97.0%
hold buffers                         686                 686
insertion, skew at SS                197.0, 26.3 ps      197.0, 26.3 ps
placed cells                         44,080              44,088
cell area                            6,608.8 um2         6,609.5 um2
===================================  ==================  ==================

The power figures are those of ``make power-split`` run today on both
layouts with the same testbench and windows. Release 1.3's own run 031
gave 23.206 mW at load. At load release 1.4 takes 1.6 uW more, of which the
eight new cells take 1.5 uW themselves (an AND at a lag bank 0.37 uW, at a
history bank 0.03 uW, the buffer and the OR nothing, since their inputs
do not change in the window), and it stays 0.015 mW under release 1.1's
23.223 mW. At idle nothing changes. The hold classes of ``make
hold-classes`` are release 1.3's, class by class.

Each stop that had a bank access set up now saves it: one or two accesses
a stop at 16 and 32 lanes and up to four at 64 lanes, 31 accesses after
20 stops in the runs of run 032. The power windows contain no stop, so
their figures do not show it.

Not run
-------

The proof of mutant 3 (tests/mutants/envelope_gap.sby) and ``make
mutant-equivalence`` were not run again. The power of the dropped SRAM
accesses was not estimated.
