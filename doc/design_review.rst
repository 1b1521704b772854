Lintonite-CDE design review
===========================

The plan was reviewed against the requirements before the RTL was written,
and reviewed again later on its resets, arming and first sweeps. Each row
below is one finding: the case that fails, how serious it is, what the plan
now does about it, and the bench run or flow run that would fail if the fix
were undone. Bench runs are named by their ``+test`` plusarg (Testbench,
section Runs), and the make targets are the project's own checks.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 32 lanes a sweep started only once word m+16 had reached its bank.
       Word m+24 then finished after its bank's last idle cycle of the
       sweep, the next sweep began at cycle 1025, and sweep_cycles was 1025
       (2049 at 16 lanes), over the throughput target.
     - serious
     - A sweep starts when word m+16 is finished in the history word
       register, because the sweep first reads it at lag 481.
     - ``workload``: SWEEP_GAP_MAX and FIGURE sweep_cycles must equal
       32768/LANES. With the two-word window the late start of fault
       s1_late_sweep_start only delays every sweep by one cycle, and the
       sweeps still follow each other with no gap. Every pass without gaps
       whose arm cycle is known checks the first sweep's start to the cycle
       (SWEEP_FIRST less the first start), and ``workload`` fails on the
       fault.
   * - S2
     - With both history banks read every cycle, 64 lanes left no write
       slot and lost three words in four, and 16 lanes had too few slots.
     - serious
     - A 512-bit two-word window, so each bank is read once every 32 lags.
     - ``formats`` and ``control``: all 1024 lags read through LAG_VALUE and
       compared with the model, at the LANES value of the top and at 16 and
       64 lanes in ``make lanes-run``. Fault s2_history_read_every_cycle.
   * - S3
     - The lag bank was read at cycle 6 and written at cycle 8. At 64 lanes
       the write met a read of the same bank in almost every cycle, and any
       odd distance above one collided after a gap between sweeps.
     - serious
     - The write follows the read by exactly one cycle, with the add between
       the bank's output and input.
     - The lag accumulator's assertion that no bank has two accesses in one
       cycle, live in every run; ``gaps`` puts one- to three-cycle gaps
       between sweeps; ``make lanes-run`` at 16 and 64 lanes. Fault
       s3_lag_write_two_after_read passes at 32 lanes, where a write two
       cycles after its read always meets a read of another bank, and fails
       the assertion in the 64-lane workload run of ``make lanes-run``.
   * - S4
     - A three-entry upper queue at 32 lanes lost the envelope of block m+24,
       which arrives 36 to 70 cycles before the sweep of block m ends, and
       corrupted about the last 60 lags of every sweep.
     - serious
     - LANES/16 + 2 entries (four at 32 lanes).
     - ``workload``: lags 448 to 511 of a four-sweep pass of a
       non-repeating case against the model. Fault
       s4_three_entry_upper_queue.
   * - S5
     - Coarse clock gates enabled only by work in an armed pass gave the
       gated flops no edge during a core reset, and in shift their enables
       came from flops that were shifting.
     - serious
     - Each gate's enable includes its unit's reset, and its test enable is
       scan_en.
     - ``reset_sweep`` from a random start state, the four-state reset check
       (``make reset-check``) and the shift simulation through every chain
       (``make scan-shift``). Fault s5_gate_enable_without_reset fails the
       reset check of the netlist and ``resets``, but not ``reset_sweep``.
       Fault s5_gate_test_enable_off fails the shift simulation on the
       placed netlist.
   * - S6
     - The gated beat counter froze while disarmed and flagged the first
       real start after 127 of 128 arms as a framing error. An early start
       wrote a set that the IFFT was still reading, and a lost block shifted
       later words with no error.
     - serious
     - The capture is unlocked at reset and at every arm until the next
       in_start. Early and missing starts end the pass with sts_error, and
       the capture never writes an unreleased set.
     - ``framing``: an arm on a beat that carries in_start, early starts on
       beat 127 and on beat 1, a missing start; every run arms at a random
       beat. Fault s6_capture_locked_across_arm.
   * - S7
     - With the update at its full 14 cycles, the controller latched the
       result in the cycle in which lag 511 was written, before the peak
       unit took it, so a peak at +511, or the upper neighbour of one at
       +510, was lost.
     - serious
     - The last lag carries a flag through the pipeline and the peak unit,
       and the latch follows the flag.
     - ``peaks``: cases with the peak at -512, +510 and +511; the lag
       accumulator's assertion of the 14-cycle bound. Fault
       s7_latch_on_last_write.
   * - S8
     - Four lag banks stacked need 168 um, more than the 155 um above the
       south strip, a 12 um east column left 1.6 um for logic, and the
       history column was narrower than its macro.
     - serious
     - Lag banks abutted along the full east edge, the south strip ends at
       x 125, the history column is 37 um wide.
     - ``make check-floorplan`` in CI, and the placed picture of run 002.
       Fault s8_lag_banks_over_south_strip, which the check fails on
       utilization.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 26

   * - #
     - Failing case
     - Fix
     - Covered by
   * - M1
     - The history banks bring 1,042 pins to one edge, not 1,040.
     - Corrected in the floorplan.
     - Floorplan check (pin edges of the macros).
   * - M2
     - Hold buffers were placed on the history read side, which has no hold
       risk, instead of the write side (50 ps of hold at FF).
     - Room for hold buffers on the write side.
     - Hold slack at FF in the sign-off run.
   * - M3
     - The cell count left taps and endcaps unsaid.
     - Placed cells are counted without taps, endcaps, fill or decap.
     - Synthesis and placement records in runs/.
   * - M4
     - Every M2-to-M9 via stack takes tracks on M3 to M7 next to the history
       pin edges.
     - The M9 straps keep 3 um clear of those edges.
     - Floorplan check (strap keep-out).
   * - M5
     - The pass time 128 x (34 + 8N) held only at 32 lanes.
     - 128 x (34 + 256N/LANES) in general.
     - Every pass in the bench checks PASS_CYCLES against the plan's pass
       time.
   * - M6
     - Envelopes left in the queue at the end of a pass were not cleared.
     - Cleared at arm, with every other unit's control state.
     - ``framing`` (see R1).
   * - M7
     - A master holding cfg_req across cfg_rst_n had its write done twice.
     - A request is accepted only once cfg_req has been seen low since the
       last accepted request.
     - ``resets``: an acknowledged ARM with ABORT held across a port
       reset.
   * - M8
     - Synchronizing the cfg_req pin let clk take the previous transfer's
       address.
     - The cfg_clk request flop, loaded with the address and data, crosses
       instead (a qualified crossing).
     - The crossings check of the sign-off run; every run drifts cfg_clk
       against clk, and the register master changes the address at random
       while cfg_req is low.
   * - M9
     - Truncating before rounding gave 0 for e - mean = 1 with shift 1.
     - The quantizer rounds within the shift, and a shift of zero passes the
       difference.
     - Model self-tests; saturating and SHIFT 0 and 31 cases.
   * - M10
     - Configuration written during a pass landed mid-pass, and a sweep
       count lowered below the current sweep never ended.
     - Configuration is copied to shadow registers at arm.
     - ``control``: configuration written during a pass.
   * - M11
     - cfg_rdata came from clk registers under a cfg_clk budget.
     - cfg_rdata is registered in cfg_clk on the synchronized answer.
     - Crossing and timing checks of the sign-off run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An early start ends a pass during its last sweep. The coarse gates
       close and freeze the lag position and the last-sweep state. After a
       re-arm only the capture, queue and counts were cleared, so the
       correlator went on from the frozen lag, the last-lag flag left the
       peak unit about 420 cycles later, and the pass ended with an old
       peak.
     - serious
     - At every arm the clock gates open and every unit from the capture to
       the peak search returns to idle (valid bits, counters, lag position,
       last-lag flag) before the capture can lock.
     - ``framing``: an early start late in the last sweep, then a re-arm
       with other data, which must take the full pass time and give the new
       result; also a re-arm right after a normal end. Fault
       r1_pipeline_kept_at_arm.
   * - R2
     - A register access raised in the first cfg_clk cycle after cfg_rst_n
       rose was never accepted, because the released logic had never seen
       cfg_req low, and the master waited for cfg_ack forever.
     - serious
     - The record of cfg_req being low is kept out of the reset and updated
       on every cfg_clk edge, and cleared only when a request is accepted.
     - ``resets`` and ``reset_sweep``: a request raised in the first
       cfg_clk cycle after a port reset must be served. Fault
       r2_request_record_reset.
   * - R3
     - A core reset pulsed while the master still held cfg_req after
       cfg_ack cleared the core's answer, so cfg_ack fell, the core saw the
       request again and repeated an ARM write after the reset.
     - serious
     - The request flop is cleared on the synchronized answer, cfg_ack is
       held in the cfg_clk domain until cfg_req falls, and the next request
       is sent only once the answer has returned low.
     - ``resets``: an acknowledged ARM held 12 cfg_clk cycles across a
       minimum core reset must leave the estimator idle. Fault
       r3_ack_follows_answer.
   * - R4
     - Block 0 entered the upper queue, so the first sweep correlated
       against history words -16 to -1, left from the previous pass or
       unknown after power-up.
     - serious
     - The first upper envelope queued after an arm is that of block 16,
       at every LANES value, and earlier ones are discarded.
     - ``control``: a one-sweep pass right after a pass of another case,
       with all 1024 lags compared. Fault r4_first_sweep_block_zero.

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A core reset that starts after the core has performed an access, but
       before cfg_ack rises, cleared the access's effect while the port went
       on to acknowledge it, so a write was lost and a read returned a value
       from before the reset.
     - serious
     - rst_n reaches the port through a synchronizer on cfg_clk, and the
       port takes no answer while it is active. The request stays up, and
       the core performs it again after the reset.
     - ``resets`` and ``reset_sweep``, which failed on the design before the
       fix. Fault v1_answer_taken_in_core_reset fails ``reset_sweep`` only.
   * - V2
     - From a random start state, the RTL assertions fired in the first
       cycles, before the registered copies of the core reset had taken
       their value.
     - minor
     - Each gated unit has its own reset synchronizer, which asserts with
       the pin.
     - ``reset_sweep`` from a random start state, and the sign-off's
       gate-level runs from random starts.

