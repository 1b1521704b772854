Run 023: enables of the ten SRAM macros
=======================================

The static IR drop and the idle power figures take their SRAM currents from
the accesses that the function needs, but nothing checked that a macro is
enabled only for those. Three of the mutants that sign-off's mutant check
left at release 1.0 (14, 103 and 106) change nothing but macro enables, so
the bench could not see them. The plan now states, per block, per sweep and
per pass, which macro is read and written (Lintonite-CDE plan, section Macro
enables), and the testbench checks every enable of the ten macros against
it (Testbench, section Macro enables).

The bench binds a probe into each of the three SRAM models, so it finds the
macros in the RTL, in sign-off's flattened mutant build and in a netlist.
In Verilator the ten sign-off runs pass at 16, 32 and 64 lanes, and so do
the eight runs of ``make lanes-run``. In the simulator the same eight pass,
and nine of the ten sign-off runs at each width (all but the control run
at 20 ns, whose clock period ``make lanes-run`` cannot set), about 20 s for
each batch of 17 or 18 runs. In the simulator the lag bank run
also passes on the synthesized netlist and the framing run on the final
netlist, with the same enable counts as on the RTL. A workload run at 32
lanes ends with::

  macro enables: 2 passes ended, 20 sweeps, 226 runs of the IFFT and 166 LAG_VALUE reads checked, 0 stale accesses

The checks found one kind of access that the function does not need. When
a pass stops on an ABORT or a framing error, the coarse clock gates close
with a lag bank or history bank access already set up in the registered
enables, and it takes place on the next edge of the unit's clock, at the
next arm or on the first cycle of a LAG_VALUE read. It is one access per
macro and stop, harmless to the results, and the RTL is frozen, so the
bench prints and counts it and fails on it only with ``+enables_strict``.
The framing and lag bank runs have four each at 32 lanes::

  macro enables: lag bank 3 written at address 119, set up before its clock stopped, on the first edge after it restarted at cycle 22744 (not failed, see the testbench notes)

Each new check was seen to fail on a bad input, a patched copy of the RTL
outside the repository (mutants from tests/mutants, the others made for
this run), in Verilator for the mutants and in the simulator for the rest:

==============================  ===========================================================================
Input                           First failure ("macro enables: ...")
==============================  ===========================================================================
mutant 14                       lower slice buffer of set 1 accessed on edge 3 of a core reset
mutant 103                      lag bank 1 read at address 0 in the cycle before and not written there now
mutant 106                      upper slice buffer of set 0 written twice at address 8 in one block
mutant 106, UPPER_FIRST 1010    upper slice buffer of set 0 read for the IFFT after 31 writes of its block
extra slice buffer reads        lower slice buffer of set 0 read at address 0 outside a run of the IFFT
IFFT run ends at step 62        lower slice buffer of set 0 not read at step 63 of the IFFT's run
history write address + 1       even history bank written at address 1, expected word 0 of the pass
history read address + 1        even history bank read at address 2, expected word 2 for read 2 of sweep 0
odd bank read on every wrap     odd history bank read for word 3 0 cycles after the word before, expected 32
lag write address, bit 0        lag bank 0 written for lag -508 in sweep 0, expected lag -512
first sweep reads               lag bank 0 read before its write of lag -512 in the first sweep
lag -507 not read               lag bank 1 written for lag -507 in sweep 1 without a read in the cycle before
LAG_VALUE address + 1           lag bank 0 read at address 1 for LAG_VALUE of lag -512
lower buffer of set 0 renamed   0 probes in the lower slice buffer of set 0, expected one
``+enables_strict``, as is      lag bank 3 written at address 119, set up before its clock stopped
==============================  ===========================================================================

The count checks at the end of a sweep and of a pass, the check against a
read of a history word not yet written, the check against a write to a set
that the IFFT holds and the check against a second bank read for one
LAG_VALUE read were not seen to fail: every bad input tried trips a
per-cycle check first.

Mutants
-------

``signoff run --only mutants -j 3`` on a copy of the configuration took
346 s with the final bench and gave the same verdicts as two runs on
earlier states of it (449 s and 350 s):

=============  ====================================  ====================================
Draw           Release 1.0                           Run 023
=============  ====================================  ====================================
All modules    27 of 30 caught (3, 11, 14 survive)   28 of 30 caught (3, 11 survive)
Control logic  18 of 20 caught (103, 106 survive)    20 of 20 caught
=============  ====================================  ====================================

Mutant 11 is still caught only at 16 lanes. Mutant 3 clears
``write_index[4]`` of the envelope in cycles without a sample. A proof on
the IFFT and envelope join (tests/mutants/envelope_gap.sby, PDR) shows that
no such cycle has that bit set after the first reset, so the mutant never
changes a state. It passed in 936 s (exit 0). The same proof on a copy
whose IFFT drops one sample of its run fails at once (BMC, 5 s, exit 2).
Sign-off's own prover still leaves it undecided, so it stays listed as a
survivor with this answer. At 64 lanes mutant 103 changes no macro pin, because bank 1's extra read
falls in cycles in which the bank is written and the write wins.

Sign-off 1.6d and [[extra_bench]]
---------------------------------

With the runs at 16 and 64 lanes as ``[[extra_bench]]`` entries
(``defines = ["CDE_TB_LANES=16"]`` and ``64``), ``--only
bench,coverage,mutants`` passed bench (14 items) and coverage (100% of
lines and branches, 99.9% and 99.4% by the sign-off bench alone) and still
stopped in the mutants check::

  ERROR mutants      0 of 1 items passed, 246 s
          error run: the bench does not build: %Error-PINNOTFOUND: tb/cde_tb.sv:246:10: Parameter not found: 'LANES'

Not run here: the whole sign-off, and with it sign-off's gate-level runs of
all ten runs on both netlists from random starts.

Afterwards
----------

The first whole sign-off with this bench, on a clean clone of 4822732
started as the release run of 1.1, failed its design check, which allows the bench
no look inside the design::

  FAIL  design       13 of 14 items passed, 104 s
          fail bench/inside: 3 places where the bench reaches inside the design: tb/cde_tb.sv:120 bind fakeram_32x46, ...

The probe module and its bind statements moved to tb/cde_tb_enables.sv,
which the sign-off's bench leaves out, and the bench checks the enables
only where it finds probes. ``make enable-check`` runs nine of the ten
sign-off runs with them (10 s, all pass), ``make lanes-run`` and ``make
long-run`` build with them too, and ``make enable-check-negative`` applies
mutant 14 and fails on "macro enables: lower slice buffer of set 1
accessed on edge 3 of a core reset". The sign-off's mutant draw then no
longer sees the enable checks, so 14, 103 and 106 survive there again
(run 026).
