Run 043: a history bank read at the clearing edge of an ARM with ABORT
======================================================================

An ARM with ABORT during a pass keeps the clock gates open, and a bank
access that the running pass set up in the arm's cycle would take place on
the clearing edge. Release 1.3's RTL does that, and release 1.4 drops the
request when pass_clear is due (design review F1). The control run aims
its ARM with ABORT at the middle of the first sweep, where a lag bank write
is set up in every cycle at 32 and 64 lanes, but a window read of the
history banks comes only once every LAGS / lanes cycles, and no run had
ever put the clearing edge on one. Releases 1.4 to 2.0 listed that case as
unrun. No RTL, constraint, flow script, layout or view changed in this run.

The directed run
----------------

The testbench gained ``+test=history_clear +seed=16`` (commits 615cf16
and 22a472e). The history unit's pass_clear probe also takes the window
read requests (read_start, read_next, the bank and the address) on the
unit's clock, in the same block as pass_clear, and the testbench knows for
every clearing edge whether the unit's edge before took a request. The
run arms a pass of lag_p137_4sweeps, waits in its first sweep for three
read_next requests spaced alike, and raises ARM with ABORT on the first
cfg_clk edge whose clearing edge comes one cycle after a predicted read
request. The prediction counts clk edges from the cfg_clk edge that
accepts the request, a number that the run measures on the ARM that starts
the first running pass and again on every ARM with ABORT, with the clock
periods measured too. Candidates within 20 ps of a clk edge are skipped. A
try hits when the probe saw a request on the edge before the clearing edge.
The new pass (lag_m203_1sweep) runs to its end and is checked as the
control run checks its ARM with ABORT passes, and the run fails if none of
eight tries hits. The clearing-edge check of ``make enable-check`` judges
the access.

The run needs the probes, so no sign-off lists it and it fails at once
without them. ``make enable-check`` runs it for releases 1.5, 1.6 and 2.0.
Release 1.4's testbench (build/eco_r14/tb) does not have it.

Results
-------

``make enable-check ENABLE_RUNS=history_clear:16`` for each release, and
the frozen RTL under the same testbench at 941 ps
(``enable-check-clear-read-negative``):

.. code-block:: text

   1.5  history_clear try 1: raised at cycle 5078, aimed at clearing edge 5086 for the read of word 5 of the sweep at cycle 5085, clearing edge 5086, history read set up at cycle 5085 (odd bank, address 2)
   1.6  history_clear try 1: raised at cycle 5148, aimed at clearing edge 5157 for the read of word 7 of the sweep at cycle 5156, clearing edge 5157, history read set up at cycle 5156 (odd bank, address 3)
   2.0  history_clear try 1: raised at cycle 5014, aimed at clearing edge 5022 for the read of word 5 of the sweep at cycle 5021, clearing edge 5022, history read set up at cycle 5021 (odd bank, address 2)
   1.3  ERROR: macro enables: odd history bank read at address 2 on the edge that clears the unit at cycle 5086

========================  ==========  =====  ============================================
RTL                       Lanes, clk  Hit    Outcome
========================  ==========  =====  ============================================
Release 1.5               32, 941 ps  try 1  BENCH PASS, 0 accesses on 4 clearing edges
Release 1.6               32, 800 ps  try 1  BENCH PASS, 0 accesses on 4 clearing edges
Release 2.0               64, 941 ps  try 1  BENCH PASS, 0 accesses on 4 clearing edges
Release 1.3 (frozen RTL)  32, 941 ps  try 1  BENCH FAIL on the history bank read, then a
                                             lag bank 1 write at address 30, same edge
========================  ==========  =====  ============================================

So the history unit of releases 1.5, 1.6 and 2.0 drops the read that the
running pass set up for the clearing edge, and release 1.3's RTL performs
it, as finding F1 says. No history bank access on a clearing edge was
found in release 1.5's or 2.0's RTL, so there is no listed miss.

With ``+history_clear_shift=1`` every aim moves by one cycle, and the run
fails on its aim after eight tries on releases 1.5, 1.6 and 2.0, each
clearing edge two cycles after a read (``enable-check-aim-negative``)::

   history_clear: no try put the ARM with ABORT on a cycle with a history bank read set up (8 tries, aim shifted by 1)

Seeds 1 to 20 of the run, run by hand outside the make targets, hit on the
first try on release 1.5 at 941 ps, at 0.7937 ns and at 16 lanes, on
release 1.6, on release 2.0 and on the frozen RTL, where each failed first
on the history bank read.

Other runs unchanged
--------------------

The simulator seeds each process of the testbench from its place in the
module. A first form with the new monitor blocks in the middle of the
module changed the stimulus of the control, framing, gaps and resets runs,
so the blocks stand at the end. Then:

* Every run of ``make enable-check`` for releases 1.5 (10), 1.6 (10) and
  2.0 (11) gives the same log as with the testbench before the change,
  apart from the count added to the enable checks' summary line and the
  run times (compared line by line).
* The sign-off's bench without the probes gives byte-identical logs for
  ``+test=control +seed=6`` and ``+test=workload +seed=1`` at 32 lanes, and
  the ten 32-lane runs of runs.txt built in Verilator give the same output
  apart from source line numbers and run times.
* ``enable-check-negative``, ``enable-check-stale-negative``,
  ``enable-check-clear-negative`` and ``enable-check-clear-history-negative``
  still fail on their bad inputs with the lines they expect, and
  ``make lanes-run RELEASE=1.5`` passes its ten runs.

Sign-off's function group
-------------------------

