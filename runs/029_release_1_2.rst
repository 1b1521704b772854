Run 029: release 1.2
====================

Release 1.2 is commit 22de14b. A clean clone of it, with ``build`` a link to
an empty folder, ran ``make`` and then ``make signoff`` at the defaults (8
threads for the flow, ``-j 4`` for the sign-off, 3 for the own checks).

``make`` rebuilt synthesis and release 1.2's layout (flow variant r12) to the
merged GDS in 333 s. Its final database is byte for byte that of run 028's
layout C (sha256 ``f6291fc1...``), so run 028's layout picture is the
release's. Before ``make signoff`` the clone was pulled to 22de14b: it had
been cloned at a118666, whose build is the same, and 22de14b adds only the
views, the sign-off figures of runs/signoff.csv and the plan.

Releases 1.0 and 1.1
--------------------

In the same clone ``make RELEASE=1.1`` rebuilt release 1.0's layout and the
supply ECO in 308 s. Both routed databases are byte for byte those of
release 1.1's release run (run 026):

==============================  ================================================================
file                            sha256
==============================  ================================================================
base/6_final.odb (release 1.0)  d075610bb89401a30d395d46a69c7b2f28cbe0eb283d3c8db499e76245ca10c1
base/6_final.def (release 1.0)  8b1e45592269bc7b10334b443ee83b88d3fcce5fd57c09c9d6f7d061aa9c584f
eco/6_final.odb (release 1.1)   9c10393178a6a1435f8cd92c5bdb2dba3d2d36adf8362fba227a01d5e31e3b26
eco/6_final.def (release 1.1)   703f135d7470396a8d81b90a6e934874f4b486424ee499ba405f544908fd7bac
r12/6_final.odb (release 1.2)   f6291fc16ecf4abfe95ed29ec70bc0d8ac7955b61dde0a673d83f2e385ec11de
==============================  ================================================================

The merged GDS of release 1.1 has the same size as run 026's and differs
only in 1,440 bytes, the time stamps of its library and structure records.
The views, sign-off and checks of releases 1.0 and 1.1 were not run again.

Sign-off
--------

``make signoff`` built release 1.1's layout for the frozen check, the views,
and ran signoff/cde_r12.toml::

  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  frozen       4 of 4 items passed, 205 s
  PASS  slack        45 of 45 items passed, 1062 s
  PASS  routing      6 of 6 items passed, 1224 s
  PASS  clocks       16 of 16 items passed, 1937 s
  PASS  ir           2 of 2 items passed, 1971 s
  PASS  gatesim      20 of 20 items passed, 2607 s
  PASS  drc          3 of 3 items passed, 2662 s
  PASS  mutants      2 of 2 items passed, 2954 s
  PASS  faults       15 of 15 items passed, 1163 s
  PASS  record       22 of 22 items passed, 0 s
  figures: ... power_mw=48.011 period_ns=0.941 setup_slack_ns=0.034523 hold_slack_ns=0.00835 ... sweep_lane_cycles=32768
  SIGNOFF PASS cde-r12: 32 passed; not applicable: antenna, levels

The fault r12_pin_margin was caught by frozen on pins (434 changes), and the
other 14 as before.

====================================  ==========================================
figure                                run 029 (release 1.1, run 026)
====================================  ==========================================
setup at SS, func / shift             +34.5 ps / +4,777 ps (+28.2 / +4,755)
hold at FF / SS                       +8.4 ps / +31.4 ps (+9.1 / +29.3)
insertion delay, skew at SS           200.7 ps, 22.4 ps (223.3, 37.1)
clock pin slew at TT                  26.8 ps (35.2)
frozen                                ports, pins, pin order, outline kept;
                                      704 cells added, 1,891 removed, 4,235
                                      resized, 23,073 moved
placed / synthesized cells            43,894 / 40,859 (45,081 / 40,859)
cell area                             6,627.1 um2 (6,699.7)
die area                              25,499.9 um2 (goal 25,500 at most)
IR drop at the landing points         1.32% VDD, 1.63% VSS (1.19, 1.54)
power over the workload               48.0 mW (47.4)
mutants caught                        27 of 30, 18 of 20 in control
faults caught                         15 of 15
====================================  ==========================================

The drop over the sweeps' load window with the SRAMs' Liberty power added,
in a scratch copy of the configuration with the load window as the power
window (``--only ir``, not committed), read 2.02% on VDD and 2.49% on VSS
(1.68% and 2.17% in release 1.1), within the 2.5% share. Its worst points
are two leaf buffers of the capture unit's tree at x 11.88 um, beside the
slice buffers.

Notes of the run that say what it left out: SRAM timing and power rest on
typical-only views (estimates); the DRC deck ran on 54 of the die's 270
windows; some RTL compare points rest on random cycles; the equivalence and
RTL checks compare with scan_en at 0 and without the scan outputs; the deck
is the flow's, with no device extraction for LVS. The mutants check lists 3,
11 and 14 in the draw of all modules and 103 and 106 in the control draw,
as in release 1.1.

Own checks
----------

After the sign-off, ``make checks`` ran every own check on the same build:

=======================  =====================================================
check                    result
=======================  =====================================================
scan-shift               PASS, 16 chains of 484 to 485 flops
reset-check              PASS, RTL and netlist, 0 assertion errors
vt-share                 PASS, 6.2% SLVT (2,702 of 43,894)
gate-coverage            PASS, 97.0% (7,538 of 7,774 flops)
power-ratio              PASS, 1.103 over 24.206 mW, 4.6%
clock-report             PASS, flops 191.7 to 214.8 ps at SS (skew 23.0 ps),
                         119.4 to 132.4 ps at FF
overflow-check           PASS, 0 edges over the correlator and in the core
check-routed             PASS, no signal wire above M7
long-run                 PASS, 2048 sweeps
lanes-run                PASS, 8 runs at 16 and 64 lanes, enables checked
enable-check             PASS, 9 sign-off runs at 32 lanes with the probes
ir-drop                  FAIL, 2.19% VDD and 2.99% VSS against the 2.5% share
                         (within the 3% limit)
check-abstract           PASS, 954 of 954 pins on a track, every port within
                         tolerance of the flat timing
=======================  =====================================================

``make signoff`` took 6,283 s in all and ended with exit 2, on the own
check ir-drop alone. Its worst points are the capture tree's leaf buffers
``clkbuf_leaf_2__1891_`` (11.9, 94.0) on VSS and ``clkbuf_leaf_3__1891_``
(11.9, 108.3) on VDD, beside the slice buffers, where release 1.1's worst
point (``clkbuf_leaf_10__1891_``, 2.03%) also stood. The new tree's leaves
there are SLVT and larger (BUFx12f where release 1.1 had BUFx6f LVT), and
they switch on every edge of the load window. The same leaves are the worst
points of the sign-off's own analysis over that window (2.49% on VSS). The
miss stands in signoff/pending. Run 028's tree p1, which keeps the tree to
BUFx4 to BUFx12f, is the next step for it and for the load power; it was
not routed.

``make checks-negative`` was not part of the release run.