Found in closure
----------------

These came from reading the first signed-off layout and its records, not
from a review of the plan. None changes the architecture.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - S1 and S2 fail at 16 and 64 lanes, yet the bench ran only on the top
       as built (32 lanes).
     - minor
     - The bench takes the lane count as a define, so the same top is
       built at 16 and 64 lanes.
     - ``make lanes-run``: workload, formats, control and framing at 16 and
       64 lanes (run 020).
   * - C2
     - The 2048-sweep pass, the largest sweep count and the 32-bit
       accumulators near their range, was run by hand only.
     - minor
     - A check of its own, run by ``make signoff``.
     - ``make long-run`` and its negative test (run 018).
   * - C3
     - Two assertions of the capture unit and the LANES assertion had no
       reset disable, and the reset check let assertion errors during reset
       pass as notes.
     - minor
     - Every assertion is disabled by its unit's reset, and any assertion
       error fails the reset check.
     - ``make reset-check`` and ``reset-check-assertion-negative`` (run 018).
   * - C4
     - 3,280 hold buffers, 1,445 of them on scan links between flops of
       different clock leaves and 344 on register port crossings that only
       the shift constraints timed for hold.
     - minor
     - Chains reordered by clock leaf after the tree; no hold check on D
       paths between the clocks in shift, and the register port budgeted
       against cfg_clk in shift. 1,737 buffers remain.
     - ``make hold-classes`` (runs 014 to 016); the sign-off's slack check
       at FF.
   * - C5
     - The clock tree's 223 ps of insertion delay is a quarter of the
       period, and the top must match the abutting FFT to it.
     - minor
     - None kept. A root buffer at the clock pin made the tree longer.
       The depth is explained in run 017 and the figures to match are in
       the integration notes.
     - The sign-off's clock check and ``make clock-report``.
   * - C6
     - The sign-off read 1.81% of drop with each rail fed over the whole of
       its M9 pins, the flow's own analysis 9.8%, and neither said how the
       top level would feed the block.
     - minor
     - The gap is the flow's default activity (102 mW, 8.5 mW in one IFFT
       patch). The top's supply connection is written down (straps 12.5 um
       apart landing on every M9 strap, the block taking 2.5% of the 3%),
       and the sign-off is fed at those 196 points a rail.
     - ``make ir-drop`` and the sign-off's drop check with
       ``power.sources`` (run 019).
   * - C7
     - Three mutants of the first sign-off survived (envelope write index,
       peak previous value, slice buffer enable), and four of the control
       draw.
     - minor
     - Two framing tests added (an ABORT on the edge that takes a bad beat,
       and stops over the cycles before the first sweep); they catch the
       control mutants 98 and 108. The peak mutant shows at 16 lanes only.
       The plan now states when each macro is enabled, and the testbench's
       enable checks (``make enable-check``, outside the sign-off's bench,
       which may not look inside the design) catch the slice buffer enable
       (14) and the control mutants 103 and 106, which the sign-off's draw
       still lists. A proof by induction shows that the envelope
       mutant (3) never changes a state, but the sign-off still lists it,
       since its own prover leaves it undecided.
     - ``framing``, ``make lanes-run``, ``make enable-check`` and
       tests/mutants/envelope_gap.sby (runs 020 and 023).
   * - C8
     - After a pass stops on ABORT or a framing error, the coarse clock
       gates close with a lag bank or history bank access already set up,
       and it takes place on the unit's next clock edge. It is one access
       per macro and stop that the function does not need.
     - minor
     - Fixed in release 1.4. Each bank enable register takes its request
       ANDed with access_next, high only if the unit's gate will pass the
       next edge and that edge does not clear the unit (next states of
       pass_busy, pass_clear and lag_rd_window). A request in the last
       cycle of a pass, or in the cycle of ARM with ABORT, is dropped. No
       register is added. The pass results and the model do not change,
       though after an aborted pass LAG_VALUE can differ from release 1.3
       for the lag that was being updated, as the interface allows. The
       change is eco/bank_enables.patch, and the layout takes it as an ECO
       on release 1.3's routed database.
     - The enable checks now fail a run on an access left set up by a stop
       or falling on a clearing edge (``make enable-check`` and ``make
       lanes-run``). The frozen RTL fails them (runs 032 and 035) and
       release 1.4's passes (run 035).

