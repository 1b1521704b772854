Run 033: release 1.4, the bank enable ECO
==========================================

Release 1.4 fixes design review C8 at its cause. Each bank enable register
(bank_ce of the four lag banks, even_ce and odd_ce of the history banks)
takes its request ANDed with access_next, which is high only if the unit's
clock gate will pass the next edge and that edge does not return the unit
to idle. The register file already computes what that needs, the next
states of pass_busy, pass_clear and lag_rd_window. A request in the last
cycle of a pass, or in the cycle of ARM with ABORT, is dropped, so nothing
waits in the registers. The change adds gates and no register, so the
clock tree's sinks stay as they are. The pass results and the model do not
change. After an aborted pass LAG_VALUE can differ from release 1.3 for the
one lag whose update was in flight, which the interface allows (below).

As the requirements ask of an ECO, rtl/ and tb/ stay the frozen design of
release 1.3, so that ``make RELEASE=1.3`` and earlier rebuild their
databases. The RTL and testbench change is eco/bank_enables.patch, which
make applies to a copy under build/eco_r14, and the layout carries it as a
functional ECO on release 1.3's routed database (flow variant r14, the
default ``make``). The block has no spare cells, so it is an all-layer ECO:
new cells on free sites and new wires on any routing layer.

Tests
-----

Release 1.4's testbench fails a run on a lag or history bank access that a
stopped pass left set up (run 032), and on any such access on the edge that
ends a cycle of pass_clear, which it sees through a probe on that input of
both units. Its control run now writes ARM with ABORT in mid-sweep. On the
frozen RTL the new check fails the control run at 32 lanes::

    macro enables: even history bank read at address 9 on the edge that clears the unit at cycle 29736
    macro enables: lag bank 1 written at address 120 on the edge that clears the unit at cycle 52840

The first is the arm after an earlier ABORT, which the check of run 032
also reports. The second is the new ARM with ABORT in mid-sweep, which only
the new check sees. At 16 lanes it fails on lag bank 3 (cycle 63590) and at
64 lanes on lag banks 2 and 3 (cycle 47462). No run put a history bank
access on such an edge under ARM with ABORT, so that side of the check has
not been seen to fail there.

On release 1.4's RTL:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
enable-check, 9 runs at 32 lanes       PASS, 0 accesses after a stop, 0 on the 22
                                       clearing edges of the control run
lanes-run, 10 runs at 16 and 64 lanes  PASS
long-run, 2048 sweeps                  PASS
enable-check-stale-negative            the frozen RTL fails the lag bank run
enable-check-clear-negative            the frozen RTL fails the control run
enable-check-negative, lanes-run-      each fails on its bad input, as it must
negative, reset-check negatives
reset-check                            PASS, RTL and netlist
sign-off bench (10 runs, 32 lanes)     PASS, 14 of 14 items
coverage                               774 of 774 lines, 348 of 348 branches
mutants                                27 of 30 (2 proved equivalent), 18 of 20
                                       in control, as in run 031
=====================================  ==============================================

The stale-access negative test ran the framing run at first. Once the new
check was added it fired first there, so the test now runs the lag bank
run, whose stops restart at LAG_VALUE reads and never on a clearing edge.

The first enable runs on release 1.4's RTL failed the control, framing and
lag bank runs on the RTL's own assertion that every lag taken from the
window is written to its bank five cycles later. The assertion still
expected the write that a stop now drops. Its settle count, which exists
only for the assertion and which synthesis removes, now also clears when
access_next is low, and the netlist did not change.

Dropping the access changes one value that the interface leaves open.
After the mid-sweep ABORT of the lag bank run at 32 lanes, the first lag
without the stopped sweep's update is -33 in release 1.4 and -32 in
release 1.3, where the stale write completed it at the first LAG_VALUE
read. Both are allowed.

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
the sign-off's 32-lane bench, so no test was added there. No mutant of the
draw falls on the new logic. A copy of release 1.4's RTL without the AND in
both units made the same accesses after a stop as release 1.3 and failed
the framing, control and lag bank runs.

The ECO
-------

``eco/bank_enables.tcl`` starts from release 1.3's ``6_final.odb`` as
``make RELEASE=1.3`` rebuilds it. It finds the six banks by their masters,
traces each ce_in pin back through buffers and inverters to its enable
register, checks the register's name and that it holds ce_in's own value,
and takes the three next states from the D pins of u_regs.pass_busy,
pass_clear and lag_rd_window. It adds:

====================================  ==================  ==============================
Cell                                  Master              Place
====================================  ==================  ==============================
eco_pass_clear_next_inv               INVx1_ASAP7_75t_R   beside u_regs.pass_clear
eco_history_access_next_and           AND2x2_ASAP7_75t_R  beside u_regs.pass_busy
eco_lag_access_next_ao                AO21x2_ASAP7_75t_R  beside u_regs.lag_rd_window
eco_u_lag_accum_bank_ce_{0..3}__gate  AND2x2_ASAP7_75t_R  beside each bank_ce register
eco_u_history_{even,odd}_ce_gate      AND2x2_ASAP7_75t_R  beside even_ce and odd_ce
====================================  ==================  ==============================

