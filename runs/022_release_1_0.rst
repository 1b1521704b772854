Run 022: release 1.0
====================

Release 1.0 is commit 29aa3d7. A clean clone of it, with ``build`` a link to
an empty folder, ran ``make`` and then ``make signoff`` at the defaults (8
threads for the flow, ``-j 4`` for the sign-off, 3 for the own checks).

``make`` rebuilt synthesis and the layout to the merged GDS in 249 s. Its
netlist and its final DEF are byte for byte those of run 016, so run 016's
layout picture and margins (run 021) are the release's.

Sign-off
--------

``make signoff`` built the views (``make views``) and ran the whole
sign-off, which compared them with the committed copies and the record::

  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  slack        45 of 45 items passed, 804 s
  PASS  clocks       16 of 16 items passed, 1961 s
  PASS  ir           2 of 2 items passed, 1985 s
          note: static, with ideal supplies: VDD at the 196 points of power.sources; VSS at the 196 points of power.sources
  PASS  drc          3 of 3 items passed, 2788 s
  PASS  gatesim      20 of 20 items passed, 2822 s
  PASS  mutants      2 of 2 items passed, 3020 s
  PASS  faults       14 of 14 items passed, 406 s
  PASS  record       22 of 22 items passed, 0 s
  figures: ... power_mw=47.375 period_ns=0.941 setup_slack_ns=0.028155 hold_slack_ns=0.009096 ... sweep_lane_cycles=32768
  SIGNOFF PASS cde: 31 passed; not applicable: frozen, antenna, levels

====================================  ==========================================
figure                                run 022
====================================  ==========================================
setup at SS, func / shift             +28.2 ps / +4,755 ps
hold at FF / SS                       +9.1 ps / +29.3 ps
clock latency, skew (SS)              223 ps, 37 ps
clock pin slew at TT                  35.2 ps
placed / synthesized cells            45,081 / 40,859
die area                              25,499.9 um2 (goal 25,500 at most)
IR drop at the landing points         1.99% VDD, 2.01% VSS
power over the workload               47.4 mW, 32.6 mW of it in the SRAMs
mutants caught                        27 of 30, 18 of 20 in control
faults caught                         14 of 14
====================================  ==========================================

Notes of the run that say what it left out: SRAM timing and power rest on
typical-only views (estimates); the DRC deck ran on 54 of the die's 270
windows; 799 of 24,280 RTL compare points rest on 20,000 random cycles; the
equivalence and RTL checks compare with scan_en at 0 and without the scan
outputs; the deck is the flow's, with no device extraction for LVS.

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
power-ratio              PASS, 1.129 over 23.225 mW, 4.9%
clock-report             PASS, flops 221.0 to 257.6 ps at SS (skew 36.7 ps),
                         119.9 to 142.2 ps at FF
overflow-check           PASS, 0 edges over the correlator and in the core
check-routed             PASS, no signal wire above M7
long-run                 PASS, 2048 sweeps in 17 s
lanes-run                PASS, 8 runs at 16 and 64 lanes
ir-drop                  PASS, 1.61% VDD and 2.03% VSS against the 2.5% share
check-abstract           PASS, two copies placed and routed, 954 of 954 pins on a track, every port within tolerance of the flat timing
=======================  =====================================================

``make checks-negative`` was not part of the release run. It ran in the
working tree on the identical layout (same DEF), after ``make checks`` there
had passed: every check failed on its bad input, as it must (scan shift,
both reset tests, SLVT share, gate coverage, power ratio, clock report,
overflow, routed layers, long run, lanes run, IR drop and both abstract
tests).

Release bars
------------

``signoff run signoff/cde.toml --release`` ran once, in the working tree on
the same layout (its build folder holding the release's DEF byte for byte),
with ``-j 3`` (77 minutes)::

  PASS  coverage     3 of 3 items passed, 2060 s
  PASS  mutants      2 of 2 items passed
  PASS  faults       14 of 14 items passed
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS cde: 31 passed; not applicable: frozen, antenna, levels

At the release bars coverage counts the sign-off bench alone, and the
configuration has no extra bench, so the figures are those of the ordinary
run. The project's own row in signoff/pending (the 16- and 64-lane benches
that the mutants check cannot build) did not hold the release back.
