Lintonite-CDE interface
=======================

Lintonite-CDE takes the spectrum from the bulk dispersion filter, correlates
the intensity envelopes of its two band edges over ±512 samples, and reports
the lag of the correlation peak and the residual dispersion that it implies.
This document gives everything that can be seen at its ports: the pins, the
register map, the order of events in a measurement pass, and the outcome
wherever two requests meet on one register or resource. The algorithms and
their number formats are in the plan (Lintonite-CDE plan, sections Data
formats and Measurement).

Ports
-----

There are 477 ports. Every output is driven from a register. Input and
output delays are those of the specification's timing targets, the same
times in both speed grades and in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk
     - in
     - 1
     - 
     - south
     - Core clock, 941 ps in the 1.0625 GHz grade and in release 2.0, and
       800 ps in the 1.25 GHz grade.
   * - rst_n
     - in
     - 1
     - async
     - south
     - Core reset, active low. See Resets.
   * - cfg_clk
     - in
     - 1
     - 
     - south
     - Register port clock, 4 ns, asynchronous to clk.
   * - cfg_rst_n
     - in
     - 1
     - async
     - south
     - Register port reset, active low. See Resets.
   * - in_valid
     - in
     - 1
     - clk
     - west
     - A beat of the spectrum is present.
   * - in_start
     - in
     - 1
     - clk
     - west
     - This beat is beat 0 of a block. Read only when in_valid is high.
   * - in_xi, in_xq, in_yi, in_yq
     - in
     - 88 each
     - clk
     - west
     - Eight 11-bit two's complement values each. Bits 11k+10 to 11k carry
       lane k (k = 0 to 7). On beat b of a block, lane k carries bin 128k+b
       of polarization X (in_xi, in_xq) and Y (in_yi, in_yq).
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - south
     - Register request, four-phase.
   * - cfg_we
     - in
     - 1
     - cfg_clk
     - south
     - 1 for a write, 0 for a read. Stable while cfg_req is high.
   * - cfg_addr
     - in
     - 16
     - cfg_clk
     - south
     - Byte address. Stable while cfg_req is high.
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - south
     - Write data. Stable while cfg_req is high.
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - south
     - Read data, valid while cfg_ack is high. Zero after a write.
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - south
     - Acknowledge, four-phase.
   * - sts_busy
     - out
     - 1
     - clk
     - south
     - A pass is armed and running.
   * - sts_done
     - out
     - 1
     - clk
     - south
     - The last pass ended normally and its results are in the result
       registers. Cleared by the next arm.
   * - sts_error
     - out
     - 1
     - clk
     - south
     - The last pass ended on a framing error. Cleared by the next arm.
   * - scan_en
     - in
     - 1
     - 
     - south
     - Scan shift enable. Held low in functional operation.
   * - scan_in
     - in
     - 16
     - 
     - south
     - Scan chain inputs, one for each chain.
   * - scan_out
     - out
     - 16
     - 
     - south
     - Scan chain outputs. Low in the RTL; driven by the chains once they
       are stitched.

The status outputs equal bits 0 to 2 of STATUS and change in the same clk
cycle as those bits. All three are low during and after a core reset.

Spectrum
--------

A block is 1024 bins, carried in 128 beats of eight bins. A beat is a clk
cycle with in_valid high, and in_start marks beat 0. in_valid may be low
for any number of cycles between beats, and no input is ever back-pressured.
The block has no other framing: the estimator counts beats itself. The
spectrum inputs are registered, so a beat acts in the cycle after the one in
which it is on the pins. The first start, the beat count and framing errors
are counted in that cycle.

While no pass is armed, the spectrum is ignored. After an arm the capture is
unlocked: it ignores beats until the first beat with in_start high, which
becomes beat 0 of block 0 of the pass. From then on it expects every 128th
beat to carry in_start and no other beat to carry it. While the pass runs,
two framing errors end it:

* an early start, a beat with in_start high that is not beat 0 of a block
  (the running block has fewer than 128 beats);
* a missing start, beat 0 of a block without in_start (the running block
  already had its 128 beats).

The beat that shows the error is not captured. The pass ends in the cycle in
which that beat acts, with STATUS.ERROR set and BUSY cleared at the end of
that cycle. The result registers keep their previous values, and the
estimator ignores the spectrum until the next arm.

Register port
-------------

The port is a four-phase handshake on cfg_clk:

1. The master drives cfg_addr, cfg_we and cfg_wdata and raises cfg_req.
   These stay stable until cfg_ack rises.
2. The block performs the access in the core and raises cfg_ack, with
   cfg_rdata valid for a read.
