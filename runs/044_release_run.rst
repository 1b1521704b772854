Run 044: release run after the history_clear run
=================================================

The testbench that release 2.0's sign-off builds changed in run 043, and
so did signoff/pending and the plan, which the sign-off reads. The release
run therefore cloned commit 5741b8f into an empty folder (build/ absent,
82 GB free; the function groups of run 043 and the CI run below ran
beside it in folders of their own for about its first 30 minutes) and ran ``make``, ``make signoff`` and ``make checks-negative``
in it, then ``make layout RELEASE=1.6`` down to ``1.0``. Later commits
change only records, documents and tools/README.rst.

``make`` exited 0 in 145 s and ``make signoff`` exited 0 in 4,152 s:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 115 s
   PASS  slack        45 of 45 items passed, 358 s
   PASS  clocks       16 of 16 items passed, 684 s
   PASS  bench        15 of 15 items passed, 804 s
   PASS  ir           2 of 2 items passed, 983 s
   PASS  coverage     3 of 3 items passed, 1185 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  rtl          7 of 7 items passed, 2169 s
   PASS  faults       17 of 17 items passed, 1340 s
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_sweep_cycles=512 bench_lanes=64 synth_cells=49949 die_area_um2=28413
            power_mw=49.935 period_ns=0.941 setup_slack_ns=0.031388 hold_slack_ns=0.009996
   SIGNOFF PASS cde-l64: 31 passed; not applicable: lock, antenna, levels
   all checks passed

Every figure equals run 042's: setup +31.4 ps at SS, hold +10.0 ps at FF
in func and shift, IR drop 1.3087% (VSS), lines 783 of 783, branches
93.162%, mutants 29 of 30 and 19 of 20, mean arrival 215.4 ps and skew
27.8 ps, clock slew 36.2 ps. ``make checks`` ran the new run in
``make enable-check``::

   PASS bench_run +test=history_clear +seed=16 +period_ns=0.941  ended in BENCH PASS after 1 s

and gave the same own-check figures as run 042 (SLVT 6.9%, gate coverage
97.4%, idle 1.046 over load 21.185 mW, clock-report 221.8 and 26.7 ps,
``make ir-drop`` 1.47 and 1.79%, gate-share 80 gates with no failure).

``make checks-negative`` exited 0 in 225 s. Each of its 21 negatives, the
19 of run 042 and ``enable-check-clear-read-negative`` and
``enable-check-aim-negative``, failed on its bad input with the line it
expects ("every check failed on its bad input").

Every routed database was rebuilt byte for byte (sha256, first eight
digits), the same as in run 042:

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

The layout did not change, so its pictures remain runs/041_layout.png and
runs/041_floorplan.png.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 5741b8f
in 382 s, with the history_clear run in ``make enable-check`` and both new
negatives failing on their bad inputs.
