Run 042: release run of release 2.0
===================================

The release run cloned commit 9af8102 into an empty folder (build/ absent)
and ran ``make``, ``make signoff`` and ``make checks-negative`` in it, then
``make layout RELEASE=1.6`` down to ``1.0``. Free space was 37 GB at the
start. In the first minutes, while ``make`` ran, old scratch builds of
earlier sessions were deleted from the same disk, which took it to 84 GB; no
other flow, simulation or sign-off ran on the disk until ``make signoff``
had finished. CI's own check of a later commit ran beside
``make checks-negative``.

``make`` exited 0 in 182 s and rebuilt release 2.0's netlist and r20 and
r20eco databases byte for byte as in the working tree. ``make signoff``
exited 0 in 5,003 s:

.. code-block:: text

   N/A   lock         (no lock beside the clone, so nothing was compared)
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       2 of 2 items passed, 126 s
   PASS  slack        45 of 45 items passed, 582 s
   PASS  clocks       16 of 16 items passed, 1254 s
   PASS  bench        15 of 15 items passed, 1298 s
   PASS  mutants      2 of 2 items passed, 2258 s
   PASS  rtl          7 of 7 items passed, 2638 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       17 of 17 items passed, 1541 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cde-l64: 31 passed; not applicable: lock, antenna, levels
   figures: bench_sweep_cycles=512 bench_lanes=64 synth_cells=49949 die_area_um2=28413
            power_mw=49.935 period_ns=0.941 setup_slack_ns=0.031388 hold_slack_ns=0.009996
   all checks passed

The lock check needs the shared lock beside the checkout, which a clone
does not have; it passed 3 of 3 in the sign-off of the working tree (run
041). The record check found every figure within 2% of the rows that run
041 wrote.

``make checks-negative`` exited 0 in 285 s: each of its 19 negatives
(``every check failed on its bad input``) failed on its bad input with the
line it expects, among them ``check-abstract-negative`` on release 2.0's
views and the new ``gate-share-pin-negative``. This closes finding P1 of
the design review.

In the same clone ``make layout RELEASE=1.6``, ``1.4``, ``1.3``, ``1.2``,
``1.1`` and ``1.0`` (release 1.5's r15eco was built by ``make signoff`` as
the frozen check's start) rebuilt every earlier routed database byte for
byte (sha256, first eight digits):

=======  ================  ============  ============  ============
Release  Database          odb           def           netlist
=======  ================  ============  ============  ============
2.0      r20eco            9081d5a1      ca47c81b      cd43431a
1.6      r16eco            19dba484      e41fd48d      b88e96d8
1.5      r15eco            b27d8f8c      4dac246b      eb30f7b1
1.4      r14               2a92fc86      50a013a5
1.3      r13               af294e2a      b45a63a5
1.2      r12               f6291fc1      08e5208e
1.1      eco               9c103931      703f135d
1.0      base              d075610b      8b1e4559      8e4de1dc
=======  ================  ============  ============  ============

Releases 1.0 to 1.6 equal the checksums of run 039, and release 2.0 equals
the working tree's (run 041). The netlist column is the synthesized
netlist of the release's own RTL (release 1.0's serves releases 1.0 to
1.3). This is release 2.0's release run.

The own checks of ``make signoff`` in the clone gave these lines, and its
sign-off report gave IR drop 1.3087% (VSS) and 1.1623% (VDD), lines 783
of 783 and branches 93.162%, mutants 29 of 30 and 19 of 20, and
``check-abstract`` the status outputs within 0.55 ps of flat timing
(sts_error). The flow's hold repair in the clone inserted 419 and 216
buffers, and the ECO three (excerpt added with run 043, read from the
clone's logs)::

   PASS scan_shift 16 chains of 558 to 559 flops shifted through build/checks/6_final.v
   PASS vt_share 6.9 % SLVT (3690 of 53743 standard cells; LVT 18603, RVT 31450), 32 % at most
   PASS gate_coverage 97.4 % of 8955 flops behind a clock gate (8719), 85 % or more wanted
   PASS power_ratio idle 1.046 mW over load 21.185 mW is 4.9 %, 15 % at most
   PASS clk_flops_slow insertion min 205.3 mean 221.8 max 231.9 ps, skew 26.7 ps at 8881 pins (SPEF)
   PASS ir_drop_VDD 1.47 % (10.3 mV) at clkbuf_leaf_16__1930_ (11.3, 88.6), block share 2.50 % of the 3 % limit
   PASS ir_drop_VSS 1.79 % (12.5 mV) at clkbuf_leaf_1__1930_ (11.3, 82.3), block share 2.50 % of the 3 % limit
   PASS gate_share 80 fine gates over 7437 to 14663 ns, 0 failures, tolerance 10.0 points over the load share

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 630ebfb
in 558 s. Commits after 9af8102 change only records, documents and
tools/README.rst.