3. The master drops cfg_req.
4. The block drops cfg_ack. The master may raise cfg_req again after it has
   seen cfg_ack low.

cfg_req must be low at one cfg_clk edge at least between two requests, also
after a transfer that a reset ended without cfg_ack, or the block cannot
tell the second request from the first.

A request is accepted only if cfg_req has been seen low at a cfg_clk edge
since the last accepted request. This rule holds across a register port
reset: the record of cfg_req being low is kept and updated through the
reset, so a master that holds cfg_req high across the reset does not get
its access performed twice, and a master that raises cfg_req in the first
cycle after the reset is served once the reset has ended inside the block.

With the core running, cfg_ack rises 3 to 4 cfg_clk edges after the edge
that takes the request (5 to 6 cycles as a synchronous master sees it), and
a LAG_VALUE read takes four core cycles more. The master must not rely on
any particular latency.

Register map
------------

Addresses are byte addresses. Only the addresses in the table are mapped;
every other address reads as zero and ignores writes. Unused bits read as
zero. Writes to read-only registers are ignored. Every register but ID and
LAG_VALUE is cleared by a core reset. LAG_VALUE reads the lag banks, which
no reset clears.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x0CDE_0000 + LANES, so 0x0CDE0020 at 32 lanes (releases 1.5 and
       1.6) and 0x0CDE0040 at 64 lanes (release 2.0).
   * - 0x0004
     - CONTROL
     - W
     - Bit 0 ARM, bit 1 ABORT. Reads as zero. See Pass control.
   * - 0x0008
     - STATUS
     - R
     - Bit 0 BUSY, bit 1 DONE, bit 2 ERROR. Bits 27 to 16: sweeps
       completed in the current or last pass (0 to 2048). A sweep counts
       at the end of the cycle in which its last lag is written, so a read
       shows the new count from the sixth cycle after that lag is taken.
       The last three cycles of a normal pass, its end cycle included,
       therefore read BUSY with SWEEPS + 1 sweeps.
   * - 0x0010
     - UPPER_FIRST
     - RW
     - Bits 9 to 0: first bin of the upper edge window. Reset 0.
   * - 0x0014
     - LOWER_FIRST
     - RW
     - Bits 9 to 0: first bin of the lower edge window. Reset 0.
   * - 0x0018
     - SHIFT
     - RW
     - Bits 4 to 0: quantizer shift, 0 to 31. Reset 0.
   * - 0x001C
     - SWEEPS
     - RW
     - Bits 10 to 0: number of sweeps in a pass, less one (0 means 1
       sweep, 2047 means 2048). Reset 0.
   * - 0x0020
     - SCALE
     - RW
     - Bits 15 to 0: two's complement scale, in units of dispersion per
       lag, for DISPERSION. Reset 0.
   * - 0x0030
     - PEAK_LAG
     - R
     - Lag of the peak, -512 to 511, sign-extended to 32 bits.
   * - 0x0034
     - PEAK_VALUE
     - R
     - Accumulated correlation at the peak, two's complement.
   * - 0x0038
     - PEAK_BELOW
     - R
     - Accumulated correlation at PEAK_LAG - 1, or 0 if the peak is at -512.
   * - 0x003C
     - PEAK_ABOVE
     - R
     - Accumulated correlation at PEAK_LAG + 1, or 0 if the peak is at 511.
   * - 0x0040
     - DISPERSION
     - R
     - PEAK_LAG times SCALE (the scale copied at arm), two's complement,
       exact in 32 bits.
   * - 0x0050
     - PASS_CYCLES
     - R
     - Number of the cycle at whose end DONE is set.
   * - 0x0054
     - SWEEP_FIRST
     - R
     - Number of the cycle in which the first sweep started.
   * - 0x0058
     - SWEEP_LAST
     - R
     - Number of the cycle in which the last sweep started.
   * - 0x005C
     - SWEEP_GAP_MAX
     - R
     - Largest number of clk cycles between the starts of two consecutive
       sweeps of the pass, 0 for a one-sweep pass.
   * - 0x0060
     - LAG_INDEX
     - RW
     - Bits 9 to 0: lag plus 512, the lag that LAG_VALUE reads. Reset 0.
   * - 0x0064
     - LAG_VALUE
     - R
     - Accumulated correlation of the lag that LAG_INDEX selects, as the last
       pass left it. Reads as zero while BUSY is set.

The result registers (0x0030 to 0x005C) are written once, at the end of the
cycle that sets DONE, and keep their values until the next pass ends
normally. A pass that ends on an error or an abort leaves them unchanged.
The counters behind PASS_CYCLES, SWEEP_FIRST, SWEEP_LAST and SWEEP_GAP_MAX
are 32 bits wide. They number the cycles of a pass from 0, the cycle after
the one in which the arm is performed. A sweep starts in the cycle in which
its first lag (-512) is taken from the history window.

