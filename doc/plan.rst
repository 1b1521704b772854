Lintonite-CDE plan
==================

Lintonite-CDE estimates the residual chromatic dispersion of a coherent
receiver. From every 1024-bin block of the spectrum that leaves the bulk
dispersion filter it takes the 32 bins at the upper and at the lower band
edge, turns each slice into a 32-sample intensity envelope with one shared
32-point IFFT, and correlates upper envelopes against a history of lower
envelopes over lags of -512 to +511 samples. Chromatic dispersion delays one
band edge against the other, so the lag of the correlation peak measures it,
and a programmed scale turns the lag into ps/nm. Firmware loads that figure
into the bulk filter and arms the estimator again, so each pass measures
what is left.

The block is hardened flat on ASAP7 in two speed grades from the same RTL,
1.0625 GHz (941 ps) and 1.25 GHz (800 ps). Release 2.0 is a derivative
with 64 correlator lanes at 1.0625 GHz on an outline of its own (section
64-lane derivative). This document is the
specification: the units, the exact number formats that the reference model
and the RTL share, the timing of a pass, the clocks, resets and modes, and
the floorplan. The ports and registers are in the interface document
(Lintonite-CDE interface).

Units
-----

Data flows from the spectrum input on the west edge through the front end
(capture, IFFT, envelope) to the back end (history, upper queue, correlator,
lag accumulator, peak), under the sweep controller and the register file.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Module
     - Job
     - Memories
   * - cde_capture
     - Registers the spectrum, counts beats and blocks, checks framing, and
       writes the two edge windows into the slice buffers.
     - 4 x fakeram_32x46 (upper and lower, ping and pong)
   * - cde_ifft
     - 32-point radix-2 single-path delay feedback IFFT, X and Y side by
       side, one bin per cycle, upper slice then lower slice.
     - none
   * - cde_envelope
     - \|X\|^2 + \|Y\|^2, mean removal over the slice, INT8 quantizer,
       reorders the bit-reversed IFFT output.
     - none
   * - cde_history
     - Builds 256-bit words of lower envelope, writes them to the history
       banks in free cycles, reads words for the correlator window.
     - 2 x fakeram7_64x256 (even and odd blocks)
   * - cde_upper_queue
     - Holds the upper envelopes that wait for their sweep.
     - none (LANES/16 + 2 entries of 256 bits)
   * - cde_correlator
     - Two-word history window, funnel, LANES products, reduction tree.
     - none
   * - cde_lag_accum
     - Read-modify-write of the 1024 accumulated lags.
     - 4 x fakeram7_256x32 (lags interleaved by lag mod 4)
   * - cde_peak
     - Largest accumulated value, its lag and its neighbours.
     - none
   * - cde_sweep_ctrl
     - Arm and pass state, sweep starts and counts, end of pass, timing
       counters, dispersion product.
     - none
   * - cde_regs
     - Register file in the clk domain.
     - none
   * - cde_cfg_port
     - Four-phase register port on cfg_clk and its crossing to clk.
     - none

Every memory sits behind a wrapper (cde_sram_32x46, cde_sram_64x256,
cde_sram_256x32), and so do the clock gates (cde_clock_gate), the
synchronizers (cde_sync) and the reset synchronizers (cde_reset_sync).

The correlator has LANES multipliers, and LANES sets the size of the block
more than anything else. It is a parameter of the top (16, 32 or 64) and
sets the sweep time, 32768 / LANES cycles. Releases 1.5 and 1.6 are built
at 32 lanes and release 2.0 at 64.

Data formats
------------

All values are two's complement unless called unsigned. rhe(v, n) is v
divided by 2^n and rounded to the nearest integer, ties to even. rha(v, n)
is v divided by 2^n and rounded to the nearest integer, ties away from zero,
with rha(v, 0) = v. sat8(v) clamps v to -128 to 127.

Slice capture
~~~~~~~~~~~~~