Each new cell went onto the run of filler cells nearest its load, 0.4 to
0.6 um from it, in place of one filler (two for the AO21), and the gaps
took 13 new filler cells. No cell of release 1.3 was moved, resized or
removed, and the registers keep their names. The stage does not copy the
synthesis of release 1.4's RTL, whose gate and net names differ. It makes
the change as the RTL states it, and the sign-off's equiv check proves the
layout equal to that synthesized netlist register by register, with
scan_en at 0 and without the scan outputs (7,778 next states and 918 macro
inputs). ``make equivalence`` proves the synthesized netlist equal to
release 1.4's RTL (exit 0 in 13 s). The equivalence checker was also run on the ECO's final
netlist of the first form (below) against its RTL, once with the stages of each synthesis
as hints: both runs ended inconclusive (exit 2) after about six minutes,
finding no relation between the registers, so that form is not used.

With an AO21x1 the lag enable's long net read setup +53.4 ps at placement
estimates, and the repair, allowed to touch only new cells and nets, added
a buffer. The AO21x2 reads +136.8 ps and hold +58.8 ps, and the repair
changed nothing. The router then routed the 18 nets on the new cells (9
new and 9 whose pins changed) and nothing else, with 0 violations. The
whole stage takes about 10 s, and the database is written after each step
(placement, global route, detailed route, fill).

With the flow's own parasitics the paths into the six registers have
setup +148.7 ps at SS (bank_ce[2]) and hold +60.6 ps at FF (even_ce),
against +218.1 and +48.2 ps in release 1.3. With the sign-off's
parasitics they read +153.9 and +60.0 ps.

Frozen check
------------

====================  =========  =================================
figure                predicted  signoff/cde_r14.toml
====================  =========  =================================
cells added           9          9
cells removed         0          0
cells resized         0          0
cells moved           0          0
nets rerouted         18         18
====================  =========  =================================

Ports, pins, pin order, outline, placement and the clock tree are kept. The
filler cells that gave way are not counted by the check, and an ``except``
that named them failed as matching no change, so the configuration has
none. The fault ``r14_moved_register`` has the stage move the lag bank 0
enable register onto free sites nearby, and the frozen check catches it.

Release 1.3 against release 1.4
-------------------------------

===================================  ==================  ==================
Figure                               Release 1.3         Release 1.4
===================================  ==================  ==================
setup at SS, func / shift (ps)       +28.387 / +4,772    +28.387 / +4,772
hold at FF, func / shift (ps)        +9.679 / +9.435     +9.679 / +9.436
standard cells at load (mW)          23.2061             23.2078
standard cells at idle (mW)          1.0228              1.0229
standard cells, workload (mW)        14.867              14.868
new cells' own power at load         -                   0.0015 mW
sign-off power, workload             47.33 mW            47.33 mW
IR drop, sign-off, VDD / VSS         1.19% / 1.54%       1.19% / 1.54%
SLVT share                           5.4% (2,374)        5.4% (2,374)
gate coverage                        97.0%               97.0%
hold buffers                         686                 686
insertion, skew at SS                197.0, 26.3 ps      197.0, 26.3 ps
placed cells                         44,080              44,089
cell area                            6,608.8 um2         6,609.6 um2
===================================  ==================  ==================

The load and idle figures are those of ``make power-split`` on both
layouts with the same testbench and windows. The workload figure over the
whole run depends on the testbench's run, and both are from the frozen
one (release 1.3's from run 031). At load release 1.4 takes 1.7 uW more,
of which the new cells take 1.5 uW themselves (an AND at a lag bank 0.37
uW, at a history bank 0.03 uW, the three cells beside the register file
nothing, since their inputs do not change in the window), and it stays
0.015 mW under release 1.1's 23.223 mW. The hold classes of ``make
hold-classes`` are release 1.3's, class by class.

Each stop that had a bank access set up now saves it: one or two accesses
a stop at 16 and 32 lanes and up to four at 64 lanes, 31 after 20 stops in
the runs of run 032, plus the access on the clearing edge of an ARM with
ABORT. The power windows contain no stop, so their figures do not show it.

The views: the LEF and the stand-alone SDCs are byte for byte release
1.3's. In the timing models the same 1,780 arcs moved by 0.16 ps at most at
SS and 0.14 ps at FF, one FF output's cell_fall table went from four load
points to three, and the model's cell area from 11,266.795 to 11,267.553
um2.

First form
----------

The first form of the fix (commit 61f9df0) ANDed the bank requests with
the unit's clock enable alone, a buffer and an OR2 where the INV, AND2 and
AO21 now stand, and edited rtl/ and tb/ in place with release 1.3's four
files kept aside. Its release run (run 034) gave SIGNOFF PASS. A review of
the change then found that ARM with ABORT keeps the gates open, so an
access set up in that cycle still took place on the clearing edge, and that
the requirements keep an ECO's RTL and test change in eco/ as a patch on a
copy (design review, F1 and F2). Both are fixed as above.

Not run
-------

The proof of mutant 3 (tests/mutants/envelope_gap.sby) and ``make
mutant-equivalence`` were not run again. The power of the dropped SRAM
accesses was not estimated.
