Run 020: the testbench at 16 and 64 lanes, and the surviving mutants
====================================================================

Review findings S1 and S2 failed at 16 and 64 lanes, and the bench had run
only on the top as built. The testbench now takes ``CDE_TB_LANES``, which
sets LANES in its instance of the top, and eight short runs use it: workload,
formats, control and framing at 16 and at 64 lanes (tb/runs.txt). All
eight pass, and so do the ten runs of the sign-off list at both widths
(the project's own Verilator builds). The workload run gives sweep_cycles 2048 at
16 lanes and 512 at 64, so sweep_cycles x lanes is 32,768 at every width.

As ``[[extra_bench]]`` entries the runs reached the sign-off's coverage
check (779 of 779 lines and 350 of 350 branches with them, 99.9% and 99.4%
by the sign-off bench alone), but its mutants check stopped::

  ERROR mutants      0 of 1 items passed, 173 s
          error run: the bench does not build: %Error-PINNOTFOUND: tb/cde_tb.sv:119:10: Parameter not found: 'LANES'

The check builds its mutants as one flat module ``cde`` at the top's
default of 32 lanes, with no parameter left to set, and a positional
parameter or a ``defparam`` failed the same way. The entries were taken out
of the configuration, a row with a 'tool:' reason stands in
signoff/pending, and ``make lanes-run`` runs the eight runs in the
simulator instead (15 seconds). CI and ``make signoff`` run it. Its negative
test plants the fault of S3, which only 64 lanes show.

Mutants
-------

With the configuration's ten runs, ``signoff run --only mutants`` (9
minutes) caught 27 of 30 over all modules (90%, as before) and 18 of 20 in
control logic (90%, was 16 of 20). Two framing tests were added: an ABORT
that acts on the edge that takes a bad beat, and early starts over the nine
cycles up to the first sweep with a re-arm after each. They catch mutants
98 (``pass_live`` stuck at 1) and 108 (``start_pipe`` kept through the
clear). Mutant 11 (``previous[0]`` of the peak unit) is caught at 16 lanes
by all four runs there, and survives in the sign-off, which runs 32 lanes
only.

==========  =============================================  ==========================
mutant      change                                         answer
==========  =============================================  ==========================
3           envelope ``write_index[4]`` cleared            open, equivalence undecided
11          peak ``previous[0]`` set                       caught at 16 lanes
14          slice buffer ``ce_in`` stuck at 1              open, equivalence undecided
98          ``pass_live`` stuck at 1                       caught by ``framing``
103         lag bank 1 read compare inverted               open, equivalence undecided
106         capture ``upper_hit`` inverted at the clear    open, equivalence undecided
108         ``start_pipe`` kept through the clear          caught by ``framing``
==========  =============================================  ==========================

For the four open ones ``make mutant-equivalence`` applied the mutant's
patch (tests/mutants) to a copy of the RTL and ran the equivalence checker
from reset against the untouched RTL, with the SRAMs built from their
models. Every run ended undecided (exit 2) after 780 to 920 s, on the whole
top or on joins of the units concerned. The checker also left undecided
mutant 27, which the sign-off's own prover had found equivalent, and found
mutant 11 not equivalent on the peak unit alone (exit 1, the target's
negative test). The four are expected to change no output, for the reasons in
the testbench notes, but that is reasoning and they stay listed as open.

The fault of S1 (a sweep that waits for its word's bank write) was caught
by nothing at first: with the two-word window it only delays each sweep by
one cycle. The plan now gives the first sweep's start to the cycle (4,375
cycles after the first start with no gaps), and every run with a known arm
cycle checks it; the workload and peaks runs fail on the fault with
``SWEEP_FIRST less the first start: expected 4375, got 4376``.

Not checked: mutants of the sign-off's draw at 16 and 64 lanes (by hand
only, Testbench, section Surviving mutants), and the equivalence runs
at 16 and 64 lanes.
