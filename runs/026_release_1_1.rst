Run 026: release 1.1
====================

Release 1.1 is commit 50e48c2. A clean clone of it, with ``build`` a link to
an empty folder, ran ``make`` and then ``make signoff`` at the defaults (8
threads for the flow, ``-j 4`` for the sign-off, 3 for the own checks).

``make`` rebuilt synthesis, the layout of release 1.0 and the supply ECO to
the merged GDS in 270 s. Release 1.0's final DEF is byte for byte that of
run 016, and the ECO's final DEF byte for byte that of run 025, so run 025's
layout picture is the release's.

Two earlier whole runs failed and led to the last commits. The first (a
clean clone of 01c46c8, ``signoff run --record``, 45 minutes) passed every
check but rebuilt, whose views that direct run had not built, and two
faults: the scan shift on the placed database looked for it
beside the ECO layout, and the ECO fault's resized buffer overlapped its
neighbour, so the flow's extraction stopped the build before the frozen
check could fail (fixed in 23d2bdb, and 15 of 15 faults then passed). The
second (4822732) failed the design check on the testbench's bind
statements (run 023, fixed in 50e48c2).

Sign-off
--------

``make signoff`` built the views and ran signoff/cde_eco.toml::

  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  frozen       9 of 9 items passed, 196 s
  PASS  slack        45 of 45 items passed, 615 s
  PASS  routing      6 of 6 items passed, 1462 s
  PASS  clocks       16 of 16 items passed, 1686 s
  PASS  ir           2 of 2 items passed, 2098 s
  PASS  drc          3 of 3 items passed, 2460 s
  PASS  gatesim      20 of 20 items passed, 2520 s
  PASS  mutants      2 of 2 items passed, 2753 s
  PASS  faults       15 of 15 items passed, 580 s
  PASS  record       22 of 22 items passed, 0 s
  figures: ... power_mw=47.373 period_ns=0.941 setup_slack_ns=0.028155 hold_slack_ns=0.009096 ... sweep_lane_cycles=32768
  SIGNOFF PASS cde-eco: 32 passed; not applicable: antenna, levels

====================================  ==========================================
figure                                run 026
====================================  ==========================================
setup at SS, func / shift             +28.2 ps / +4,755 ps
hold at FF / SS                       +9.1 ps / +29.3 ps
frozen                                0 cells added, removed, resized or moved;
                                      61 nets rerouted
placed / synthesized cells            45,081 / 40,859
die area                              25,499.9 um2 (goal 25,500 at most)
IR drop at the landing points         1.19% VDD, 1.54% VSS
power over the workload               47.4 mW
mutants caught                        27 of 30, 18 of 20 in control
faults caught                         15 of 15
====================================  ==========================================

Notes of the run that say what it left out: SRAM timing and power rest on
typical-only views (estimates); the DRC deck ran on 54 of the die's 270
windows; 799 of 24,280 RTL compare points rest on 20,000 random cycles; the
equivalence and RTL checks compare with scan_en at 0 and without the scan
outputs; the deck is the flow's, with no device extraction for LVS. The
mutants check lists 3, 11 and 14 in the draw of all modules and 103 and 106
in the control draw. ``make enable-check`` catches 14, 103 and 106, 11 is
caught at 16 lanes and 3 is proved to change no state (run 023).

Own checks
----------

After the sign-off, ``make checks`` ran every own check on the same build:

=======================  =====================================================
check                    result
=======================  =====================================================
scan-shift               PASS, 16 chains of 484 to 485 flops
reset-check              PASS, RTL and netlist, 0 assertion errors
vt-share                 PASS, 5.0% SLVT (2,239 of 45,081)
gate-coverage            PASS, 97.0% (7,538 of 7,774 flops)
power-ratio              PASS, 1.129 over 23.223 mW, 4.9%
clock-report             PASS, flops 221.0 to 257.6 ps at SS (skew 36.6 ps),
                         119.9 to 142.2 ps at FF
overflow-check           PASS, 0 edges over the correlator and in the core
check-routed             PASS, no signal wire above M7
long-run                 PASS, 2048 sweeps in 16 s
lanes-run                PASS, 8 runs at 16 and 64 lanes, enables checked
enable-check             PASS, 9 sign-off runs at 32 lanes with the probes
ir-drop                  PASS, 1.61% VDD and 2.03% VSS against the 2.5% share
check-abstract           PASS, 954 of 954 pins on a track, every port within
                         tolerance of the flat timing
=======================  =====================================================

``make signoff`` took 4,963 s in all and ended with exit 0.

``make checks-negative`` was not part of the release run. It ran in the
working tree on the identical ECO layout (same DEF) and every check failed
on its bad input, as it must (858 s). ``make enable-check-negative``, added
after that, ran there separately and failed on mutant 14 as it must.