Review of release 1.2's plan
----------------------------

The changed sections of the plan (Clock plan, Power grid, Scan, Planned
size) were reviewed against the requirements alone, with the same brief.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With every SRAM clock pin on its unit's gated net, a LAG_VALUE read
       while the estimator is disarmed would find the lag accumulator's
       gate closed and read no bank.
     - minor
     - None needed in the RTL: the gate's enable includes the window of a
       LAG_VALUE read (``lag_rd_window``), as it did in releases 1.0 and
       1.1, where the lag banks also hung on that gate's tree. The plan
       did not say so and now does.
     - The testbench reads LAG_VALUE after each pass, disarmed, against
       the model (1,093 reads in the enable checks, run 023).
   * - D2
     - The plan held the block to the whole 3% of static drop, which the
       requirements share between the levels.
     - minor
     - The plan now states the block's 2.5% share and the top's 0.5%,
       which the integration notes and ``make ir-drop`` already used.
     - ``make ir-drop`` (runs 019, 029).
   * - D3
     - The leads were stated at SS only, while hold binds at FF, and the
       spectrum lead seemed to cancel itself against the mean.
     - minor
     - The mean counts all 7,701 registers on clk, which the 353 move by
       under 1 ps. The plan now gives the leads that the layout reached at
       FF.
     - ``make hold-classes`` and the sign-off's port skew (run 028).
   * - D4
     - The Power grid section still said that M8 runs over the SRAMs.
     - minor
     - Reworded for release 1.2.
     - Run 027.
   * - D5
     - The core height is said to be the next row boundary above the lag
       banks, though a lower boundary would hold them, and Planned size
       mixed the figures of several releases.
     - minor
     - Planned size now names release 1.2's count. The outline is frozen
       with the RTL, so its derivation was left as written.
     - None.
   * - D6
     - 353 registers are planned ahead, against 354 spectrum inputs.
     - minor
     - The figure is what the clock plan's hook finds behind the in_*
       ports through buffers. Which input has no register of its own there
       was not traced.
     - None.
   * - D7
     - In tree order a step between branches can still go from an earlier
       leaf to a later one, and the first flop, kept first, links to the
       chain's latest leaf.
     - minor
     - None beyond keeping the first flop first. 68 scan-link hold buffers
       remain (of 235 in release 1.1).
     - ``make hold-classes`` (run 028).