tb/cde_tb.sv is the bench of the sign-offs of releases 1.5, 1.6 and 2.0,
so the function group (design, bench, gatesim, coverage, mutants) of
signoff/cde_r15.toml and signoff/cde_1g25.toml ran on the working tree
with the new testbench, each with its own folder (``signoff run
signoff/cde_r15.toml -j 3 --only function --out build/so_fn_r15_33``, and
likewise for cde_1g25). Release 2.0's whole sign-off ran in its release run
(run 044).

.. code-block:: text

   cde-r15   PASS design 14 of 14, bench 14 of 14, coverage 3 of 3, gatesim 20 of 20, mutants 2 of 2
             lines 778 of 778, branches 93.143 % (326 of 350)
             mutants all 29 of 30 caught (2 proved equivalent, 1 set aside), control 18 of 20
             SIGNOFF PARTIAL cde-r15 (not signed off): 5 passed; exit 0
   cde-1g25  PASS design 14 of 14, bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2
             lines 778 of 778, branches 93.143 % (326 of 350)
             mutants all 29 of 30 caught (2 proved equivalent, 1 set aside), control 18 of 20
             SIGNOFF PARTIAL cde-1g25 (not signed off): 5 passed; exit 0

Both pass every check of the group. PARTIAL is the verdict of any run
limited by ``--only``. Release 1.5's draw now gives 29 of 30 where run 038
gave 26 of 30, because this sign-off proves mutants 23 and 29 equivalent
and sets mutant 3 aside by its rule, as it did for release 1.6 in run 039;
the survivors are 15 in the draw of all modules and 103 and 106 in the
control draw, as before (the enable checks catch them).

Documents against the release run
---------------------------------

The README and the release notes gave release 2.0's synthesized cells as
49,959, the first synthesis of run 040. The released netlist
(build/flow/synth_r20/cde.v, cd43431a) has exactly that count, 8,955
registers and 11,753.3 um2, because synthesis counts the ten SRAMs among
its cells. The sign-off counts the same netlist without them,
``synth_cells=49949`` in runs 041 and 042 and runs/signoff.csv. The 10
cells between the two figures are the ten SRAM macros. The same held for
release 1.5, whose figure had also been given on a third basis:

==========================  ======================  ========  ========
Count                       Source                  1.5       2.0
==========================  ======================  ========  ========
Synthesis, with the SRAMs   results.txt, synthesis  40,577    49,959
Sign-off, synth_cells       size check              40,567    49,949
Sign-off, buffers and ties  size check              40,497    49,854
aside
==========================  ======================  ========  ========

Release 1.5's 40,497 is the last row, and run 040's unit table summed its
units to 40,577 but printed 40,497 as their total. The README, the release
notes and run 040 now give the sign-off's synth_cells (40,567, 42,955 and
49,949 for releases 1.5, 1.6 and 2.0) and name 49,959 as the first
synthesis with the SRAMs. ``signoff run signoff/cde_r15.toml --only size``
(build/so_size15) gave release 1.5's two sign-off counts.

The other figures of release 2.0 in the README, the release notes, the
integration notes and the plan were read against runs 040 to 042 and the
release run's own reports (its sign-off report and the logs of ``make
checks`` in the clone). The release run gives every figure of the README's
2.0 column except the power over the whole workload run (10.572 mW), which
only ``make power-split`` gives, in run 041 on the same database, and the
README now names run 042 for the column and run 041 for that figure. Other
corrections:

* The integration notes said that release 2.0's gate coverage and Vt mix
  had not been measured, beside the table that gives them (97.4% and 6.9%
  SLVT, runs 041 and 042).
* The README gave the abstract's status outputs as up to 0.5 ps late,
  which is release 1.5's figure; release 2.0's check-abstract gives up to
  0.55 ps (sts_error, run 042).
* The release notes cited runs 040 and 041 for the enable-check, lanes-run,
  long-run and gate-share results, which the release run gave too.

Wording
-------

The run records, the notes and the documents no longer say "we" or "our"
for what was done: the thing done is the subject, or the passive is used,
and no figure changed (every changed file's numbers were compared before
and after). frozen/tb/README.rst was reworded too, since no checksum or
frozen check reads it. Run records 027, 033 and 041 had quoted a tool by
name or a tool's message, and those lines moved to tools/logs.

Left as they were: the comments of rtl/ and frozen/rtl (this job changes
no RTL), of frozen/tb/cde_tb.sv and eco/bank_enables.patch (the patch
applies to that file's text, and release 1.4's bench is built from it), of
tb/cde_tb.sv beyond the lines the new run touched, and of
scripts/group_activity_pipeline.sv, model/gen_cases.py, flow/config.mk
(a change there rebuilds the layout) and signoff/cde_design.toml. These
are code comments and configuration that explain the design, not records.
``ours`` in scripts/views/check_abstract.py is a variable name.

The extra_bench row
-------------------

The 'tool:' row of signoff/pending was tried again with a copy of
signoff/cde_l64.toml plus an [[extra_bench]] that builds the bench at 32
lanes (build/xb26). ``--only mutants`` stopped in the build of that bench
after 44 s with the same PINNOTFOUND on LANES as in run 040, so the row
stays.

Not run
-------

* No run aims a clearing edge at a history bank write, which comes once a
  block, and the history_clear run is in no make target at 16 lanes.
* On release 1.3's RTL the negative relies on the first try hitting; after
  a miss a lag bank write on the clearing edge would be the first failure.
* Release 1.4's ``make enable-check`` was not run again; its testbench is
  unchanged.
