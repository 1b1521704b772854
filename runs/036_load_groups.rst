Run 036: register groups at full load, before the fine gates
=============================================================

Release 1.4 keeps every unit's coarse gate open for the whole sweep, so at
full load each flop of a unit sees every clk edge whether it loads or not
(run 031's table by unit). This run splits the flops of the eight busiest
units into register groups, measures on the RTL how often each group loads
and how often its data change, and chooses the groups that get a clock gate
of their own in release 1.5. It was written before any change to the RTL.

Both monitors wrap the testbench as a second top and run the workload run
(``+test=workload +seed=1``, 32 lanes) on release 1.4's RTL, with the load
window of ``make power-split`` (7,437 to 21,890 ns, 15,359 clk edges):

* ``make group-activity-holding`` (scripts/group_activity_holding.sv and
  .py) for the envelope, history, upper queue, peak and sweep control units;
* ``make group-activity-pipeline`` (scripts/group_activity_pipeline.sv and
  .py) for the IFFT, the correlator and the lag accumulator.

Their outputs, as they came from release 1.4's RTL in this tree, are
runs/036_groups_holding.txt and runs/036_groups_pipeline.txt, written by
those targets. Each runner fails on a missing group line or an empty window,
and each negative target (``make group-activity-holding-negative``,
``group-activity-pipeline-negative``, a window after the end of the run) was
seen to fail.

The rule for the choice: every group of the five units that hold (upper
queue, peak, history, sweep control, envelope) is gated unless it loads on
most edges, and a group of the IFFT, correlator or lag accumulator is gated
where it loads on at most half of the edges. Several pipeline groups load
on 7,680 of the 15,359 edges (50.003%). The IFFT reads a slice set for 64
of every 128 cycles, and the window is one edge short of 120 such periods,
so these groups load on exactly half of the edges in the steady state. They
are read as one half and gated on both sides of the rule.

After the RTL change, the review of release 1.5's change (design review,
finding H5) corrected one row: the sweep control's start_pipe is gated under
the start gate, as the text below that table says and the 459 gated flops
count.

Predicted saving
----------------

============  =====  ===========  ===============
Unit          Gates  Gated flops  Net saving (mW)
============  =====  ===========  ===============
upper queue       4        1,024            1.882
envelope         41          941            1.458
sweep ctrl        7          459            0.816
history           5          279            0.509
peak              2          181            0.285
IFFT             13          923            1.051
correlator        1          512            1.131
lag accum         5           66            0.151
Total            78        4,385            7.283
============  =====  ===========  ===============

The prediction takes release 1.4's 23.208 mW at full load to about 15.9 mW,
against the target of 19.5 mW. It is an upper bound, for the reasons that
each part gives below. The measured saving by unit is in the release run of
release 1.5.

Register groups of the holding units before fine gating
-------------------------------------------------------

The envelope, history, upper queue, peak and sweep control units hold most
of their flops on most edges at full load. Their flops were split into
groups that share one load condition, which is the condition under which the
flop's always_ff block can assign a value other than the present one, reset
and pass_clear included. The group counts below are at LANES = 32, and the
groups of each unit add up to the unit's flop count in release 1.4's
synthesis (1,028, 184, 299, 571 and 953).