Each edge window is 32 consecutive bins, given by its first bin f (10 bits,
UPPER_FIRST or LOWER_FIRST), and it wraps from bin 1023 to bin 0. Slice
sample i (0 to 31) is bin (f + i) mod 1024. On beat b the bin 128k + b is
in the window exactly when d = (b - f) mod 128 is below 32, and then it is
sample i = d, carried on lane k = ((f + d) mod 1024) / 128. At most one bin
of each window arrives on a beat. Block n of a pass is written to buffer set
n mod 2, at address i, as the 46-bit word {2'b00, xi, xq, yi, yq} with xi in
bits 43 to 33 and yq in bits 10 to 0.

IFFT
~~~~

The IFFT turns each slice into 32 complex time samples for each
polarization. The input of polarization X is a[i] = xi + j xq of sample i
(Y alike). There are five radix-2 decimation-in-frequency stages, s = 0 to
4, each of span h = 16 / 2^s. In stage s, for every group base g (a multiple
of 2h) and every i from 0 to h-1, with p = a[g+i] and q = a[g+i+h]:

* a[g+i] becomes rhe(p + q, 1), for the real and imaginary parts apart;
* a[g+i+h] becomes rhe((p - q) W(i 2^s), 11), where the complex product
  (dr + j di)(c + j s) = (dr c - di s) + j (dr s + di c) is formed exactly
  and each part is then rounded.

The twiddle W(r) = c + j s holds 12-bit values with 1024 standing for one,
c = round(1024 cos(2 pi r / 32)) and s = round(1024 sin(2 pi r / 32)):

.. list-table::
   :header-rows: 1

   * - r
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - c
     - 1024
     - 1004
     - 946
     - 851
     - 724
     - 569
     - 392
     - 200
     - 0
     - -200
     - -392
     - -569
     - -724
     - -851
     - -946
     - -1004
   * - s
     - 0
     - 200
     - 392
     - 569
     - 724
     - 851
     - 946
     - 1004
     - 1024
     - 1004
     - 946
     - 851
     - 724
     - 569
     - 392
     - 200

For r = 0 the product is exact, so the lower output is rhe(p - q, 1). After
the five stages a[i] holds time sample t = bitrev5(i), an approximation of
(1/32) times the sum over k of X[k] e^(+j 2 pi k t / 32). Every value inside
the IFFT fits 12 bits: an input's magnitude is at most 1024 sqrt(2), a stage
never grows the magnitude by more than its rounding and the twiddles' excess
over one (less than 1.001), so no part can pass 1460. The reference model
checks this bound on every value.

Envelope and quantizer
~~~~~~~~~~~~~~~~~~~~~~

For each time sample t the envelope is e[t] = xr^2 + xi^2 + yr^2 + yi^2,
unsigned, below 2^23 by the bound above. Over the 32 samples of a slice,
sum = e[0] + ... + e[31] and mean = floor((sum + 16) / 32), which rounds
half up. The quantized sample is q[t] = sat8(rha(e[t] - mean, SHIFT)), with
the shift copied at arm. SHIFT = 0 passes the difference unchanged into the
saturation.

U_m[t] is the quantized upper envelope of block m and L_n[t] the quantized
lower envelope of block n. The lower sample stream is L[32n + t] = L_n[t].

History word
~~~~~~~~~~~~

Word n is the lower envelope of block n, with sample t in bits 8t+7 to 8t.
It is written to history bank n mod 2 at address (n / 2) mod 64, so the two
banks together hold the last 128 words.

Correlation, accumulation and peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass of N sweeps (N = SWEEPS + 1) uses the upper envelopes of blocks
m_i = 16 + i S, i = 0 to N-1, with S = 256 / LANES (8 at 32 lanes). The
upper envelopes of all other blocks, blocks 0 to 15 among them, are
discarded. Sweep i computes, for every lag l from -512 to 511,

    C_i(l) = sum over k = 0..31 of U_m[k] L[32 m + k + l],   m = m_i

which needs words m-16 to m+16, all of them from the current pass because
m is at least 16. The lag banks accumulate A(l) = C_0(l) + ... + C_i(l) as
32-bit two's complement. Each ``|C_i(l)|`` is at most 32 x 128 x 128 = 2^19,
so 2048 sweeps reach at most 2^30 and never wrap.

After the last sweep the peak P is the lag with the largest A(l), the lowest
such lag on a tie. PEAK_VALUE is A(P), PEAK_BELOW is A(P - 1), or 0 for
P = -512, and PEAK_ABOVE is A(P + 1), or 0 for P = 511. DISPERSION is
P x SCALE, a 10-bit by 16-bit signed product, exact in 26 bits and
sign-extended to 32.

Measurement pass
----------------

Block numbers count from 0 at the first start after the arm. The envelope of
block n is ready about two blocks after the block's last beat: the capture
finishes the block at beat 127, the IFFT reads the upper slice and then the
lower slice in 64 cycles while the next block is captured, and the envelope
unit holds each slice's 32 samples until their mean is known. The lower
envelope then fills the history word register one sample a cycle, and the
finished word is written to its bank in the next free cycle of that bank.

Sweep i starts when both of these hold:

* word m_i + 16 is finished in the history word register;
* sweep i-1, if any, has taken its last lag from the window.

The first lags of a sweep read words m-16 and m-15, long since in their
banks, and word m+16 is first needed at lag 481. That lag is taken 993
cycles after the sweep starts at 32 lanes, 1,986 at 16 lanes and 496 at 64
lanes, where it comes with lag 480, and by then the word has reached its
bank. Taking the start from the word register rather than from the bank
write is what lets sweeps follow each other with no gap.

Throughput
~~~~~~~~~~

A sweep issues 1024 lags with LANES products a cycle, 32 products each, so
it takes 1024 x 32 / LANES = 32768 / LANES cycles (1024 at 32 lanes). Blocks
arrive every 128 cycles when the spectrum has no gaps, so word m_i + 16
finishes S blocks, 128 S = 32768 / LANES cycles, after word m_(i-1) + 16.
The two conditions therefore recur at the same period, and in steady state
every sweep starts exactly 32768 / LANES cycles after the one before: the
specification's throughput target, sweep_cycles x lanes = 32768, is met with
no margin and no loss. With gaps in the spectrum, the sweeps wait for their
words and the period grows with the block period.

Pass time
~~~~~~~~~

With the capture locked on the first start, word 16 + S (N - 1) + 16 is
finished after about 34 + S (N - 1) blocks, and the last sweep then takes S
blocks more. A pass of N sweeps therefore takes about

    128 x (34 + 256 N / LANES) cycles

from its first start, about 5,400 cycles for one sweep and 2.1 million for
2048 sweeps at 32 lanes.

The latency from the spectrum to the first sweep is fixed. With no gaps in
the spectrum, sweep 0 starts exactly 4,375 clk cycles after the first start
at every LANES value: block 32 ends 4,224 cycles after the first start, and
the capture, the IFFT, the envelope unit and the history word register take
151 cycles more before word 32 is finished and the sweep starts. SWEEP_FIRST
therefore reads 4,375 plus the number of the pass cycle in which the first
start is counted (Lintonite-CDE interface, sections Spectrum and Register
map).

Upper queue depth
~~~~~~~~~~~~~~~~~

The upper envelope of block m is ready about two blocks after block m, and
its sweep starts about 18 blocks after it, once word m+16 is finished. At
the start of sweep i the envelopes of blocks m, m+S, ..., m+16 are ready,
which is 16/S + 1 entries, and the sweep lasts S blocks, during whose last
36 to 70 cycles the envelope of block m+16+S arrives. The queue therefore
holds 16/S + 2 = LANES/16 + 2 envelopes, counting the one under sweep: 3,
4 and 6 entries at 16, 32 and 64 lanes. The entry under sweep is released
when the sweep takes its last lag.

Lag update
----------

At 32 lanes the correlator finishes one lag a cycle, at 64 lanes two
adjacent lags (an even lag and the next), and at 16 lanes one lag in two
cycles, 16 products in each. The window register holds history words w and
w+1, w = m + floor(l / 32), one half for each bank. The funnel selects the
32 samples (33 at 64 lanes) at offset l mod 32 across the two words, so two
words are enough at every LANES value. When the offset wraps, the half that
held word w takes word w+2, read from its bank two cycles earlier. Each bank
is therefore read once every 64 cycles at 32 lanes (32 at 64 lanes, 128 at
16 lanes), and a history write always finds a free cycle in its bank within
two cycles.

From the cycle in which a lag's samples are taken from the window to the
cycle in which its lag bank is written, an update takes at most 14 cycles.
The sweep controller's end of pass relies on this bound, and the RTL asserts
it. A lag is stored in lag bank (l + 512) mod 4 at address (l + 512) / 4.
Its bank is read in one cycle and written in the next, with the add between
the bank's output and its input. The write of lag l then meets the read of
lag l+1 (or of the next pair at 64 lanes), which is always in another bank,
also after a gap between sweeps, because lags are always issued in rising
order. The RTL asserts that no lag bank is read and written in one cycle.
The first sweep of a pass writes the sums without reading the bank, so no
clearing pass is needed.

During the last sweep the peak unit watches the values written back. The
last lag carries a flag through the pipeline and the peak unit, and when
the flag leaves the peak unit the sweep controller latches the result,
multiplies the lag by the scale, sets DONE and clears BUSY.

Single-port schedules
~~~~~~~~~~~~~~~~~~~~~

Every memory is single-port.

* Slice buffers: the capture writes set n mod 2 while the IFFT reads set
  (n - 1) mod 2. The IFFT needs 64 cycles, and the next block cannot finish
  in fewer than 128, so the capture never writes a set that the IFFT has not
  released.
* History banks: the correlator reads each bank at most once in 32 cycles,
  and a word is finished only every 128 cycles, so the write waits at most
  one cycle.
* Lag banks: read and write alternate between banks as above. A LAG_VALUE
  read is served only while no pass runs.

Macro enables
~~~~~~~~~~~~~

A macro has ce_in high only in a cycle in which the function needs an access
from it, and we_in high only for a write. The SRAM currents behind the IR
drop and idle power limits assume exactly the accesses below, so any other
enable is a fault. Outside a pass no macro is enabled, except one lag bank
for each LAG_VALUE read. A core reset that arrives while a unit's clock runs
may let an access that was set up before it take place on its first clk
edge, and none after that. In the first cycle after a core reset ends no
macro is enabled.

The lag and history banks take their enable, write enable and address from
registers, set up in the cycle before the access. Their units sit behind
coarse clock gates that close when a pass ends, and an arm returns them to
idle on the edge after pass_clear. So each bank enable register takes its
request ANDed with access_next, which is high only if the unit's gate will
pass the next edge and that edge does not clear the unit. For the history
unit that is the next state of pass_busy without that of pass_clear, and
the lag accumulator adds the next state of lag_rd_window for LAG_VALUE
reads. The register file computes all three. A request in the last cycle
of a pass is therefore dropped, whether the pass ends on ABORT, a framing
error or normally, and so is one in the cycle of ARM with ABORT, where the
gates stay open through the clear. Without the AND the request would wait
in the register and take place on the unit's first edge after its gate
opened again, at the next arm, LAG_VALUE read or core reset, or on the
clearing edge (design review C8).

Block n of a pass uses slice buffer set n mod 2 and no other:

* Each of the set's two buffers is written once for each bin of its window,
  on the beat that carries the bin. That is 32 writes a block, one at each
  address from 0 to 31.
* After the block's last beat the IFFT reads the upper buffer at addresses
  0 to 31 and then the lower buffer at addresses 0 to 31, one a cycle for
  64 cycles in a row. Nothing else reads a slice buffer, and a set is not
  written while the IFFT holds it.

The history banks take one write a block, word n into bank n mod 2 at
address (n / 2) mod 64. Sweep i reads words m - 16 to m + 16 (m = m_i) in
rising order, the first two together when the sweep is decided and then
one word each time the window offset wraps, every 1024 / LANES cycles. A
word is read only after it has been written in the same pass, and before
the word 128 blocks later takes its place. Because S is even, m is even,
so the even bank gives 17 of the 33 words and the odd bank 16.

A lag is read from its lag bank in one cycle and written back in the next,
at the same address. The first sweep of a pass only writes. A LAG_VALUE
read reads bank (LAG_INDEX mod 4) at address LAG_INDEX / 4 once, and a
LAG_VALUE read while BUSY reads no bank.

.. list-table:: Accesses of a pass of N sweeps, S = 256 / LANES
   :header-rows: 1
   :widths: 16 28 28 28

   * - Macros
     - Each block
     - Each sweep
     - Each pass
   * - Slice buffers
     - 32 writes and then 32 reads of each buffer of set n mod 2
     - S blocks in steady state
     - 33 + S (N - 1) blocks or more, as many as arrive
   * - History banks
     - One write, in bank n mod 2
     - 33 reads (17 even, 16 odd), and S writes in steady state
     - 33 N reads, and 33 + S (N - 1) writes or more
   * - Lag banks
     - None
     - 256 writes in each bank, and from the second sweep on 256 reads
     - 1024 N writes and 1024 (N - 1) reads

A pass of N sweeps needs words 0 to 32 + S (N - 1), so at least that many
blocks pass through the slice buffers and the IFFT. The front end goes on
with every block that arrives until the pass ends (section Units), so the
blocks of the last sweep are also written and read.

At full load every slice buffer is enabled in 64 of every 256 cycles (25%),
each history bank in about 2% of the cycles at 32 lanes, and each lag bank
in 2 of every 4 cycles at 32 lanes (one read and one write per lag of its
own), which is 25% at 16 lanes and every cycle at 64 lanes. The testbench,
built with its enable probes, checks every enable of the ten macros against
these rules at 16, 32 and 64 lanes (Testbench, section Macro enables), and
fails a run on any access that a stopped pass left set up or that falls on
an edge that clears a unit.

Clocks, gating and modes
------------------------

clk has a period of 941 ps in the 1.0625 GHz grade and 800 ps in the
1.25 GHz grade, with 28 ps of setup and 8 ps of hold uncertainty in both.
cfg_clk has a period of 4 ns, asynchronous to clk, and the register port
works at any ratio between the two, given the reset minimums of section
Resets. Each crossing, and the release of rst_n, is bounded by
set_max_delay to one clk period of the grade, with a written reason, and
never cut by clock groups. Timing is signed off at SS (0.63 V,
100 C) for setup and hold, at FF for hold, and at TT for power, with 5%
on-chip variation derates.

The estimator is disarmed most of the time, so its idle power is mostly the
clock tree. Each unit from capture to sweep control sits behind one coarse
clock gate near the root of the tree, enabled while a pass is armed, for the
clear cycle at arm, and while the core is in reset, so that synchronous
resets reach every flop. The lag accumulator's gate is also enabled while a
LAG_VALUE read is served, since the lag banks hang on its tree. From
release 1.5, fine gates below them clock each register group only on the
edges where it loads (Fine clock gates). The test enable of every gate is
scan_en. When disarmed only the trunk to the
coarse gates, the register file and the crossing flops toggle, and the idle
spectrum toggles only the data pins of the gated input registers. Memories
have ce_in low when they are not accessed. The targets are 85% or more of
flops behind clock gates and idle standard-cell power at most 15% of the
full-load sweep power.

In shift mode (scan_en high) clk and cfg_clk run at 100 MHz in phase. The
mode exists only to load and unload the chains.

Fine clock gates
~~~~~~~~~~~~~~~~

At full load every coarse gate is open, yet most registers of the envelope,
history, upper queue, peak and sweep control hold their value on nearly
every edge, and the IFFT's and correlator's data registers load on half of
them or fewer (run 036). From release 1.5 each such register group has a
gate of its own, a cde_clock_gate below its unit's coarse gate, so at 32
lanes 78 fine gates stand in front of 4,385 of the 7,774 flops. The upper
queue has a gate for each of its LANES / 16 + 2 entries, so there are 77
gates at 16 lanes and 80 at 64. A group is gated where it
loads on at most half of the edges in the steady state of the workload,
and every group of the five units that hold is gated unless it loads on most
edges. Run 036 gives each group's figures.

Each enable is the OR of the conditions under which the group's always_ff
blocks assign a new value, reset and pass_clear included, so a register
loads on exactly the edges on which it loaded before. Where that condition
goes through a wide compare, a shallow superset stands instead (the upper
queue's entries, the sweep start and the sweep read address). Every enable comes from flops, of the
unit or of the unit that feeds it, through at most five cells, since the
gate's clock arrives ahead of its registers' and the enable must settle
before it. The one register group that used to load on every edge and now
holds is start_pipe in the sweep control, whose value would not have
changed. An assertion in the unit checks that on every closed edge. The test
enable of every fine gate is scan_en, as for the coarse gates, so every gate
is open in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 12 22 24 22 20

   * - Unit
     - Gate
     - Enable
     - Computed from
     - Flops behind it
   * - upper queue
     - g_entry[0..2].u_gate_entry
     - upper_sample | upper_release
     - the envelope's output registers (env_valid also takes pass_clear and the unit's reset) and the correlator's release
     - 256 each (entry[0..2])
   * - upper queue
     - g_entry[3].u_gate_entry
     - upper_sample
     - the envelope's output registers, pass_clear and the unit's reset
     - 256 (entry[3])
   * - peak
     - u_gate_input
     - writeback_valid & writeback_final
     - the lag accumulator's write-back registers
     - 42 (in_index, in_value)
   * - peak
     - u_gate_peak
     - rst | pass_clear | in_valid
     - reset synchronizer, register file, in_valid
     - 139 (need_above, previous, peak_*)
   * - history
     - g_quarter[0..3].u_gate_quarter
     - lower_sample & env_t[4:3] == q
     - the envelope's output registers, pass_clear and the unit's reset
     - 64 each (a quarter of word)
   * - history
     - u_gate_block
     - word_end
     - the envelope's output registers
     - 23 (word_block, write_bank, write_address)
   * - sweep control
     - u_gate_configuration
     - pass_clear
     - register file
     - 27 (sweeps_total, scale)
   * - sweep control
     - u_gate_start
     - rst | pass_clear | word_done | start_hint | start_pipe
     - the unit's word and issue registers, history's word_done
     - 57 (word_any, word_last, start registers, start_pipe)
   * - sweep control
     - u_gate_read
     - start_hint | issue_active & issue_count at WRAP_CYCLES - 3
     - the unit's issue registers
     - 7 (read_address, read_bank)
   * - sweep control
     - u_gate_timing
     - take_start
     - the unit's control register
     - 64 (first_start, last_start)
   * - sweep control
     - u_gate_completed
     - rst | pass_clear | sweep_written
     - the lag accumulator's write-back registers
     - 12 (sweeps_completed)
   * - sweep control
     - u_gate_product
     - peak_done
     - the peak unit's register
     - 26 (dispersion_product)
   * - sweep control
     - u_gate_result
     - rst | pass_done
     - the unit's control register
     - 266 (res_*)
   * - envelope
     - u_gate_shift
     - clear (rst | pass_clear)
     - reset synchronizer, register file
     - 5 (shift)
   * - envelope
     - u_gate_power
     - ifft_valid
     - the IFFT's last output valid
     - 44 (power_x, power_y)
   * - envelope
     - u_gate_energy
     - power_valid
     - the unit's valid register
     - 23 (e)
   * - envelope
     - u_gate_write
     - clear | e_valid
     - the unit's valid register
     - 34 (write_index, write_mode, sum)
   * - envelope
     - u_gate_mean
     - slice_end (e_valid & write_index == 31)
     - the unit's write registers
     - 23 (mean)
   * - envelope
     - g_word[0..31].u_gate_word
     - e_valid & write_address == i
     - the unit's write registers
     - 23 each (buffer[i])
   * - envelope
     - u_gate_level
     - read_active
     - the unit's read register
     - 30 (level_*)
   * - envelope
     - u_gate_scaled
     - level_valid
     - the unit's valid register
     - 16 (scaled_*)
   * - envelope
     - u_gate_output
     - scaled_valid
     - the unit's valid register
     - 14 (env_upper, env_t, env_sample)
   * - envelope
     - u_gate_block
     - clear | sample_valid & ~env_upper & env_t == 31
     - the unit's output registers
     - 16 (env_block)
   * - IFFT
     - u_gate_bin
     - read_pending
     - the unit's read register
     - 44 (read data)
   * - IFFT
     - stages 0 to 3, u_gate_emit
     - rst | pass_clear | emit_valid
     - the stage's valid register
     - 113, 117, 57, 2 (butterfly register, twiddle count)
   * - IFFT
     - stages 0 to 2, u_gate_product
     - sdf_valid
     - the stage's valid register
     - 134, 132, 84 (products)
   * - IFFT
     - stages 0 to 4, u_gate_out
     - rounded_valid
     - the stage's valid register
     - 48 each (out_data)
   * - correlator
     - u_gate_halves
     - any bit of window_load
     - the history unit's window_load registers
     - 512 (half_even, half_odd)
   * - lag accumulator
     - u_gate_readout
     - lag_rd_strobe | readout_step[1]
     - register file, the unit's readout registers
     - 34 (readout registers)
   * - lag accumulator
     - g_bank[0..3].u_gate_address
     - write_any | readout_hit | read_any of the bank
     - the unit's write and readout registers, the correlator's lag registers
     - 8 each (bank_addr)

Groups that load on more than half of the edges stay on the unit's clock:
the valid and control bits, the counters that run on every cycle, the
IFFT's delay lines (50.8 to 62.5%), the envelope's read counter (50.8%) and
the correlator's product and sum pipeline. The sweep control's started_any
and gap_max share an always_ff block with gap_count, which loads on every
edge, so they stay ungated too.

Speed grades
------------

The block comes in two speed grades. Both have the same RTL, pipeline,
ports, pins and outline, so either takes the same place on the chip.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk period
     - Release
   * - 1.0625 GHz
     - 941 ps
     - 1.5
   * - 1.25 GHz
     - 800 ps
     - 1.6

The grades differ in the clock period, in the SRAM supply currents that
the drop analysis assumes, and in synthesis and layout, which are run for
the grade's clock. At 1.25 GHz the currents are the 1.0625 GHz figures
(section Power grid) times 1.25 / 1.0625, rounded up: 3.53 mW for each
history bank, 1.42 mW for each lag bank and 0.48 mW for each slice buffer.
Every other limit is the same in both grades. The port budgets are absolute
times and do not scale with the period, because the abutting FFT runs on
the same clk.

The pipeline described in this document and every cycle count in it hold
for both grades. At 800 ps a path keeps +10 ps of setup slack with about
730 ps of data. Release 1.5's RTL, synthesized for 800 ps and placed on
release 1.5's floorplan, carries at most 661 ps of data on any path class,
against 773 to 807 ps for the same classes in release 1.5's own placement
at 941 ps, where synthesis had no reason to go faster (run 039). No class
needed a shorter path, so no stage was added. The lag update still takes 5
cycles at 32 lanes, inside the 14-cycle bound (section Lag update), and
sweep 0 still starts 4,375 cycles after the first start (section Pass
time). If a later grade needs a stage in the lag path, it goes between the
take from the window and the bank read. A stage between the read and the
write-back would put the write two cycles after the read, which the
testbench's enable checks fail, and at 64 lanes the write would meet the
next read of the same single-port bank (design review S3 and K1).

Release 1.6 is laid out on release 1.5's floorplan, macro places and pins
with the same scripts, and with release 2.0's M9 strap pitch (pairs every
9.882 um), since with release 1.5's pitch the rows east of the slice
buffers dropped over the block's share at 1.25 GHz (runs 045 and 046). Its
ECO on the routed database buffers every endpoint with less than 10 ps of
hold at FF by the flow's extraction, which came to three buffers on the
first layout (run 039) and one on that of run 046. The margin is wide because the flow read lag
bank 3's address input at +9.0 ps where the sign-off read +5.9 ps, and one
of the three buffers now stands in front of that input. The ECO leaves out
release 1.5's swap of the capture tree's first buffer to LVT (section Clock
plan).