The throughput figure of a pass of N sweeps is

    sweep_cycles = (SWEEP_LAST - SWEEP_FIRST) / (N - 1)

and with a spectrum that has no gaps every sweep starts exactly
32768 / LANES cycles after the one before, so SWEEP_GAP_MAX equals
sweep_cycles, 1,024 at 32 lanes and 512 at 64 lanes.

The lag banks hold the accumulated correlation of every lag of the last pass
that reached its last sweep, until the next pass writes them. A pass that
is aborted or ends on an error part way through sweep i leaves each lag
either as sweep i-1 left it (for i = 0, as the earlier pass left it) or with
the update of sweep i. A lag taken in cycle k (at 16 lanes, the second of
its two cycles) is written to its bank in cycle k + 5. A pass whose last
cycle is e keeps every update with k + 5 <= e and drops every later one,
however the pass ends. A dropped update never reaches its bank, not even at
a later LAG_VALUE read.

From the end of a pass, normal or not, to the next arm, the history banks
are neither read nor written, and a lag bank is read only for a LAG_VALUE
read, one word of one bank for each read. No bank is written, and none is
accessed on the edge on which an arm clears the units. The same holds from
the first cycle after a core reset ends until the next arm. A core reset
during a pass or a LAG_VALUE read may let the one access set up before it
take place on its first clk edge.

Pass control
------------

A write to CONTROL acts in the core cycle in which the access is performed:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - ARM
     - ABORT
     - Outcome
   * - 0
     - 0
     - Nothing.
   * - 1
     - 0
     - Idle: a new pass is armed. During a pass: ignored, the running pass
       goes on.
   * - 0
     - 1
     - During a pass: the pass ends at once, with neither DONE nor ERROR,
       and the result registers are unchanged. Idle: nothing.
   * - 1
     - 1
     - A running pass, if any, ends as for ABORT, and a new pass is armed
       in the same cycle.

Arming a pass does the following in one core cycle. The configuration
registers (UPPER_FIRST, LOWER_FIRST, SHIFT, SWEEPS, SCALE) are copied to
shadow registers, which the pass uses throughout. DONE, ERROR and the sweep
count are cleared and BUSY is set. Every unit from the capture to the peak
search is returned to its idle state: the capture is unlocked, the slice
buffers, IFFT, envelope, history word register, upper queue, correlator
window, lag pipeline and peak search hold no valid work, and all block,
word, lag and sweep counts are zero. Work that was in flight when an earlier
pass ended is never carried into the new one.

A normal pass ends in the eighth cycle after the last lag of its last sweep
is taken, so PASS_CYCLES = SWEEP_LAST + 32768 / LANES + 7. At the end of
that cycle the result registers are written, DONE is set and BUSY is
cleared.

Writes to the configuration registers take effect at the next arm. A read of
a configuration register returns the value last written, not the shadow
copy.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ARM while BUSY
     - Ignored. The running pass goes on unchanged.
   * - Write to UPPER_FIRST, LOWER_FIRST, SHIFT, SWEEPS or SCALE while BUSY
     - The register takes the value, the running pass keeps its shadow
       copy, and the value is used from the next arm on.
   * - Read of a result register in the cycle in which the pass ends
     - A read performed in that cycle or before returns the old value, one
       performed after it the new value. Each read is of one register, so
       firmware reads STATUS, and reads the results only once DONE is set.
       They then stay stable until the next pass ends normally.
   * - Read of STATUS in the cycle in which the pass ends
     - Returns BUSY set and DONE clear if performed in that cycle or before,
       BUSY clear and DONE set after.
   * - LAG_VALUE read while BUSY
     - Returns zero. The lag banks are not disturbed.
   * - ABORT alone in the cycle in which the pass ends, normally or on a
       framing error
     - The end comes first: DONE or ERROR is set and stays set.
   * - ABORT in the cycle in which a framing error's beat is on the pins
     - The pass ends as for ABORT, without ERROR.
   * - A framing error whose beat is on the pins in the cycle before the
       normal end cycle
     - The pass ends normally, with DONE and the results. A beat one cycle
       earlier ends the pass with ERROR, although every lag has been taken.
   * - ARM in the cycle in which the pass ends, normally or on a framing
       error
     - The arm is performed after the end, so a new pass starts. This can
       occur only with ARM and ABORT together, because ARM alone is
       ignored while BUSY.
   * - in_start on the pins in the cycle in which the arm is performed
     - That beat acts in cycle 0, in which the arm clears the capture, so it
       is not captured. The capture locks on the next in_start.
   * - Request while cfg_rst_n is low
     - Not accepted. The first cfg_clk edge that can take a request is the
       third after cfg_rst_n rises, and it takes one only if cfg_req was
       seen low since the last accepted request.
   * - Request while rst_n is low
     - Accepted by the register port but not acknowledged. It is performed
       once the core has left reset, and then acknowledged.
   * - Core reset during an access that is not yet acknowledged
     - The access is performed after the core leaves reset. If the core had
       already performed it before the reset, the reset has cleared its
       effect, so the register holds the written value once, after the
       reset.
   * - Core reset after cfg_ack has risen, with cfg_req still high
     - Nothing more happens. cfg_ack stays high until cfg_req falls, and the
       access is not repeated.
   * - Register port reset during an access
     - cfg_ack falls and the port returns to idle. The core performs the
       access at most once: either it had already taken the request, or it
       never sees it. The master repeats the access after the reset.
   * - Both resets together
     - Each side as above. Afterwards the port accepts a request once the
       core's answer to the last request has returned low, and then serves
       it.