Review of release 1.3's plan
----------------------------

The changed section of the plan (Clock plan) was reviewed against the
requirements, the release notes and run 030, with the same brief.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spectrum lead is said to save hold buffers, but the trial
       without it (g4) had 79 fewer.
     - serious
     - The plan now gives the registers' measured arrival (3.6 to 14.7 ps
       ahead of the mean at FF) and keeps the lead for the power of the
       tree built with it (0.30 mW less than g4's), stating that one pair
       of builds cannot separate the lead from the builder's spread. The
       design is unchanged.
     - Run 030, ``make hold-classes`` (run 031).
   * - E2
     - The 131 more spectrum hold buffers were put down to the LVT leaves,
       while the leaves added only 40 (q1 to g3).
     - minor
     - The release notes and run 031 now put most of the rise on the
       smaller SLVT tree itself.
     - Run 030.
   * - E3
     - The history lead is stated as 50 ps, and the other SRAMs as getting
       none, though the built tree clocks them ahead too.
     - minor
     - The plan now gives the leads as built at SS and FF for every SRAM.
     - Run 031.
   * - E4
     - The power split in the plan left out the tree's input pins and said
       1.1 mW where the figures give 1.0 mW.
     - minor
     - Corrected.
     - ``make power-split`` (run 031).
   * - E5
     - The leaves were said to carry three quarters of the cells' internal
       energy, where the trials give about 60%.
     - minor
     - Corrected in the plan and run 030.
     - Run 030.
   * - E6
     - Some figures differed between the documents (4.614 against 4.616
       mW, and the two tables of run 030).
     - minor
     - The release figures now come from ``make power-split``, and run 030
       says which parasitics each of its tables uses.
     - Run 031.
   * - E7
     - The release notes said the scan order was kept, while the chains
       follow the new tree's leaves.
     - minor
     - They now say that the rule is kept and the order follows the tree.
     - None.

Review of release 1.4's change
------------------------------

The changed sections of the plan (Macro enables, RTL freeze), the
interface's paragraphs on the lag banks after a stop, the C8 row, the
release notes, the integration notes and runs 032 to 034 were reviewed
against the requirements and the RTL of the first form of the fix (commit
61f9df0), with the same brief. That review ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test
   * - F1
     - ARM with ABORT during a pass keeps the gates open, so a bank access
       set up in that cycle still took place on the clearing edge of the
       new pass, and the enable checks paused there.
     - serious
     - access_next also excludes the next state of pass_clear (one
       inverter more in the ECO). The enable checks now fail on any bank
       access on a clearing edge, and the control run writes ARM with
       ABORT in mid-sweep.
     - ``make enable-check``, ``make enable-check-clear-negative`` (run
       035).
   * - F1, history bank
     - No run had put the ARM with ABORT on a cycle in which the running
       pass sets up a history bank read. A window read comes once every
       LAGS / lanes cycles, so the control run's arm, aimed at a sweep
       only, met lag bank writes alone, and the history side of F1 was
       listed as unchecked from release 1.4 to release 2.0.
     - minor
     - The run ``+test=history_clear +seed=16`` aims the ARM with ABORT,
       from the measured delay of the register port's crossing, at the
       cycle of a window read request seen by the history unit's probe, and
       fails if none of eight tries hits. Release 1.3's RTL reads the bank
       on the clearing edge. Releases 1.5 (32 lanes, 941 ps), 1.6 (800 ps)
       and 2.0 (64 lanes) drop the read, and the run passes.
     - ``make enable-check``, ``make enable-check-clear-read-negative``
       and ``make enable-check-aim-negative`` (run 043).
   * - F2
     - The requirements keep a frozen design's RTL and tests as they are
       and put an ECO's RTL or test change in eco/ as a patch that make
       applies to a copy. rtl/ and tb/ had been edited in place.
     - serious
     - rtl/ and tb/ are the frozen design again. eco/bank_enables.patch
       holds the change, and make applies it under build/eco_r14, whose
       design file the sign-off of release 1.4 reads. CI proves the placed
       netlist against the frozen RTL and release 1.4's synthesis against
       its own.
     - ``make ci`` (run 035).
   * - F3
     - The documents said the results do not change, while LAG_VALUE after
       an aborted pass can differ for the lag that was being updated.
     - minor
     - Said so in the C8 row, the release notes and run 033.
     - Run 033.
   * - F4 to F7
     - The interface's wording on a stop: "the core's clock runs on", an
       update "in flight" that did complete, no mention of a core reset
       during a pass, and "after a reset" for the core reset alone.
     - minor
     - Reworded in the interface and the plan.
     - None.
   * - F8, F9
     - Setup and hold figures given as unchanged where shift and func
       differ, and figures cited to runs that did not hold them.
     - minor
     - Corrected, and the figures added to the run records.
     - Run 035.
   * - F10
     - The inconclusive equivalence run on the ECO's final netlist was not
       in a run record.
     - minor
     - Recorded in run 033.
     - Run 033.
   * - F11
     - The README's picture had grown to 4 MB.
     - minor
     - Written again at the size of release 1.3's.
     - None.
   * - F12, F15, F16
     - Wording: "no bank after a stop" ignores LAG_VALUE reads, strings of
       clauses, and a synthesized cell count given for the layout.
     - minor
     - Reworded.
     - None.
   * - F13
     - The new paths' slack was compared across different parasitics, and
       run 034 left out what the sign-off's checks do not cover.
     - minor
     - Both runs now compare with the flow's own parasitics and list what
       was left out.
     - Runs 033, 035.
   * - F14
     - The ECO traced the banks' enables through inverters without checking
       polarity, and its header summarized its steps.
     - minor
     - It stops unless the register reaches ce_in through an odd number of
       inverters from QN, and the header is one line.
     - ``make eco-r14``.

Review of release 1.5's change
------------------------------

The new section Fine clock gates of the plan, the RTL change against
release 1.4's RTL (all 78 gates and their enables, at 16, 32 and 64 lanes),
run 036, the interface's note on release 1.5 and the first form of ``make
rtl-equivalence`` were reviewed with the same brief, after the RTL change
was committed. That review ran no simulation and no proof. It traced each
gate's enable through the synthesized netlist and found no register that
takes a value other than release 1.4's in func mode, and every gate open in
shift mode. Its findings were in how that was shown and in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test
   * - H1
     - ``make rtl-equivalence`` compared release 1.4's RTL, as a reference,
       with release 1.5's netlist, registers free. Its verdict was
       equivalent, but 4,385 compare points, the flops behind fine gates,
       were left undecided, so it said nothing about them.
     - serious
     - The job compares release 1.4's and release 1.5's synthesized
       netlists register by register (mode strict, gates read as enables),
       and each netlist is proved equal to its own RTL.
     - ``make rtl-equivalence`` (equivalent, strict) and ``make
       rtl-equivalence-negative``, which must find a narrowed start gate
       (run 037).
   * - H2
     - The assertion on start_pipe, the one register that now holds where
       it used to load, had never been seen to fail, and no fault touched
       a fine gate's enable.
     - minor
     - Fault r15_start_gate_narrowed (the start gate opens only on reset,
       pass_clear and word_done) in the sign-off configuration.
     - The workload run fails on "sweep start pipe held by its clock gate
       while it changes" (run 037).
   * - H3
     - The Clock plan still said that gating saves nothing at full load and
       named no fine gate, cell or placement, and flow/config.mk cited a
       run that was not yet written.
     - minor
     - Clock plan gives the fine gates' placement, cell and the two settings
       that release 1.5 changed, with run 037.
     - Reading.
   * - H4
     - The table of gates named too few sources for the upper queue's,
       history's and lag banks' enables, left the sweep read gate out of
       the wide enables, and gave its counts without the lane count.
     - minor
     - Table and text corrected, and the counts given at 32 lanes with
       those at 16 and 64.
     - Reading.
   * - H5
     - Run 036 marked start_pipe as not gated, though its own count and the
       RTL put it behind the start gate.
     - minor
     - Row corrected, with a note.
     - Reading.

Review of release 1.6's plan
----------------------------

The plan of the 1.25 GHz speed grade was reviewed against the requirements,
the grade's limits and the project at release 1.5, with the same brief.
Rows K1 to K4 are findings on that plan. Rows J1 to J4 came from reading
release 1.5 itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A register between a lag bank's read and its write-back puts the
       write two cycles after the read. The testbench fails it, and at 64
       lanes the write meets the next read of the same single-port bank
       (fault s3_lag_write_two_after_read).
     - serious
     - The write follows the read by one cycle, as in S3. A stage that a
       grade needs goes between the take from the window and the bank
       read. Release 1.6 adds no stage.
     - The lag bank access checks of ``make enable-check`` and of the
       64-lane ``make lanes-run``, and fault s3_lag_write_two_after_read.
   * - K2
     - Adding ``+period_ns=0.800`` to each run would rename every run, and
       the faults that name a run (``test=workload,seed=1`` and others)
       would no longer find it.
     - serious
     - The period comes from the design file alone, which the sign-off
       appends to every run, so the runs keep their names.
     - The sign-off's faults check (run 039).
   * - K3
     - At 800 ps the register port's 4 ns clock is exactly five clk
       periods, so every cfg_clk edge meets clk at one phase in every run.
     - serious
     - Two added runs at 0.7937 ns, where the phase steps by about 31.5 ps
       every cfg_clk cycle.
     - ``resets`` seed 31 and ``control`` seed 32 in the sign-off's bench.
   * - K4
     - A gate activity check against another release's group table misses
       groups that the release adds or changes.
     - minor
     - Each release is checked against its own group table.
     - ``make gate-share``. Release 1.6 checked against release 1.5's table
       stops on the window mismatch.
   * - J1
     - The README was 14,565 characters long.
     - minor
     - The README is under 7,000 characters, and the history of the
       releases is in the release notes (Lintonite-CDE releases).
     - Reading.
   * - J2
     - ``make rtl-equivalence-negative`` ended inconclusive.
     - minor
     - The job renames the registers of the packed arrays, so the checker
       pairs them by name.
     - ``make rtl-equivalence-negative`` (exit 1 on the narrowed start
       gate, run 039).
   * - J3
     - A fine gate whose enable is stuck at 1 failed no check.
     - minor
     - ``make gate-share`` compares every fine gate's open share with its
       groups' load share (Lintonite-CDE own checks, Gate share).
     - ``make gate-share-negative``, with the result gate's enable tied
       high.
   * - J4
     - Mutants 3, 23 and 29 had only a reasoned answer.
     - minor
     - Each gets its verdict from the equivalence checker.
     - Testbench, Surviving mutants (run 039).

Review of release 2.0's plan
----------------------------

The plan of the 64-lane derivative was reviewed against the requirements,
the derivative's limits and the project at release 1.6. Rows L1 to L3 are
findings on that plan. Rows P1 to P4 came from reading release 1.6 itself.
A row is marked fixed where its change is in the tree and a run shows it
at work.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The sign-off would build the derivative at 32 lanes. The design file
       sets no parameter, the top's default is 32, and a define that makes
       the bench's instance set LANES fails the bench's parameter rule. The
       workload run would print lanes 32 and sweep_cycles 1024, the RTL
       check would compare a 64-lane netlist with 32-lane RTL, and the
       mutants would be drawn at 32 lanes.
     - serious
     - Fixed. make writes a copy of rtl/ with the top's default LANES at 64
       (scripts/l64.mk, ``make l64-source``), and release_2.0/design.json
       names that copy, so every check that builds the sources builds 64
       lanes.
     - The sign-off's goals check (lanes 64, sweep_cycles 512, runs 040
       and 041) and fault l64_lanes_default_32 in signoff/cde_l64.toml,
       which sets the copy's default back to 32 and which the RTL check
       catches (the sign-off takes no goal as a fault's check).
   * - L2
     - At 64 lanes the lag_banks run skips its abort in the third sweep,
       because peak_tie repeats every 8 blocks and a sweep step is 4. No
       run then stops a pass in a sweep that reads and writes the lag
       banks.
     - serious
     - Fixed. Release 2.0's bench adds the run ``+test=lag_banks +seed=11
       +cases=tests/cases/repeat4``, on cases that the model writes with
       windows repeating every 4 blocks.
     - That run, in the sign-off's bench of release 2.0, which reaches the
       abort in the third sweep and checks every lag (run 040).
   * - L3
     - ``make ir-drop`` and ``make check-abstract`` took their limits file
       from release 1.5 or 1.6, with 12.4 mW of SRAM current instead of
       22.2 mW. The group activity monitors and the gate share check
       stopped at 64 lanes or knew only four queue entries.
     - serious
     - Fixed. The Makefile's LIMITS_FILE for RELEASE=2.0 is
       signoff/cde_l64.limits.toml, and the monitors and the gate share
       check take the queue entries and the lane-dependent groups from
       LANES, with the 64-lane tables of run 040.
     - ``make ir-drop``, ``make check-abstract``, ``make gate-share`` and
       the group activity runs of release 2.0 (run 040).
   * - P1
     - ``make checks-negative`` was not run as a whole for release 1.6,
       and ``check-abstract-negative`` not since its limits fix.
     - minor
     - Fixed. The release run of release 2.0 runs ``make checks-negative``
       whole, and each of its 19 negatives fails on its bad input.
     - ``make checks-negative`` (run 042).
   * - P2
     - ``make gate-share`` read the enable net of 59 holding gates, so an
       enable tied high at the gate's own pin passed.
     - minor
     - Fixed. Each fine gate is measured at its gated clock output, and a
       gate that opens on every edge fails unless its groups load on every
       edge.
     - ``make gate-share`` and a negative that ties one gate's enable pin
       high (run 040).
   * - P3
     - The README's picture was mostly the M8 and M9 straps, so the
       floorplan could not be read from it.
     - minor
     - Fixed. ``make floorplan-picture`` draws the cells in their units'
       colours with the macros and pins and without the straps.
     - runs/041_floorplan.png, in the README.
   * - P4
     - The README's row of power over the workload put a whole-workload
       average beside the full-load figure without naming the windows.
     - minor
     - Fixed. The README's table names the load window, the idle window
       and the whole workload run for each power figure.
     - Reading of the README (run 041).
