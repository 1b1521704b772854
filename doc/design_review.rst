Lintonite-CDE design review
===========================

The plan was reviewed against the requirements before the RTL was written,
and reviewed again later on its resets, arming and first sweeps. Each row
below is one finding: the case that fails, how serious it is, what the plan
now does about it, and the bench run or flow run that would fail if the fix
were undone. Bench runs are named by their plusargs (Lintonite-CDE testbench
notes), and the RTL assertions by their labels.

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
     - Workload run: FIGURE sweep_cycles and SWEEP_GAP_MAX equal to
       32768/LANES, checked by the bench.
   * - S2
     - With both history banks read every cycle, 64 lanes left no write
       slot and lost three words in four, and 16 lanes had too few slots.
     - serious
     - A 512-bit two-word window, so each bank is read once every 32 lags.
     - Long passes checked lag by lag against the model (LAG_VALUE reads of
       all 1024 lags), at the configured LANES value.
   * - S3
     - The lag bank was read at cycle 6 and written at cycle 8. At 64 lanes
       the write met a read of the same bank in almost every cycle, and any
       odd distance above one collided after a gap between sweeps.
     - serious
     - The write follows the read by exactly one cycle, with the add between
       the bank's output and input.
     - RTL assertion that no lag bank is read and written in one cycle, in
       every bench run; runs with valid gaps between blocks.
   * - S4
     - A three-entry upper queue at 32 lanes lost the envelope of block m+24,
       which arrives 36 to 70 cycles before the sweep of block m ends, and
       corrupted about the last 60 lags of every sweep.
     - serious
     - LANES/16 + 2 entries (four at 32 lanes).
     - Workload run: A(l) at lags 448 to 511 of a multi-sweep pass against
       the model.
   * - S5
     - Coarse clock gates enabled only by work in an armed pass gave the
       gated flops no edge during a core reset, and in shift their enables
       came from flops that were shifting.
     - serious
     - Each gate's enable includes its unit's reset, and its test enable is
       scan_en.
     - Four-state reset check (no control output unknown after reset), bench
       runs from a random start state, the shift simulation through every
       chain.
   * - S6
     - The gated beat counter froze while disarmed and flagged the first
       real start after 127 of 128 arms as a framing error. An early start
       wrote a set that the IFFT was still reading, and a lost block shifted
       later words with no error.
     - serious
     - The capture is unlocked at reset and at every arm until the next
       in_start. Early and missing starts end the pass with sts_error, and
       the capture never writes an unreleased set.
     - Bench runs with arms at random beats, an early start and a dropped
       start.
   * - S7
     - With the update at its full 14 cycles, the controller latched the
       result in the cycle in which lag 511 was written, before the peak
       unit took it, so a peak at +511, or the upper neighbour of one at
       +510, was lost.
     - serious
     - The last lag carries a flag through the pipeline and the peak unit,
       and the latch follows the flag.
     - Cases with the peak at -512, +510 and +511; the RTL assertion of the
       14-cycle bound.
   * - S8
     - Four lag banks stacked need 168 um, more than the 155 um above the
       south strip, a 12 um east column left 1.6 um for logic, and the
       history column was narrower than its macro.
     - serious
     - Lag banks abutted along the full east edge, the south strip ends at
       x 125, the history column is 37 um wide.
     - The floorplan check in CI and the placed design's picture.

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
     - Bench check of PASS_CYCLES against the plan's pass time.
   * - M6
     - Envelopes left in the queue at the end of a pass were not cleared.
     - Cleared at arm, with every other unit's control state.
     - Re-arm runs (see R1).
   * - M7
     - A master holding cfg_req across cfg_rst_n had its write done twice.
     - A request is accepted only once cfg_req has been seen low since the
       last accepted request.
     - Reset runs: cfg_req held across cfg_rst_n.
   * - M8
     - Synchronizing the cfg_req pin let clk take the previous transfer's
       address.
     - The cfg_clk request flop, loaded with the address and data, crosses
       instead (a qualified crossing).
     - Crossing check in the sign-off run; register runs at drifting clock
       phases.
   * - M9
     - Truncating before rounding gave 0 for e - mean = 1 with shift 1.
     - The quantizer rounds within the shift, and a shift of zero passes the
       difference.
     - Model self-tests; saturating and SHIFT 0 and 31 cases.
   * - M10
     - Configuration written during a pass landed mid-pass, and a sweep
       count lowered below the current sweep never ended.
     - Configuration is copied to shadow registers at arm.
     - Bench run with configuration writes during a pass.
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
     - Bench run re-arming after an error late in the last sweep and after
       a normal end, checking PASS_CYCLES and the result.
   * - R2
     - A register access raised in the first cfg_clk cycle after cfg_rst_n
       rose was never accepted, because the released logic had never seen
       cfg_req low, and the master waited for cfg_ack forever.
     - serious
     - The record of cfg_req being low is kept out of the reset and updated
       on every cfg_clk edge, and cleared only when a request is accepted.
     - Reset run with an access in the first cycle after cfg_rst_n.
   * - R3
     - A core reset pulsed while the master still held cfg_req after
       cfg_ack cleared the core's answer, so cfg_ack fell, the core saw the
       request again and repeated an ARM write after the reset.
     - serious
     - The request flop is cleared on the synchronized answer, cfg_ack is
       held in the cfg_clk domain until cfg_req falls, and the next request
       is sent only once the answer has returned low.
     - Reset run with rst_n pulsed while cfg_req is held after cfg_ack.
   * - R4
     - Block 0 entered the upper queue, so the first sweep correlated
       against history words -16 to -1, left from the previous pass or
       unknown after power-up.
     - serious
     - The first upper envelope queued after an arm is that of block 16,
       at every LANES value, and earlier ones are discarded.
     - Bench run of a one-sweep pass right after a pass with different
       data.