64-lane derivative
------------------

Release 2.0 is the block built at LANES = 64. Its RTL is rtl/ with one
change, the top's default LANES set to 64, in a copy that make writes under
build/l64/rtl (scripts/l64.mk, ``make l64-source``), and release 2.0's
design file names that copy. The block is built from a copy rather than with a
parameter because the design file sets none and the testbench may not set
one, so every check that builds the sources (the bench, the mutant draw, the
RTL and equivalence checks) gets 64 lanes from the top's default alone
(design review L1). rtl/ keeps 32 for releases 1.5 and 1.6.

Release 2.0 is closed at 1.0625 GHz (941 ps) with release 1.5's clocks,
uncertainties, derates, port budgets, modes and scan. Its ports are those
of release 1.5, on the same edges and in the same order along each edge.
The correlator, the lag pipeline, the peak unit and the upper queue are
larger, so the outline is sized again from the 64-lane netlist by the rule
of section Floorplan, and the pins stand at other places along its edges. Release 2.0 is therefore not a drop-in replacement for release 1.5
or 1.6. Its planned size is about 55,000 placed standard cells, from the
64-lane layout of run 024, which had no fine gates (section Planned size).

Every cycle count in this document that does not depend on LANES holds for
release 2.0. Sweep 0 starts 4,375 cycles after the first start, and a lag
is written to its bank 5 cycles after its take, as at 32 lanes. The figures
that depend on LANES are given below for both lane counts, worked out from
the parameters and generate blocks of the sweep control, upper queue,
correlator, lag accumulator and peak unit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 32 lanes (releases 1.5 and 1.6)
     - 64 lanes (release 2.0)
   * - Sweep step S = 256 / LANES, and the blocks whose upper envelopes
       are swept
     - 8, blocks 16, 24, 32 and so on
     - 4, blocks 16, 20, 24 and so on
   * - Sweep length, and SWEEP_GAP_MAX with no gaps in the spectrum
     - 1,024 cycles
     - 512 cycles
   * - Lags taken from the window in a cycle
     - One
     - Two, an even lag and the next
   * - Pass time of N sweeps from the first start
     - 128 x (34 + 8N) cycles, about 5,400 for one sweep
     - 128 x (34 + 4N) cycles, about 4,900 for one sweep and 1.05
       million for 2048
   * - Window offset wrap, and read of each history bank
     - Every 32 and every 64 cycles
     - Every 16 and every 32 cycles
   * - History bank accesses in a sweep, in steady state
     - 21 (even bank) and 20 (odd bank) in 1,024 cycles, 20.5 a bank or
       about 2% of the cycles
     - 19 and 18 in 512 cycles, 18.5 a bank or about 3.6% of the cycles
   * - Lag bank accesses at full load
     - Each bank in 2 of every 4 cycles, the read and the write of its
       own lag
     - Every bank in every cycle, the read of a lag pair and one cycle
       later its write, while the next pair is read from the other two
       banks
   * - Upper queue (LANES / 16 + 2 entries)
     - 4 entries, gates g_entry[0..2] and g_entry[3]
     - 6 entries, gates g_entry[0..4] and g_entry[5]
   * - Correlator
     - 32 products in one reduction tree of 32 inputs, funnel output 32
       samples wide
     - 64 products in two reduction trees of 32 inputs each, one for
       each lag of the pair, funnel output 33 samples wide
   * - Values into the peak unit in a cycle
     - One
     - Two. The odd lag wins only if it is strictly larger, so a tie
       still goes to the lower lag.
   * - Fine clock gates, and flops behind them
     - 78, 4,385
     - 80, 4,929
   * - SRAM currents for the drop analysis at 941 ps (history bank, lag
       bank, slice buffer)
     - 3.0, 1.2 and 0.4 mW, 12.4 mW for the ten macros
     - 5.5, 2.4 and 0.4 mW, 22.2 mW for the ten macros