Activity was measured on release 1.4's RTL (rtl/) over the load window of
the workload run (``+test=workload +seed=1``, 32 lanes), 7,437 to 21,890 ns,
which holds 15,359 rising edges of each unit's clock. The monitor
(scripts/group_activity_holding.sv) binds no code into the design. It wraps
cde_tb as a second top, evaluates each group's load condition at every
rising edge of the unit's coarse-gated clock inside the window, and compares
the group's flops before the edge with their values at the falling edge. It
was run by ``make -f Makefile -f scripts/group_activity_holding.mk
group-activity-holding RELEASE=1.3`` (the runner scripts/group_activity_holding.py
first reads the window from the workload run's FIGURE lines). The runner
fails when a group line is missing or the window holds no edge. Its
negative target, with a window of 10 to 20 ms that lies after the end of
the run, failed with ``FAIL group_activity no clock edge in the window``,
and a copy of the monitor without the peak unit's input group failed with
``FAIL group_activity no line for u_peak input``.

"Load %" is the share of the 15,359 edges on which the load condition is
true, and "change %" the share after which at least one flop of the group
holds another value. A group is gated unless it loads on more than half of
the edges in the steady state of the workload.

The first issue of these tables came before the RTL change. Three rows were
corrected once the gates were drawn, and measured again on release 1.4's RTL
with the same run: the upper queue's count loads on every edge, the sweep
control's start_pipe is a group of its own, and started_any and gap_max
form a group apart from first_start and last_start.

Envelope
~~~~~~~~

The slice buffer has one load condition per word (``e_valid`` and
``write_address`` equal to the word), so each of its 32 words is a group.
All 32 are written by one always_ff block in release 1.4, so a gate per word
needs that block split into one block a word with the same condition.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Flops
     - Load condition
     - Load %
     - Change %
     - Gated
   * - shift
     - shift
     - 5
     - clear
     - 0.000
     - 0.000
     - yes, loads on 0.000 %
   * - valid
     - power_valid, e_valid, level_valid, scaled_valid, sample_valid
     - 5
     - every edge
     - 100.000
     - 7.813
     - no, loads on 100 %
   * - power
     - power_x, power_y
     - 44
     - ifft_valid
     - 50.003
     - 49.906
     - yes, 50.003 %, one half of each block period
   * - energy
     - e
     - 23
     - power_valid
     - 50.003
     - 49.808
     - yes, 50.003 %, one half of each block period
   * - write
     - write_index, write_mode, sum
     - 34
     - clear or e_valid
     - 50.003
     - 50.003
     - yes, 50.003 %, one half of each block period
   * - mean
     - mean
     - 23
     - slice_end
     - 1.563
     - 1.465
     - yes, loads on 1.563 %
   * - word0 to word31
     - buffer[0] to buffer[31]
     - 32 x 23
     - e_valid and write_address = word
     - 1.563 each
     - 1.563 each
     - yes, each loads on 1.563 %
   * - read
     - read_active, read_t, read_mode
     - 7
     - clear, slice_end or read_active
     - 50.785
     - 50.785
     - no, loads on 50.785 %
   * - level
     - level_upper, level_t, level_negative, level_magnitude
     - 30
     - read_active
     - 50.003
     - 50.003
     - yes, 50.003 %, one half of each block period
   * - scaled
     - scaled_upper, scaled_t, scaled_negative, scaled
     - 16
     - level_valid
     - 50.003
     - 50.003
     - yes, 50.003 %, one half of each block period
   * - output
     - env_upper, env_t, env_sample
     - 14
     - scaled_valid
     - 50.003
     - 50.003
     - yes, 50.003 %, one half of each block period
   * - block
     - env_block
     - 16
     - clear, or a lower sample 31 leaving
     - 0.781
     - 0.781
     - yes, loads on 0.781 %

The pipeline groups at 50.003 % load on 7,680 of the 15,359 edges. The
IFFT delivers 64 samples in every 128 cycles, so their steady-state share is
exactly one half, and the window holds one loading edge more than idle ones.
Exactly one half is not most edges, so they are gated, as the IFFT stages
that load on the same edges are. Their six gates save about 0.13 mW (161
flops at half activity, less six gates), which the prediction below adds to
the envelope's row.

History
~~~~~~~

The word register loads one 8-bit sample at a time. Its samples are gated
by quarters of the word (``env_t[4:3]``), which keeps a gate in front of 64
flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Flops
     - Load condition
     - Load %
     - Change %
     - Gated
   * - quarter0 to quarter3
     - word[64q+63:64q]
     - 4 x 64
     - lower_sample and env_t[4:3] = q
     - 6.250 each
     - 4.981 to 5.469
     - yes, each loads on 6.250 %
   * - status
     - word_done, write_pending
     - 2
     - every edge
     - 100.000
     - 1.563
     - no, loads on 100 %
   * - block
     - word_block, write_bank, write_address
     - 23
     - word_end
     - 0.781
     - 0.781
     - yes, loads on 0.781 %
   * - bank
     - even_ce, odd_ce, window_load, even_we, odd_we, even_addr, odd_addr
     - 18
     - every edge
     - 100.000
     - 10.932
     - no, loads on 100 %

Upper queue
~~~~~~~~~~~

Each entry is a group. Its load condition is the OR of its 32 samples'
conditions, ``write`` with ``target`` equal to the entry, or
``upper_release`` for every entry but the last.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Flops
     - Load condition
     - Load %
     - Change %
     - Gated
   * - count
     - count, filling
     - 4
     - every edge (count takes its sum on every edge)
     - 100.000
     - 0.286
     - no, loads on 100 %
   * - entry0, entry1, entry2
     - entry[0], entry[1], entry[2]
     - 3 x 256
     - entry targeted by write, or upper_release
     - 0.091 each
     - 0.000
     - yes, each loads on 0.091 %
   * - entry3
     - entry[3]
     - 256
     - entry targeted by write
     - 3.125
     - 0.208
     - yes, loads on 3.125 %

The workload's case repeats every 8 blocks, so upper_release shifts equal
entries and only entry 3 changes.

Peak
~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Flops
     - Load condition
     - Load %
     - Change %
     - Gated
   * - control
     - in_valid, in_last, peak_done
     - 3
     - every edge
     - 100.000
     - 0.000
     - no, loads on 100 %
   * - input
     - in_index, in_value
     - 42
     - writeback_valid and writeback_final
     - 0.000
     - 0.000
     - yes, loads on 0.000 %
   * - peak
     - need_above, previous, peak_lag, peak_value, peak_below, peak_above
     - 139
     - reset, pass_clear or in_valid
     - 0.000
     - 0.000
     - yes, loads on 0.000 %

The load window ends before the last sweep's write-back, so the peak unit
sees no final value in it.

Sweep control
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Flops
     - Load condition
     - Load %
     - Change %
     - Gated
   * - configuration
     - sweeps_total, scale
     - 27
     - pass_clear
     - 0.000
     - 0.000
     - yes, loads on 0.000 %
   * - word
     - word_any, word_last
     - 17
     - reset, pass_clear or word_done
     - 0.781
     - 0.781
     - yes, loads on 0.781 %
   * - start
     - sweeps_started, next_need, pending_first, pending_final,
       window_base, issue_first, issue_final
     - 38
     - reset, pass_clear, start_now or start_pipe[1]
     - 0.195
     - 0.111
     - yes, loads on 0.195 %
   * - pipe
     - start_pipe
     - 2
     - every edge
     - 100.000
     - 0.293
     - yes, under the start gate (see below)
   * - control
     - read_start, read_next, take_start, pass_done
     - 4
     - every edge
     - 100.000
     - 6.439
     - no, loads on 100 %
   * - issue
     - issue_active, issue_count
     - 11
     - reset, pass_clear, start_pipe[1] or issue_active
     - 100.000
     - 100.000
     - no, loads on 100 %
   * - read
     - read_address, read_bank
     - 7
     - start_now or wrap_due
     - 3.125
     - 3.125
     - yes, loads on 3.125 %
   * - gap
     - started_any, gap_max
     - 33
     - reset, pass_clear or take_start
     - 0.098
     - 0.013
     - no, see below
   * - timing
     - first_start, last_start
     - 64
     - take_start
     - 0.098
     - 0.098
     - yes, loads on 0.098 %
   * - cycle
     - gap_count, pass_cycle
     - 64
     - every edge
     - 100.000
     - 100.000
     - no, loads on 100 %
   * - completed
     - sweeps_completed
     - 12
     - reset, pass_clear or sweep_written
     - 0.091
     - 0.091
     - yes, loads on 0.091 %
   * - product
     - dispersion_product
     - 26
     - peak_done
     - 0.000
     - 0.000
     - yes, loads on 0.000 %
   * - result
     - res_peak_lag to res_sweep_gap_max
     - 266
     - reset or pass_done
     - 0.000
     - 0.000
     - yes, loads on 0.000 %

The gap group loads on 0.098 % of the edges, but its always_ff block also
holds gap_count and take_start, which load on every edge. A gate would have
to cover that whole block and would then be open on every edge, so the gap
group stays ungated. The word and start groups share one always_ff block
with start_pipe, and one gate (start) covers all three. Its enable opens on
every edge where start_pipe can change, which an assertion checks (see the
gates below).

Predicted saving at load
~~~~~~~~~~~~~~~~~~~~~~~~

Each gated group saves its share of the unit's register power and of the
unit's clock tree, both taken in proportion to flop count, times the share
of edges on which its gate stays closed. The open share is the load share
above, except for the shallow enables, whose shares were measured by the
same monitor on the gated RTL: the upper queue's entries open on every
upper sample of a kept block number (3.216 %, 3.125 % for entry 3), the
sweep start gate on 1.074 % and the read address gate on 3.418 %.

Each ICGx1 costs about 3.0 uW. From the kit's TT Liberty
(asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib, 20 ps slew, 11.5 fF load) the cell
takes about 1.4 fJ of internal energy a cycle whether open or closed, or
1.47 uW at 1.0625 GHz, and its 2.19 fF clock pin takes 1.14 uW from the tree
above it at 0.7 V. About 0.4 uW is allowed for each enable's logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated flops
     - Gates
     - Registers (mW)
     - Clock tree (mW)
     - Gates and enables (mW)
     - Net saving (mW)
   * - u_upper_queue
     - 1,024
     - 4
     - 1.327
     - 0.567
     - 0.012
     - 1.882
   * - u_peak
     - 181
     - 2
     - 0.198
     - 0.093
     - 0.006
     - 0.285
   * - u_history
     - 279
     - 5
     - 0.332
     - 0.192
     - 0.015
     - 0.509
   * - u_sweep_ctrl
     - 459
     - 7
     - 0.617
     - 0.220
     - 0.021
     - 0.816
   * - u_envelope
     - 941
     - 41
     - 1.149
     - 0.432
     - 0.123
     - 1.458
   * - Total
     - 2,884
     - 59
     - 3.623
     - 1.504
     - 0.177
     - 4.950

The figures are an upper bound. The flops left ungated are the busy ones
(counters, valid bits), which draw more than the unit's mean per flop, and
the trunk from the coarse gate to the new gates keeps toggling, so the
measured saving will be lower.

Fine clock gates of the IFFT, correlator and lag accumulator
-------------------------------------------------------------

In the load window every coarse gate is open, so each flop of these three
units sees every clk edge even when it holds its value. Here the flops of each
unit are split into register groups, each a pipeline stage or the registers
with one load condition, and the activity of each group is measured at full
load. A group gets a clock gate of its own when it loads on at most half of
the load-window edges, and stays on the unit clock otherwise.

The shares come from the workload run (``+test=workload +seed=1``, 32 lanes)
on release 1.4's RTL, over its load window of 7,437 to 21,890 ns, which holds
15,359 clk edges. The monitor ``scripts/group_activity_pipeline.sv`` counts,
on every edge of the unit's clock in the window, whether the group's load
condition held before the edge and whether any of its flops changed on it.
It was run with ``make -f Makefile -f scripts/group_activity_pipeline.mk
group-activity-pipeline``, and its negative target, a window after the end of
the run, fails as it must. The flop counts are those of release 1.4's RTL
synthesized at 32 lanes (``make synth RELEASE=1.3``), which match the unit
totals of 2,538, 1,433 and 126. Synthesis drops a few constant or unread
bits that the RTL declares, and the monitor counts the RTL's bits:

* IFFT stage 1 products, 6 constant bits (138 declared, 132 kept);
* IFFT stage 2 products, 4 constant bits (88 declared, 84 kept);
* the correlator's four phase bits, constant at 32 lanes;
* the lag accumulator's settle count (4 bits), read only by an assertion.

"Load" is the share of edges on which the always_ff block assigns anything
other than the register's own value, reset and pass_clear included, and
"change" the share on which at least one flop of the group changes.

IFFT
~~~~

The IFFT reads a slice set for 64 cycles every 128, so every register that
loads with the data (the read data register and the butterfly, product and
output registers of each stage) loads on exactly 64 of every 128 edges. The
window is one edge short of 120 block periods, so stages 1 to 4 count 7,680
loads in 15,359 edges (50.003%) and stage 0 and the read data register
7,679. Both are read as the block period's 50.0% and gated. The delay
lines keep shifting until their valid bits have left, SPAN edges after the
last input, so they load on more than half of the edges and stay on the unit
clock.

The twiddle count of each stage (out_count) goes with the butterfly register
that it indexes (group emit), and the input count goes with the delay line.
In stages 3 and 4 the output register takes the butterfly directly, so
stage 3's emit group is the twiddle count alone.

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 8 8 24

   * - Group
     - Registers and load condition
     - Flops
     - Load %
     - Change %
     - Gated
   * - read
     - slice_read, slice_read_set, read_count, every edge
     - 8
     - 100.00
     - 50.78
     - no, loads on every edge
   * - valid
     - read_pending, bin_valid, every edge
     - 2
     - 100.00
     - 3.13
     - no, loads on every edge
   * - bin
     - bin_data, read_pending
     - 44
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage0.line
     - in_count, line_data, line_valid, clear or line_shift
     - 789
     - 62.50
     - 62.50
     - no, 62.50%
   * - stage0.emit
     - out_count and the sdf registers, clear or emit_valid
     - 113
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage0.product
     - k1, k2, k3, sdf_valid
     - 134
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage0.out
     - out_data, rounded_valid
     - 48
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage0.valid
     - sdf_valid, product_valid, out_valid, every edge
     - 3
     - 100.00
     - 4.69
     - no, loads on every edge
   * - stage1.line
     - as stage 0
     - 428
     - 56.25
     - 56.25
     - no, 56.25%
   * - stage1.emit
     - as stage 0
     - 117
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage1.product
     - as stage 0
     - 132
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage1.out
     - as stage 0
     - 48
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage1.valid
     - as stage 0
     - 3
     - 100.00
     - 4.69
     - no, loads on every edge
   * - stage2.line
     - as stage 0
     - 215
     - 53.13
     - 53.13
     - no, 53.13%
   * - stage2.emit
     - out_count, sdf_data, sdf_turn, clear or emit_valid
     - 57
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage2.product
     - product, sdf_valid
     - 84
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage2.out
     - as stage 0
     - 48
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage2.valid
     - as stage 0
     - 3
     - 100.00
     - 4.69
     - no, loads on every edge
   * - stage3.line
     - as stage 0
     - 108
     - 51.57
     - 51.57
     - no, 51.57%
   * - stage3.emit
     - out_count, clear or emit_valid
     - 2
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage3.out
     - out_data, rounded_valid (emit_valid)
     - 48
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage3.valid
     - out_valid, every edge
     - 1
     - 100.00
     - 1.56
     - no, loads on every edge
   * - stage4.line
     - as stage 0
     - 54
     - 50.78
     - 50.78
     - no, 50.78%
   * - stage4.out
     - out_data, rounded_valid (emit_valid)
     - 48
     - 50.00
     - 50.00
     - yes, 50.00%
   * - stage4.valid
     - out_valid, every edge
     - 1
     - 100.00
     - 1.56
     - no, loads on every edge

The unit has 2,538 flops, 923 of them in the 13 gated groups.

Correlator
~~~~~~~~~~

Sweeps follow each other with no gap at full load, so the correlator issues a
lag on nearly every edge and its pipeline loads throughout. Only the window
register waits: each half takes a history word once every 64 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 8 8 24

   * - Group
     - Registers and load condition
     - Flops
     - Load %
     - Change %
     - Gated
   * - valid
     - take_active, aligned_valid, product_valid, group_valid, every edge
     - 4
     - 100.00
     - 0.02
     - no, loads on every edge
   * - take
     - take_index and tags, issue_valid
     - 13
     - 100.00
     - 100.00
     - no, 100.00%
   * - halves
     - half_even, half_odd, either window_load bit
     - 512
     - 3.12
     - 3.12
     - yes, 3.12%
   * - aligned
     - aligned samples and tags, take_active
     - 269
     - 100.00
     - 100.00
     - no, 100.00%
   * - product
     - products and tags, aligned_valid
     - 525
     - 99.99
     - 99.99
     - no, 99.99%
   * - group
     - group_sum, lag_index and tags, product_valid
     - 89
     - 99.99
     - 99.99
     - no, 99.99%
   * - sum
     - lag_sum, group_valid
     - 21
     - 99.98
     - 99.59
     - no, 99.98%

The unit has 1,433 flops, 512 of them in the gated group of window halves.

Lag accumulator
~~~~~~~~~~~~~~~

A lag's bank is read in one cycle and written in the next, so each bank's
address register loads on two of every four edges once the first sweep is
over, which only writes. The write reloads the address that the read set,
so the address changes on only a quarter of the edges. The readout registers
serve LAG_VALUE reads, which never come during a pass.

bank_we and bank_addr share one always_ff block, but bank_we loads on every
edge and bank_addr only on an access, so they are separate groups.

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 8 8 24

   * - Group
     - Registers and load condition
     - Flops
     - Load %
     - Change %
     - Gated
   * - control
     - readout_mode, readout_step, every edge
     - 3
     - 100.00
     - 0.00
     - no, loads on every edge
   * - readout
     - readout_bank, lag_rd_data, lag_rd_strobe or readout_step[1]
     - 34
     - 0.00
     - 0.00
     - yes, 0.00%
   * - valid
     - read_valid, write_valid, every edge
     - 2
     - 100.00
     - 0.01
     - no, loads on every edge
   * - read
     - read_index and tags, lag_valid
     - 13
     - 99.98
     - 99.98
     - no, 99.98%
   * - write
     - write_index, tags and sum_hold, read_valid
     - 34
     - 99.97
     - 99.97
     - no, 99.97%
   * - bank
     - bank_ce, bank_we, every edge
     - 8
     - 100.00
     - 99.97
     - no, loads on every edge
   * - address0 to address3
     - bank_addr of one bank, write, LAG_VALUE read or read of that bank
     - 4 x 8
     - 48.32
     - 25.00
     - yes, 48.32%
   * - settle
     - settle (assertion only), reset terms or not saturated
     - 0 (4 in RTL)
     - 0.00
     - 0.00
     - no, synthesis keeps no flop

The unit has 126 flops, 66 of them in the five gated groups.

Predicted saving at load
~~~~~~~~~~~~~~~~~~~~~~~~

A gated group saves its share of the unit's register power and clock tree
power on the edges that its gate no longer passes, and its gate costs its
own power and that of its enable logic. Both unit figures (release
1.4, ``make power-split``) are taken as divided evenly among the unit's flops, and a
gate as open exactly when its group loads, since every enable below is the
group's exact load condition.

Each ICGx1 is taken from the kit's TT Liberty (RVT, 0.7 V) at 1.0625 GHz,
20 ps input slew and 5.76 fF on GCLK. A cycle in which the gate is open costs
1.38 fJ of internal energy (0.55 fJ for the GCLK fall and 0.83 fJ on the clock
pin) and a closed one 0.34 fJ, and the clock pin's 2.19 fF adds 1.07 fJ of
switching every cycle. That gives 2.05 uW for a gate open half of the time
and 1.50 uW for one that stays closed. The enables are single flop outputs
or one OR gate, which toggle at most twice a block in the IFFT, and 0.3 uW is
counted for each lag bank's OR, which toggles about every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 14 14 12 12 14

   * - Unit
     - Gates
     - Gated flops
     - Registers saved (mW)
     - Clock tree saved (mW)
     - Gates (mW)
     - Enables (mW)
     - Net (mW)
   * - u_ifft
     - 13
     - 923
     - 0.841
     - 0.236
     - 0.027
     - 0.000
     - 1.051
   * - u_correlator
     - 1
     - 512
     - 0.877
     - 0.255
     - 0.002
     - 0.000
     - 1.131
   * - u_lag_accum
     - 5
     - 66
     - 0.077
     - 0.084
     - 0.010
     - 0.001
     - 0.151
   * - Total
     - 19
     - 1,501
     - 1.796
     - 0.576
     - 0.038
     - 0.001
     - 2.332

The prediction takes the block from 23.208 mW to about 20.9 mW, so the other
units' gates must save about 1.4 mW more to reach 19.5 mW.

The even split overstates the IFFT's saving a little, because the gated
registers there change on every load and spend part of their power on data,
which a gate does not save. For the lag accumulator the tree behind its
coarse gate also drives the four lag banks' clock pins, which stay on the
unit clock, so its tree saving is overstated too.

The five delay lines (1,594 flops) load on 50.8% to 62.5% of the edges and
stay on the unit clock by the rule above. Gated like the others, they would
save about 1.5 mW more by the same estimate.
