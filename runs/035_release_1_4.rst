Run 035: release 1.4
====================

Release 1.4 is release 1.3's routed layout after the bank enable ECO of
run 033 (flow variant r14). Its RTL sets up a lag or history bank access
only if the access can take place on the next edge: the unit's clock gate
will pass that edge and the edge does not clear the unit (design review
C8). rtl/ and tb/ stay the frozen design of release 1.3, and the change is
eco/bank_enables.patch, which make applies to a copy under build/eco_r14.

A clean clone of commit f1939de, with release 1.3's locked limits beside
it and the build folder empty, ran ``make`` (161 s). That built release
1.3's layout from the frozen RTL, the patched copy and then the ECO, byte
for byte as the working tree had (``r14/6_final.odb`` sha256
``2a92fc86...``). The first ``make signoff`` in that clone gave SIGNOFF
FAIL cde-r14 with 31 checks passed: its faults check found no room to copy
the project (``[Errno 28] No space left on device`` for 12 of the 15
faults), because other runs of the project had filled the disk. With the disk
cleared, ``make signoff`` ran again in the same clone (2,601 s):
the views, the whole sign-off with signoff/cde_r14.toml and the own
checks. The verdict was **SIGNOFF PASS cde-r14: 32 passed; not applicable:
antenna, levels**, with frozen, rebuilt, record (22 of 22) and faults (15
of 15, ``r14_moved_register`` among them) passing. CI (``.ci/run`` with an empty HOME)
passed on a clean clone of the same commit in 475 s.

Sign-off figures
----------------

====================================  ==========================================
figure                                release 1.4 (release 1.3, run 031)
====================================  ==========================================
setup at SS, func / shift             +28.4 ps / +4,772 ps (the same)
hold at FF, func / shift              +9.679 / +9.436 ps (+9.679 / +9.435)
hold at SS                            +30.7 ps (the same)
insertion delay, skew at SS           197.0 ps, 26.3 ps (the same)
clock pin slew at TT                  33.3 ps (the same)
frozen                                ports, pins, pin order, outline,
                                      placement and clock tree kept; 9 cells
                                      added, 0 removed, 0 resized, 0 moved,
                                      18 nets rerouted
placed cells                          44,089 (44,080)
cell area                             6,609.6 um2 (6,608.8)
IR drop at the landing points         1.19% VDD, 1.54% VSS (the same)
power over the workload               47.33 mW (the same)
mutants                               27 of 30, 18 of 20 (the same)
coverage                              774 of 774 lines, 348 of 348 branches
====================================  ==========================================

The layout keeps release 1.3's netlist of 40,859 synthesized cells apart
from the nine new cells. The sign-off's synthesized count, 40,723, is that
of release 1.4's RTL, which the equiv check compares the layout with.

Notes of the run that say what it left out: SRAM timing and power rest on
typical-only views (estimates); the DRC deck ran on 54 of the die's 270
windows; 797 of 24,280 RTL compare points rest on 20,000 random cycles;
the equivalence and RTL checks compare with scan_en at 0 and without the
scan outputs; LVS traced the GDS's metal and vias to the cells' pins and
extracted no device, since the kit has no LVS deck. The mutants check lists 3, 11 and 14 in the draw
of all modules and 103 and 106 in the control draw, as in release 1.3.

Own checks
----------

After the sign-off, ``make checks`` ran every own check on the same build:

=======================  =====================================================
check                    result
=======================  =====================================================
scan-shift               PASS, 16 chains of 484 or 485 flops
reset-check              PASS, RTL and netlist
vt-share                 PASS, 5.4% SLVT (2,374 of 44,089; 15,774 LVT and
                         25,941 RVT)
gate-coverage            PASS, 97.0% (7,538 of 7,774)
power-ratio              PASS, 4.4% (1.023 over 23.208 mW)
clock-report             PASS, mean 203.1 ps at SS and 119.9 ps at FF behind
                         the budgets' BUFx4, skew 30.4 and 19.8 ps
overflow-check           PASS, 0 edges over the correlator and the core
check-routed             PASS
long-run                 PASS, 2048 sweeps
lanes-run                PASS, 10 runs at 16 and 64 lanes
enable-check             PASS, 9 runs, no access after a stop or on a
                         clearing edge
ir-drop                  PASS, 1.86% on VDD and on VSS, 2.5% share
check-abstract           PASS
=======================  =====================================================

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
r14/6_final.odb (release 1.4)    2a92fc86fb28fe6e533cad4c840b7e0d1dea0543ba04abf692f82b8b81abbdba
r14/6_final.def (release 1.4)    50a013a5fa197b1a32c25656028e5cc8e1f69d475b2a98ad9243379761c5ce8e
===============================  ================================================================

``make RELEASE=1.2`` took 98 s and ``make RELEASE=1.1``, which builds
release 1.0 first, 110 s. Release 1.3's layout was already there, built by
``make`` for the ECO, so ``make RELEASE=1.3`` took 7 s.

The sign-off configurations of releases 1.0 to 1.3 read design.json, the
frozen RTL, again. Each names its release, which the faults s5 and s8 now
build (they built the default release before). Their faults were run in the
working tree on the final configurations (``--only faults``): 15 of 15 caught
for release 1.3 (cde_r13.toml), 15 of 15 for release 1.2 (cde_r12.toml),
15 of 15 for release 1.1 (cde_eco.toml) and 14 of 14 for release 1.0
(cde.toml), s5 and s8 among them building each release's own placement.
Their other checks and views were not run again.

Not run
-------

The sign-off's drop analysis over the load window alone, which run 031
gave for release 1.3, was not run for release 1.4.

``make checks-negative`` ran in the working tree on the same layout (its
databases byte for byte the release's), after ``make power-ratio`` in the
same folder, whose dumps its power-ratio test reads: each of the 16
negative tests failed its check on its bad input, as it must, the new
``enable-check-stale-negative`` and ``enable-check-clear-negative`` among
them.