Each reduction tree adds its 32 products in four groups of eight and then
the four group sums, as at 32 lanes. The flops behind fine gates are counted
from the register widths in the RTL. At 64 lanes they gain two queue
entries of 256 flops, and the peak unit's input gate holds 74 flops (the
lag index and two values) instead of 42. The 64-lane SRAM currents are the
32-lane ones times each macro's accesses per cycle at 64 lanes over those
at 32, rounded up. That ratio is 2.0 for a lag bank, 1.805 for a history
bank (18.5 / 512 against 20.5 / 1,024) and 1.0 for a slice buffer.

A pass of more than one sweep takes other blocks than at 32 lanes, so its
results differ from those of release 1.5 for the same spectrum. The
reference model writes the expected results for each lane count. The
testbench reads the lane count from ID, and at 64 lanes its workload run
prints FIGURE lanes 64 and FIGURE sweep_cycles 512, whose product keeps the
throughput target of 32768. Release 2.0's bench has release 1.5's ten runs
and one more lag_banks run, on other cases:

    +test=lag_banks +seed=11 +cases=tests/cases/repeat4

The lag_banks run stops a pass in its third sweep only on a case whose
sweeps all add the same C(l), which needs windows that repeat every S
blocks. The peak_tie case of tests/cases repeats every 8 blocks, so the
model writes it again for this run with windows that repeat every 4 blocks
(design review L2).

