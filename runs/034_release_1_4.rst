Run 034: release 1.4
====================

This is the release run of the first form of release 1.4, release 1.3's
routed layout after a bank enable ECO whose RTL set up a lag or history
bank access only for an edge that the unit's clock gate will pass (design
review C8). A review then found the ARM with ABORT case and the place of
the RTL change (design review, F1 and F2), and run 035 is the release run
of the form that fixes both (run 033).

A clean clone of commit 8255824, with release 1.3's locked limits beside
it and the build folder empty, ran ``make`` (142 s). That built release
1.3's layout from release 1.3's RTL and then the ECO, byte for byte as the
working tree had (``r14/6_final.odb`` sha256 ``25b5aa00...``). It then ran
``make signoff`` (2,923 s): the views, the whole sign-off with
signoff/cde_r14.toml and the own checks. The verdict was **SIGNOFF PASS
cde-r14: 32 passed; not applicable: antenna, levels**. Frozen, rebuilt,
record (22 of 22) and faults (15 of 15, the new ``r14_moved_register``
among them) passed, and ``make checks`` ended "all checks passed". CI
(``.ci/run`` with an empty HOME) passed on a clean clone of the same commit
in 443 s.

Sign-off figures
----------------

====================================  ==========================================
figure                                release 1.4 (release 1.3, run 031)
====================================  ==========================================
setup at SS, func / shift             +28.4 ps / +4,772 ps (the same)
hold at FF, func / shift              +9.679 / +9.437 ps (+9.679 / +9.435)
insertion delay, skew at SS           197.0 ps, 26.3 ps (the same)
clock pin slew at TT                  33.3 ps (the same)
frozen                                ports, pins, pin order, outline,
                                      placement and clock tree kept; 8 cells
                                      added, 0 removed, 0 resized, 0 moved,
                                      16 nets rerouted
placed / synthesized cells            44,088 / 40,756 (44,080 / 40,859)
cell area                             6,609.5 um2 (6,608.8)
IR drop at the landing points         1.19% VDD, 1.54% VSS (the same)
power over the workload               47.33 mW (the same)
mutants                               27 of 30, 18 of 20 (the same)
coverage                              775 of 775 lines, 348 of 348 branches
====================================  ==========================================

The synthesized cell count is that of release 1.4's RTL, which the equiv
check compares the layout with. The layout itself keeps release 1.3's
netlist apart from the eight new cells.

Own checks
----------

After the sign-off, ``make checks`` ran every own check on the same build:

=======================  =====================================================
check                    result
=======================  =====================================================
scan-shift               PASS, 16 chains of 484 or 485 flops
reset-check              PASS, RTL and netlist
vt-share                 PASS, 5.4% SLVT (2,374 of 44,088)
gate-coverage            PASS, 97.0% (7,538 of 7,774)
power-ratio              PASS, 4.4% (1.023 over 23.208 mW)
clock-report             PASS, mean 203.1 ps at SS and 119.9 ps at FF behind
                         the budgets' BUFx4, skew 30.4 and 19.8 ps
overflow-check           PASS, 0 edges over the correlator and the core
check-routed             PASS
long-run                 PASS, 2048 sweeps
lanes-run                PASS, 10 runs at 16 and 64 lanes
enable-check             PASS, 9 runs, no access after a stop
ir-drop                  PASS, 1.86% on VDD and on VSS, 2.5% share
check-abstract           PASS
=======================  =====================================================

``make checks-negative`` then ran in the working tree on the same layout
(its databases byte for byte the release's): each of the 16 negative tests
failed its check on its bad input, as it must, the new
``enable-check-stale-negative`` among them. ``power-ratio-negative`` reads
the dumps that ``power-ratio`` leaves in the checks folder, so in a fresh
folder it stopped on their absence and was run again beside them.

In check-abstract the 88 in_yi inputs at SS came out with the model
within 9.95 ps of flat timing behind the driver, against a tolerance of
10 ps. Their hold figures differ by 4.0 ps (52.0 against 48.0 ps), as for
release 1.3, and the integration notes give the top 8.3 ps of margin on
in_*.

Rebuilt releases
----------------

In the same clone ``make RELEASE=1.2``, ``make RELEASE=1.1`` and ``make
RELEASE=1.3`` then ran. Each earlier routed database is byte for byte the
one of run 031:

===============================  ================================================================
file                             sha256
===============================  ================================================================
base/6_final.odb (release 1.0)   d075610bb89401a30d395d46a69c7b2f28cbe0eb283d3c8db499e76245ca10c1
base/6_final.def (release 1.0)   8b1e45592269bc7b10334b443ee83b88d3fcce5fd57c09c9d6f7d061aa9c584f
eco/6_final.odb (release 1.1)    9c10393178a6a1435f8cd92c5bdb2dba3d2d36adf8362fba227a01d5e31e3b26
eco/6_final.def (release 1.1)    703f135d7470396a8d81b90a6e934874f4b486424ee499ba405f544908fd7bac
r12/6_final.odb (release 1.2)    f6291fc16ecf4abfe95ed29ec70bc0d8ac7955b61dde0a673d83f2e385ec11de
r12/6_final.def (release 1.2)    08e5208ea36945f8e4199d106b72582aa58b736bbde8b102a268af069ef8af36
r13/6_final.odb (release 1.3)    af294e2a5815d1017333a9855211911303996fd80b5c2d66865773e21cbd2797
r13/6_final.def (release 1.3)    b45a63a57d71db1481259a0c4164f2b346fb563d6ce3566f3459e89bcfd881ca
r14/6_final.odb (release 1.4)    25b5aa008579e74c0afa32a61f7958d09f1522049cca84b17c49d55aab92059e
r14/6_final.def (release 1.4)    771624de192f828ab3d04683df08687da2f671870e664d8ba0c441bce2c42dd3
===============================  ================================================================

``make RELEASE=1.2`` took 142 s and ``make RELEASE=1.1``, which builds
release 1.0 first, 145 s. Release 1.3's layout was already there, built by
``make`` for the ECO, so ``make RELEASE=1.3`` took 10 s.

The sign-off configurations of releases 1.0 to 1.3 now name their release
and plant the faults that touch the RTL in release 1.3's files. Their
faults were run again in the working tree (``--only faults``): 15 of 15
caught for release 1.3 (cde_r13.toml), 15 of 15 for release 1.2
(cde_r12.toml), 15 of 15 for release 1.1 (cde_eco.toml) and 14 of 14 for
release 1.0 (cde.toml), s5 and s8 among them building each release's own
placement. Their other checks and views were not run again.

Not run
-------

The 'tool:' row of signoff/pending was tried again: the sign-off's mutant
check with the testbench built at 16 lanes as an ``[[extra_bench]]`` on
release 1.4 still stops with PINNOTFOUND, so the row stays. The
sign-off's drop analysis over the load window alone, which run 031 gave
for release 1.3, was not run for release 1.4.
