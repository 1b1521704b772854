Run 018: long run of 2048 sweeps, and the reset check
=====================================================

The testbench's ``+test=sweeps2048`` was run as the new check ``long-run``
on the RTL of commit 69bedf1 with the changed assertion lines of the reset
check below, at 32 lanes. The testbench was the one in the working tree,
which wraps the dut in a lane-count define that this run did not set. The
pass has SWEEPS at 2047 and takes the model's case ``sweeps2048``, whose
A(l) nears 2^30, so the 32-bit accumulators run close to the bound in the
plan (Lintonite-CDE plan, section Correlation, accumulation and peak).

Run
---

``make long-run CHECKS_DIR=build/rst/checks`` builds the RTL, the SRAM
models and the testbench four-state in the simulator on one thread, with
the kit's own sequential cell models, and prints::

  2048 sweeps: PASS_CYCLES 2101576, SWEEP_FIRST 4417, SWEEP_LAST 2100545, SWEEP_GAP_MAX 1024, first start 42 cycles after the arm
  PASS long_run +test=sweeps2048 +seed=1 +period_ns=0.941 ended in BENCH PASS after 19 s

The run prints no FIGURE line. The timing registers agree with the pass
time of the plan. PASS_CYCLES less the 42 cycles to the first start is
2,101,534, against 128 x (34 + 8 x 2048) = 2,101,504 at least.
SWEEP_LAST - SWEEP_FIRST is 2047 x 1024, and the last sweep ends 1031
cycles before the end of the pass. PEAK_VALUE read 975,440,511
(0x3a240a7f), which is 91% of 2^30, as the negative test shows below.

The same run took much longer with the zero-delay cell copy that the
reset check and scan shift use, so the long run takes the kit's models
as they lie. The machine was shared with layout and simulation jobs of
other work (load average 10 to 13 on 15 cores), so the times are rough.

=======================================  ==========  ==============
Simulator and cell models                Wall time   Result
=======================================  ==========  ==============
simulator, zero-delay cell copy          56 s, 77 s  BENCH PASS
simulator, kit's sequential models       19 s, 22 s  BENCH PASS
Verilator as in the sign-off, build      80.5 s
Verilator as in the sign-off, run        26.0 s      BENCH PASS
=======================================  ==========  ==============

The Verilator run armed at another random beat, so its first start came
128 cycles after the arm and PASS_CYCLES read 2,101,662.

Negative test
-------------

``make long-run-negative`` copies the case folder to
``build/rst/checks/negative/cases``, sets line 1026 (PEAK_VALUE) of each
expect file to 0 and runs the check with ``+cases`` on the copy. It failed
as it must, on the PEAK_VALUE comparison, after 23 s::

  FAIL long_run +test=sweeps2048 +seed=1 +period_ns=0.941 exit 1 after 23 s, last line 'BENCH FAIL (1 failures)', first error: ERROR: /work/main/tb/cde_tb.sv:154: 2048 sweeps: PEAK_VALUE: expected 0x00000000 (0), got 0x3a240a7f (975440511) (build/rst/checks/negative/long_run/sim.log)
  the check failed on the bad input, as it must

By hand the check also failed on a time-out (LONG_RUN_TIMEOUT=3, exit
124) and on a missing simulator (exit 127).

Reset check
-----------

The capture unit's two buffer assertions got ``disable iff (clear)``, as
its other assertions have, and the LANES assertion of the sweep controller
got ``disable iff (rst)``. The reset check now fails on any assertion error,
before or after the release. On the RTL and on the synthesized netlist
(``build/flow/synth/cde.v``) every line passed::

  PASS status_read 0x00000000 after 6 cfg_clk cycles, known and clear wanted
  PASS assertions 0 errors before or after the release
  PASS reset_rtl every control output known after both resets

No assertion error fired before the release in any run of the unchanged
RTL either, with the zero-delay copy or with the kit's models as shipped
(with and without specify blocks), so the earlier note that the
capture's buffer assertions failed with the shipped models could not be repeated.
A probe copy of the RTL with every ``disable iff`` removed gave four
errors, all at the first clk edge (0.4705 ns)::

  cde_regs.sv:224: access strobe during a lag bank read
  cde_capture.sv:199: capture: read of a set that was not handed over      (set 0 and set 1)
  cde_upper_queue.sv:90: upper queue released an entry that it does not hold

Each reads registers that have only synchronous resets and are still
unknown before that edge. The unit's reset, which the synchronizer asserts
from time 0, disables them, so the cure is the disable in each assertion.
The new negative test ``reset-check-assertion-negative`` removes the
disable of the handover assertion and failed with 2 errors before the
release. The first negative test failed as before (sts_done and cfg_rdata
unknown).

With the changed assertions the sign-off bench passed
(``signoff run signoff/cde.toml --only design,bench``): design 14 of 14,
bench 14 of 14 in 92 s, bench_sweep_cycles 1024.

Not checked
-----------

* The long run was made at 32 lanes only, with one seed, and the bench reads
  some of the lags rather than all 1,024.
* The bench prints no FIGURE line for this run, so the run has no figure for
  the sign-off record.
* ``make checks-negative`` was not run in whole. The two reset negative
  tests and the long run's were run on their own.
* The netlist has no assertions, so its reset run judges the outputs only.