Resets
------

Each reset asserts asynchronously into a reset synchronizer, a chain of two
flops with asynchronous set or clear, and is released synchronously. Behind
it the logic uses synchronous resets, because no ASAP7 scan flop has an
asynchronous reset, and datapath registers that need no reset have none.
Every gated unit has a synchronizer of its own, placed by the unit, so its
reset asserts with the pin and fans out from a flop next to it. The register
file and the clk side of the register port share one, so they leave reset
in the same cycle. A last synchronizer brings rst_n into the cfg_clk domain:
while it is active the port does not take the core's answer, because a core
reset can clear an access that the core had already performed. The request
then stays up, and the core performs it again once it leaves reset, so an
acknowledged access always has its effect.

The minimum length of each reset follows from the clock edges that it must
cover while asserted. These are edges of both clocks, so each minimum is
given in time and in clk cycles, and holds only with both clocks running.
The count rests on three properties of the RTL. Every crossing is a
two-flop synchronizer. The core's answer flop is gated by the synchronized
request, so no answer rises once the core has seen the request low. The
longest access, a LAG_VALUE read, keeps the core busy for 6 clk cycles from
its start to its completion, against 2 for any other access.

* Core: the synchronizer outputs assert at once, the coarse clock gates'
  enable latches take one clk edge, and the gated flops clear on the next
  edge: 2 edges. The first clk edge also clears the core's answer, and the
  port must see it low by the time its copy of the core reset releases, two
  cfg_clk edges after the pin rises, so the pin must stay low for at least
  one clk cycle. Otherwise cfg_ack would rise for an access whose effect
  the reset has cleared. The request synchronizer must also lose a request
  flop that the register port could still hold from before the reset,
  which is the only state that the core shares with the other domain, and
  that takes 2 edges. In all, the core reset must cover 2 clk cycles.