Resets
------

Both resets assert asynchronously and are released through a reset
synchronizer in their own clock domain. The logic behind each synchronizer
uses synchronous resets, so it is cleared on the clock edges while the
synchronized reset is active.

* rst_n must stay low for at least 32 ns and at least 8 clk cycles, with
  both clocks running. At the rated periods the 32 ns govern (34 clk cycles
  at 941 ps, 40 at 800 ps). A core reset clears every core register that
  has a reset, ends any pass, clears STATUS and the result and
  configuration registers, and drops the core's side of the register
  handshake.
* cfg_rst_n must stay low for at least 32 ns (8 cfg_clk cycles) and at
  least 8 clk cycles, with both clocks running. It clears the register port
  logic and drops cfg_ack. The estimator's registers and any running pass
  are not affected.

The plan derives these lengths (Lintonite-CDE plan, section Resets). While a
reset is low, the outputs of its domain are low from the first clock edge
after the pin falls: sts_busy, sts_done and sts_error for rst_n, cfg_ack and
cfg_rdata for cfg_rst_n. The first request
after a reset may be raised in the first cfg_clk cycle after the reset pin
rises.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - scan_en
     - Clocks
   * - func
     - 0
     - clk at 941 ps (1.0625 GHz grade and release 2.0) or 800 ps
       (1.25 GHz grade), cfg_clk at 4 ns, asynchronous.
   * - shift
     - 1
     - clk and cfg_clk both at 100 MHz, in phase.

In shift mode the flops form 16 chains from scan_in[i] to scan_out[i]. The
chains are balanced within 5% in length. A chain passes at most once from
clk flops to cfg_clk flops, through a lockup latch. Because the scan flops
have an inverting output, a bit arrives at scan_out inverted once for each
flop it has passed. The reset synchronizers' flops are not in any chain.
Every clock gate is open while scan_en is high.

Release 1.5 adds clock gates in front of register groups inside the units
(Lintonite-CDE plan, section Fine clock gates). Nothing in this document
changes with them: the ports, the register map, the timing of every output
and the order of events in a pass are those of release 1.4, and so is the
value that every register holds on every cycle. Only the chains' order of
flops is new, since it follows the new clock tree.

Release 1.6 is the same block in the 1.25 GHz grade (Lintonite-CDE plan,
section Speed grades). Its ports, register map and order of events are
release 1.5's, and no cycle count in this document changes with the grade.
The reset minimums hold in both grades as given (Resets). The register port
works at any ratio between cfg_clk and clk, so in the 1.25 GHz grade, where
cfg_clk is exactly five clk periods, it behaves as at any other ratio.

Release 2.0 is the 64-lane derivative (Lintonite-CDE plan, section 64-lane
derivative). It runs at 941 ps like release 1.5, and its ports, the edge of
each port and their order along each edge, the register map, the modes and
the order of events in a pass are release 1.5's. ID reads its own value
(Register map). A sweep takes 512 cycles, so PASS_CYCLES reads less than in
release 1.5, and so do SWEEP_LAST and SWEEP_GAP_MAX in a pass of more than
one sweep, while SWEEP_FIRST reads the same. Such a pass correlates the
upper envelopes of every fourth block from block 16 rather than every
eighth, so its results differ from release 1.5's for the same spectrum. The
outline is larger and the pins stand at other places along the edges, so
release 2.0 is not a drop-in replacement for release 1.5 or 1.6.