* Register port: the synchronizer output asserts at once and the port
  logic clears on the next cfg_clk edge, which drops the request. The core
  sees the drop within 2 clk cycles, and an access that it started just
  before then is busy for up to 6 clk cycles more. A new request must not
  reach the core before that access completes, or the core would take the
  completion as the new request's answer: cfg_ack rises, and the new access
  is never started. The third cfg_clk edge after the pin rises is the
  first that can take a new request, and the request needs at least one
  clk cycle more to pass the synchronizer, so the reset must cover
  2 + 6 - 1 = 7 clk cycles. The port must also see the old answer fall
  before that third edge, one cfg_clk cycle and 3 clk cycles after the pin
  falls, which the 32 ns cover at short clk periods and the clk cycles at
  long ones.

Both resets therefore have a minimum of 32 ns and 8 clk cycles, with both
clocks running. The eighth clk cycle allows for an edge that a
synchronizer's first flop misses. At the rated periods the 32 ns govern,
which are 8 cfg_clk cycles and 34 clk cycles at 941 ps or 40 at 800 ps,
and they cover the register port's needs more than twice over. From a clk
period of 4 ns the 8 clk cycles govern.
The port's record of cfg_req having been low is kept out of its reset, so
that a request held across a reset is not performed twice.

Scan
----

There are 16 chains within 5% of each other in length. After the floorplan
every flop but the reset synchronizers' is swapped for its SDFH twin, and
after global placement the chains are stitched by location. A chain may pass
once from clk flops to cfg_clk flops through a DLLx1 lockup latch, and no
chain ends on a synchronizer's first stage. scan_en has its own buffer tree.
The scan ports stand in the RTL with scan_out tied low. Once the clock tree
is built each chain is reordered so that the flops of one leaf follow each
other, which spares the hold buffers of links between leaves. Release 1.2
takes the leaves in the tree's own order, deepest branch first and each level
by descending arrival, and keeps each chain's first flop first, since
scan_in's hold counts from the mean arrival. Each part of a chain on one
side of its lockup latch is reordered apart, and its last flop stays last.

Floorplan
---------

The core is sized for 46% starting utilization, counting standard cells,
taps and macros over the core area, as measured on the synthesized netlist,
with an aspect ratio between 1.0 and 1.3. Data flows from west to east and
the results leave to the south.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Position (first cut)
     - Contents
   * - West strip
     - x 0 to 43
     - Spectrum input registers and capture, the four slice buffers in a
       column with pin edges facing east, IFFT, envelope.
   * - History column
     - x 45 to 82, middle of the height
     - The two history banks stacked, abutted or 14 um or more apart, pin
       edges facing east.
   * - Correlator
     - x 84 to 130
     - History word register, window, funnel, upper queue, products and
       tree against the history pin edges, then the accumulator and peak in
       front of the lag banks.
   * - East edge
     - x 131.6 to 140, full height
     - The four lag banks abutted in one column flush with the east edge,
       pin edges facing west.
   * - South strip
     - x 0 to 125, y 0 to 20
     - Register file, crossings, sweep control, status.

The first synthesis fixed the outline (runs 001 and 002), and the frozen RTL
gives the same one. At LANES 32 the netlist has 5,748.4 um2 of standard
cells and 4,789.1 um2 of macros (run 022), and with the taps that is 46% of
a core of 135.972 x 170.100 um (23,128.8 um2,
aspect 1.251). The core needs at least 168 um of height for the lag banks,
and 170.1 um is the next row boundary above it with room for their gaps. A
margin of 3.78 um on every side holds the supply ring, so the die is
143.532 x 177.660 um. The macros stand as follows, in core coordinates:

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
     - Orientation
   * - Slice buffers, stacked with 0.128 um gaps
     - 0 to 6.08
     - 62.51 to 107.69
     - mirrored, pins east
   * - History banks, stacked with a 0.096 um gap
     - 45.0 to 78.25
     - 38.22 to 131.92
     - mirrored, pins east
   * - Lag banks, stacked with 0.096 um gaps
     - 127.61 to 135.97
     - 0.01 to 168.30
     - as drawn, pins west

A band of 3 um in front of the history pin edge and one of 2 um in front of
the slice buffers' pin edge take only buffers, so the pin escapes and the
hold buffers of the write side have room.

Every macro has its pins on its west edge on M4, so the slice buffers and
history banks are mirrored to face east. The four lag banks are 4 x 42 um =
168 um tall, which sets the least core height, and the history banks are
33.25 um wide, so their column is 37 um. The history banks bring 1,042 pins
to one edge, the densest wiring of the block, so the window registers stand
right at that edge. Their read side has no hold risk, while the write side
(wd_in, addr_in, we_in, ce_in, 50 ps of hold) needs room for hold buffers.
Only an 8-bit sample stream crosses from the envelope to the history word
register. The accumulator's sum fans out over the lag bank column. The
spectrum pins are spread over the west edge in lane order, and the register
port, status, clocks and scan pins are on the south edge with clk near its
middle.

Planned size
~~~~~~~~~~~~

The first estimate put the block at about 50,000 placed cells. The layout
places fewer, and the planned size at LANES 32 is about 45,000 placed
standard cells (45,081 in run 022). A placed standard cell is any cell in the
rows except taps, endcaps and fill. The ten SRAMs are counted apart, so the
synthesized count is the netlist's cells less its ten macros.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized
     - Flops
     - Added by the layout
     - Placed
     - Taps and endcaps
     - Core / die (um2)
     - Run
   * - 16
     - 35,651
     - 7,100
     - 3,745
     - 39,396
     - 2,869
     - 21,950.6 / 24,267.4
     - 024
   * - 32
     - 40,859
     - 7,774
     - 4,222
     - 45,081
     - 3,024
     - 23,128.8 / 25,499.9
     - 022
   * - 64
     - 49,168
     - 8,955
     - 5,203
     - 54,371
     - 3,366
     - 25,858.5 / 28,362.2
     - 024

All the figures are measured, the placed counts on the routed layout after
the last hold repair. The layout adds about 10.5% to the synthesized count at
each width. Of the 4,222 cells that it adds at 32 lanes, 1,737 are hold
buffers (1,250 after the clock tree and 487 after global route), 1,657 are
buffers of design and setup repair (453 of them the scan_en tree), 426
buffer the ports and 365 form the clock tree, the SRAMs' own clock buffers
included. Tie cells and the scan chains' lockup latch and end drivers add 43
more. Placement removes 100 synthesized buffers and inverters, and the setup
repair after the tree rebuilds 344 cells of logic as 438, which gives the net
4,222.

Release 1.2's layout of the same netlist places 43,894 cells with 512 hold
buffers, because its clock tree plans the arrivals that the hold repair had
paid for with buffers (run 028).

The outline follows the utilization, so another width changes the die. At
64 lanes the die is 28,362.2 um2, above the 25,500 um2 that the outline of
32 lanes meets. At 16 lanes the lag-bank column sets the core height, the
utilization falls to 45.3%, and the core comes out 1.301 high over wide,
which the floorplan check fails against its 1.0 to 1.3 (run 024).

Power grid
----------

Signals route on M1 to M7. The supply straps are on M8 (horizontal) and M9
(vertical), and the block's supply pins are its M9 straps. M8 runs only in
the core ring, and in releases 1.0 and 1.1 over the SRAMs too: a horizontal
M8 strap over the rows lies along a rail of the other supply and blocks
that rail's via stacks to M9, so the rails reach M9 directly. Below M8 the
supply is only the M1 and M2 cell rails and the via stacks that join the
rails and the macros' M4 pins to M9. Each stack takes tracks on M3 to M7, so
the M9 straps keep 3 um clear of the history pin edges. Static IR drop must
stay within 3% on each rail, of which the block takes 2.5% from the top
level's supply connection down and the top keeps the other 0.5%
(Lintonite-CDE integration, Supply connection), with the specification's
SRAM currents. In the 1.0625 GHz grade they are 3.0 mW for each history
bank, 1.2 mW for each lag bank and 0.4 mW for each slice buffer. Section
Speed grades gives those of the 1.25 GHz grade, and section 64-lane
derivative those of release 2.0.

The grid generator drops a macro stripe's stack wherever its M8 pad would
come near an M8 strap of the macro grid, of either rail, and even one that it
trims away later. Release 1.0 therefore left bands of two or three stripes of
each rail without a stack every 5.4 um, and release 1.1 added those stacks by
a metal-only ECO on the routed database (eco/). Release 1.2 draws no M8 over
the SRAMs at all, so the grid script itself gives every M4 supply stripe a
stack at every M9 strap of its rail that crosses it, 1,288 stacks on the
ten macros, and it stops the flow if any stripe has none. M8 is then left only in the
core ring, and the M9 pair over the lag-bank column reaches the rest of the
grid through the ring (run 027).

Clock plan
----------

The clock enters at the middle of the south edge, and every unit's tree
starts there. The nine coarse gates stand in a block of three rows right
inside the core at the clk pin, so the port drives only a few microns of
wire and no ungated buffer sits between the pin and a gate's input. While the
estimator is disarmed only that stub, the gates' clock pins and the small
ungated tree of the register file and the crossings toggle. The gates are
sized up from the wrapper's ICGx1 to ICGx4 in the layout, since each one
drives the root of a tree that reaches across most of the core. Their
trunks run on M5 to M7, away from the SRAMs' M4 pin escapes. Flops stay LVT.

The tree is built for power. In release 1.3 and 1.4 every gate is open on
every cycle of the load window, so gating saves nothing there. The network's
power is then the sink pins' (2.12 mW for 7,774 clock pins, the same in any
tree), the wires', the
tree's own input pins' and the cells' internal energy, and leakage is a few
microwatts. The tree builder works with SLVT buffers of BUFx4 to BUFx12f,
which are about a sixth faster than LVT at SS and give a short,
well-balanced tree with the leads below. Once it stands, the 291 buffers
that drive register clock pins, which carry about 60% of the cells'
internal energy, are put on their LVT twins in place. This costs about 7 ps
of insertion delay and saves about 0.2 mW at full load against the same
tree in SLVT. Release 1.2's tree had SLVT cells throughout, up to BUFx24,
and took 1.0 mW more (run 030).

Two groups of sinks are planned ahead of the rest:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Lead at SS
     - Reason
   * - Registers behind the spectrum inputs (353 that the hook finds)
     - 15 ps
     - The spectrum's minimum input delay is 0 at the mean clock arrival of
       all 7,701 registers on clk, which these few move by under 1 ps. A
       capture register clocked at or after the mean needs one or two hold
       buffers behind its input buffer at FF.
   * - History banks
     - 50 ps
     - An SRAM holds its inputs for 50 ps. The banks take 264 write pins each
       from flops a few microns away, which needed hold buffers at most of
       them with the banks clocked at their flops' level.

The slice buffers and lag banks get no planned lead. They stand at the west
and east edges, where a lead would delay every other tree. Every SRAM clock
pin stays on its unit's gated net, and the tree builder builds the planned
latencies as skew. Hold binds at FF, where the leads come out smaller. In
release 1.3, measured against the mean register arrival, the spectrum
registers are 10.2 to 21.9 ps ahead at SS and 3.6 to 14.7 ps ahead at FF,
and the history banks 46 to 47 ps ahead at SS and 28 to 29 ps at FF. The
other SRAMs come out ahead as well, since their large clock pins sit higher
in their units' trees: the slice buffers 16 to 27 ps and the lag banks 10 to
32 ps at SS (3 to 19 ps at FF). In release 1.3's tree the spectrum lead no
longer saves hold buffers (a trial without it had 79 fewer), but that trial's
tree took 0.3 mW more clock power, so the lead was kept on the power figure
(run 030). The scan chains are reordered once the tree stands, leaf by leaf
in the tree's own order, with each chain's first flop kept first (Scan).

Release 1.5 keeps this plan and adds the 78 fine gates (Fine clock
gates). Each fine gate is placed at the centre of the registers on its gated
net, once placement is done and before the tree is built, so its own tree
stays short, and the coarse gate's tree reaches it as one more sink. The
wrapper's ICGx1 in RVT took 36 ps from clock to gated clock at SS, and the
tree builder matched that on every free branch. The fine gates are
therefore put on ICGx2 in SLVT, which brought the mean register arrival
from 229.6 to 218.0 ps at SS (run 037). At full load most of the fine gates
are closed on most edges, so the sink pins behind them no longer set the
network's power. Two settings differ from release 1.4's floorplan and
plan, both for the new placement. The soft keep-out in front of the history
banks' pin edge is 4.5 um deep (3.0 um before), because a tree buffer and
logic at the junction of the two banks left one gcell edge over capacity at
global route. The spectrum registers' lead is 20 ps (15 ps before), because
the tree built the 15 ps lead only 3 to 8 ps ahead of the later mean at FF,
which cost up to 690 hold buffers on the spectrum inputs (run 037). The
tree then built it 15 ps ahead of the mean at SS with its earliest leaves
23 ps ahead, which put the register skew at 36.1 ps against release 1.5's
aim of 35 ps. A timing ECO on the routed database gives the first buffer
below the capture gate the LVT master of its cell (the tree builder makes
it SLVT), which moves the capture tree 4 ps later at SS: the lead is about
11 ps, the skew 32.1 ps, and the spectrum's hold at FF, with its buffers in
place, stays above 6 ps (run 038). Release 1.6 builds its tree with the
same plan and settings for 800 ps, and its ECO leaves the capture tree as
built (section Speed grades).

Release 1.2 has the same gates and leads on an SLVT tree of BUFx4 to
BUFx24 (run 028). Release 1.0 and 1.1 have the older plan: the gates in a
cluster below the history banks, LVT trees, and the SRAMs hung on the
register tree after it was built, each through a buffer of its own (runs 008
to 017).

Verification
------------

The reference model in model/ is bit-exact to this document, and writes the
test cases in tests/cases/. The testbench is written from this document and
the interface document, checks the block against the model's results, and
has at most twelve runs under 40 seconds together. Its workload run starts
disarmed with the spectrum streaming, arms, runs back-to-back sweeps, and
prints FIGURE sweep_cycles and FIGURE lanes together with the idle and load
windows that the power figures use. The RTL asserts the 14-cycle update
bound and that no lag bank is read and written in one cycle. The design
review table (Lintonite-CDE design review) names the test or run that
covers each finding.

There is one level, cde, so flat timing across a hierarchy does not apply.

RTL freeze
----------

The RTL is frozen at commit ca9ca1c with LANES = 32. The outline that the
46% starting utilization gave is a die of 143.532 x 177.660 um (25,500 um2)
around a core of 135.972 x 170.100 um (23,128.8 um2). A later change to the
RTL needs a reason from a report, a review finding or a failing test, and
is recorded with it.

Release 1.4 changes the RTL once, for design review C8. The bank enable
registers of the lag accumulator and the history unit take access_next
(section Macro enables), which the register file gives from the next states
of pass_busy, pass_clear and lag_rd_window. No register is added. The
failing enable checks of the frozen RTL give the reason. As an ECO, the
change leaves rtl/ and tb/ frozen: it is eco/bank_enables.patch, which make
applies to a copy of them, and the layout carries it as an ECO on release
1.3's routed database.

Release 1.6 keeps release 1.5's RTL unchanged and synthesizes it for 800 ps
(section Speed grades). Release 2.0 also leaves rtl/ unchanged and builds
it at 64 lanes through a copy with the top's default at 64 (section 64-lane
derivative).
