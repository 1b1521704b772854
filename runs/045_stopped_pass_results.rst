Run 045: results of a pass stopped in the cycle before its end
==============================================================

A pass stopped by ABORT, by a framing error or by ARM with ABORT in cycle
t + 7, the cycle before its normal end (t is the cycle in which the last lag
of the last sweep is taken), left the result registers right until the next
arm. From that arm on they read the stopped pass's results, as if it had
ended normally, although DONE was never set for it. The interface keeps the
last normal pass's results until the next pass ends normally.

Cause and mend
--------------

pass_done follows peak_done by one cycle and is high in the end cycle
t + 8. A stop that acts in cycle t + 7 clears BUSY at the end of that
cycle, and the edge that closes the sweep control's coarse clock gate is
the one that sets pass_done. The unit then keeps pass_done high behind the
closed clock. The next arm opens the gate for the clearing cycle, pass_done
opens the result gate, and the result registers load on the clearing edge,
on which pass_clear clears pass_done. An ARM with ABORT in cycle t + 7 keeps
the gate open and meets the same edge with pass_done in flight. The status
was already protected (the register file counts end pulses only outside the
clearing cycle), the result registers were not.

The result gate's enable and the result load now need pass_done without
pass_clear (rtl/cde_sweep_ctrl.sv). A stop in cycle t + 6 or earlier never
sets pass_done, and an ABORT in t + 8 loses to the end, as before.

Every register of the nine units behind a coarse gate was read for the same
pattern: a register that acts on a pulse held by a stopped unit, or in
flight at an ARM with ABORT, on the clearing edge. Valid and control flags
are cleared by pass_clear with priority. The registers below still load on
that edge, and each is loaded again before anything reads it:

================================================  ================================  ==========================================================
Registers (unit)                                  Loaded on the clearing edge by    Why the load has no effect
================================================  ================================  ==========================================================
res_* (sweep control)                             pass_done                         mended: the nine result registers
dispersion_product (sweep control)                peak_done                         loaded again by the next peak_done, one cycle before pass_done
first_start, last_start (sweep control)           take_start                        started_any is cleared, so the first sweep loads both again
pending_first, pending_final, window_base,        start_now, start_pipe             loaded again by the next sweep start before its first issue;
issue_first, issue_final, read_address                                              read_start and issue_active are cleared
peak_lag, peak_value, peak_below, peak_above,     in_valid                          the first lag of the next final sweep (index 0) is always
previous, in_index, in_value (peak unit)                                            taken, and need_above is cleared
bank_addr, bank_we (lag accumulator)              write_any, read_any               bank_ce is cleared, so no access uses them
read_index, write_index and their flags           lag_valid, read_valid             read_valid and write_valid are cleared
(lag accumulator)
data registers of the correlator, IFFT,           their stage's valid               the valid flags are cleared, and the data are overwritten
envelope, history word and upper queue                                              before the next valid (a history word and a queue entry
                                                                                    are rewritten byte by byte before their word is done)
================================================  ================================  ==========================================================

The result registers are the only registers whose clearing-edge load
reached anything that can be read or that the next pass uses. The bank
accesses on the clearing edge were closed by earlier work (design review C8
and F1) and are checked by the enable checks.

The stopped_results run
-----------------------

``+test=stopped_results +seed=17`` (tb/cde_tb.sv) was written from the
interface document. It learns t from a whole one-sweep pass of
lag_p137_1sweep and checks PASS_CYCLES = SWEEP_LAST + 32768 / LANES + 7,
leaves the results of a four-sweep pass (lag_m203_4sweeps) as the ones to
keep, and then stops the one-sweep pass by ABORT, by a framing error and by
ARM with ABORT, each acting in t + 7, then in t + 6, then an ABORT in t + 8
(the end wins: DONE and the new results), and an ABORT in t + 7 after a
core reset. After each stop it checks the pins and STATUS and reads the
nine result registers, re-arms and reads them again while the new pass
runs. Each aim is checked on the pins (BUSY and ERROR on the edge that ends
the aimed cycle, for ARM with ABORT the new pass's arm edge worked out from
its SWEEP_FIRST) and a stop that no try puts on its cycle fails the run.

On the RTL before the mend the run fails at 16, 32 and 64 lanes with 35
failures, the first being::

    stopped_results: PEAK_LAG after the re-arm that follows an abort in cycle t + 7: expected 0xffffff35, read 0x00000089

With the mend it passes at each lane count (4 to 6 s in the simulator).
It is in the sign-off's bench of releases 1.5, 1.6 and 2.0, in ``make
enable-check`` (seed 17) and in ``make lanes-run`` at 16 lanes (seed 18).
The sign-off fault stopped_pass_results (tests/faults) undoes the mend in
each of the three releases, and ``make enable-check-stopped-negative``
(in ``make ci`` and ``make checks-negative``) runs the run on it and must
see it fail with that line. The run's limits are in tb/README.rst.

Layouts
-------

The mend is in rtl/, which releases 1.5, 1.6 and 2.0 are built from, so
each was synthesized and laid out again by ``make layout`` with the same
flow variants, settings and ECO scripts (r15/r15eco, r16/r16eco,
r20/r20eco, 8 threads). Synthesis counted 40,759, 42,975 and 50,128 cells
with the SRAMs, against 40,577, 42,965 and 49,959 before: the mend itself
is one gate, and the rest is synthesis taking other choices on the new
netlist.

At its own area the new 2.0 netlist gave a core 0.054 um narrower, which
moved the pins. The r20 settings now name the first layout's core size
(144.396 x 180.630 um, as releases 1.5 and 1.6 name release 1.4's), and
with it the LEF of every product is byte for byte as before. The ports,
outlines and pins are unchanged for the top.

ECO stages, with the flow's parasitics::

    r15eco  before, SS: flop arrival mean 217.32 ps, skew 26.33 ps; capture registers 7.69 ps ahead of the mean
            swapped clkbuf_0__1889_ from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
            hold endpoints under 7.0 ps at FF: 0
    r16eco  hold endpoints under 10.0 ps at FF: 29 (26 spectrum inputs, 3 scan inputs), one BUFx2 each
    r20eco  before, SS: flop arrival mean 221.99 ps, skew 31.18 ps; capture registers 14.69 ps ahead of the mean
            after the swap: mean 222.20 ps, skew 26.56 ps, capture registers 10.28 ps ahead
            hold endpoints under 10.0 ps at FF: 0
    all     routing violations after the ECO: 0

Release 1.5's tree put the 353 spectrum registers only 7.7 ps ahead of the
mean at SS (15.2 ps in run 038), and the flow's hold repair put 904 buffers
on the spectrum inputs (222 in run 038). Its 1,172 hold buffers miss the
product's own aim of 900. This is the sensitivity that run 037 saw (3.0 to
14.2 ps of lead and 635 to 992 buffers from small changes of the same
floorplan); no setting was tried against it in this run, and timing, power
and the sign-off hold. ``make hold-classes`` (flow SPEF of r15):

=====================  ======
Class                  Buffers
=====================  ======
input_port_func        904
scan_q_to_si           129
same_clock_func        83
input_port_shift       38
sram_input             13
output_port_shift      5
total                  1,172
=====================  ======

Pictures: runs/045_layout_1_5.png, runs/045_layout_1_6.png and
runs/045_layout_2_0.png.

Model accuracy of the new views
-------------------------------

``make check-abstract`` on each product's new views (working tree) passes
every figure. The check now prints the largest difference of the models
from flat timing for each corner and input condition:

.. code-block:: text

   2.0 ss_driven: clock-to-output max -1.89 ps (cfg_rdata[19]), clock-to-output min +1.32 ps (sts_done), hold slack +7.05 ps (in_xi[6]), insertion delay +0.29 ps (cfg_clk rise), setup slack +2.73 ps (in_yi[86])
   2.0 ff_driven: clock-to-output max -0.89 ps (cfg_rdata[8]), clock-to-output min +0.63 ps (sts_done), hold slack +5.14 ps (in_xi[6]), insertion delay +0.35 ps (cfg_clk fall), setup slack +1.14 ps (in_yq[47])
   2.0 ss_ideal:  clock-to-output max +0.53 ps (sts_done), hold slack +0.01 ps, setup slack +0.01 ps
   1.5 ss_driven: hold slack +5.01 ps (in_yi[11]); ff_driven: hold slack +3.45 ps (in_yi[11])
   1.6 ss_driven: hold slack +4.75 ps (in_yq[8]);  ff_driven: hold slack +3.54 ps (in_yq[8])

Release 2.0's spectrum hold behind the budgets' driver is up to 7.05 ps
better in its models than in flat timing, against 8.3 ps on release 1.0's
views (run 011), so the integration notes now give each product's own
margin.

Release runs that failed
------------------------

Each product's release run clones a commit into an empty folder and runs
``make``, ``make signoff`` and ``make checks-negative`` for its RELEASE.
The first ones failed, each on a cause that this round exposed:

* Release 1.6 at 97f0563: the sign-off's design check failed on "bench/runs:
  13 runs (at most 12)". Release 1.6's list already held twelve runs, so
  stopped_results left its design.json (a54edcf); 1.6 runs it in ``make
  enable-check``, and its fault stopped_pass_results catches the undone
  mend there.
* Release 1.5 at 97f0563: SIGNOFF FAIL cde-r15 on fault s8, "the command
  fails without the fault". The floorplan check read each setting as the
  last line of flow/config.mk, and since release 2.0's settings (run 041)
  the last CORE_MARGIN is 2.0's 3.51 um, so releases 1.5 and 1.6 were
  measured against a core 0.54 um too wide (FAIL lag_column, also in the
  own check check-routed). No release run of 1.5 or 1.6 had run the faults
  since then. The check now takes the flow variant's own values
  (e5acbcd). ``make rtl-equivalence`` also failed: it proved release 1.5
  equal to release 1.4 register by register, and the mend makes the result
  registers differ on purpose. Its golden is now release 1.4's RTL with the
  same line mended (d244ac4); the proof passes and the negative still finds
  the narrowed start gate.
* Release 2.0 at 97f0563: SIGNOFF FAIL cde-l64 on fault s8, whose build
  stopped in macro placement (MPL-0034), because the named core size cannot
  hold the lag column above the south strip. The fault's patch now also
  takes out that setting (1de8496), and in a patched clone the floorplan
  check fails on utilization (43.6%) as the fault expects.

These runs were stopped or let finish; their figures equal those of the
runs below on the same databases.

Release runs
------------

The release runs cloned the commit named into an empty folder and ran
``make``, ``make signoff`` and ``make checks-negative`` with the product's
RELEASE, three at a time on the machine:

============  =========  ========  ================  =======================  ====================
Product       Commit     ``make``  ``make signoff``  Verdict                  ``checks-negative``
============  =========  ========  ================  =======================  ====================
2.0           1de8496    378 s     4,598 s           SIGNOFF PASS cde-l64     22 of 22, 337 s
1.5           d244ac4    162 s     4,177 s           SIGNOFF PASS cde-r15     23 of 23, 469 s
1.6           9591cd9    195 s     4,664 s           SIGNOFF PASS cde-1g25    23 of 23, 414 s
============  =========  ========  ================  =======================  ====================

.. code-block:: text

   SIGNOFF PASS cde-l64: 31 passed; not applicable: lock, antenna, levels   (faults 18 of 18, record 22 of 22)
   SIGNOFF PASS cde-r15: 31 passed; not applicable: lock, antenna, levels   (faults 17 of 17, record 22 of 22)
   SIGNOFF PASS cde-1g25: 31 passed; not applicable: lock, antenna, levels  (faults 16 of 16, record 22 of 22)

Release 2.0's ``make checks`` passed every own check. Release 1.5's passed
every one but check-routed, which still read the last CORE_MARGIN of the
flow settings (the same fault as the floorplan check's); with the fix
(4d48999), ``make check-routed RELEASE=1.5`` in the same clone passed
(lag_column "all four flush with the east edge"). Release 1.6's ``make
checks`` failed check-routed for the same reason (passed at 4d48999 in its
clone) and ``make ir-drop`` on VSS (below), and passed every other own
check. Release 1.6's first release run at e5acbcd was stopped by a kill
meant for another run, and was started again at 9591cd9.

Each run rebuilt the routed database byte for byte as the working tree
had it (sha256, first eight digits). Releases 1.3 and 1.4, built for
release 1.5's frozen check, and releases 1.2, 1.1 and 1.0, built by ``make
layout RELEASE=1.2`` (then 1.1, 1.0) in the clone of release 2.0 after its
run, are byte for byte those of run 044:

=======  ========  ========  ========  =======
Release  Database  odb       def       netlist
=======  ========  ========  ========  =======
2.0      r20eco    151f1505  15503f40  08a333ca
1.6      r16eco    d4333e79  b6c865b5  2e886222
1.5      r15eco    76662821  13cd10e7  7f1492f7
1.4      r14       2a92fc86  50a013a5
1.3      r13       af294e2a  b45a63a5
1.2      r12       f6291fc1  08e5208e
1.1      eco       9c103931  703f135d
1.0      base      d075610b  8b1e4559  8e4de1dc
=======  ========  ========  ========  =======

The later commits change only documents, records and runs/signoff.csv,
whose figures ``signoff run --only size,slack,power,routing,bench,sdc,
exceptions,constrained --record`` wrote for each product from the working
tree, on the same databases.

Figures
-------

Sign-off figures of the release runs, own-check figures of their ``make
checks`` and ``make power-split`` in the working tree, against each
product's release run before (runs 038, 039 and 042):

===============================  ===============  ===============  ===============
Figure                           1.5, 038 / 045   1.6, 039 / 045   2.0, 042 / 045
===============================  ===============  ===============  ===============
Cells synthesized (sign-off)     40,567 / 40,749  42,955 / 42,965  49,949 / 50,118
Placed standard cells            43,969 / 44,557  46,239 / 46,237  53,743 / 53,896
Setup at SS, func (ps)           +31.0 / +28.4    +32.0 / +30.6    +31.4 / +33.8
Hold at FF, func and shift (ps)  +7.9 / +9.3      +9.4 / +7.7      +10.0 / +8.7
Mean arrival, skew at SS (ps)    203.0, 32.1 /    208.9, 30.7 /    215.4, 27.8 /
                                 211.7, 21.1      210.3, 29.4      216.4, 23.9
Hold buffers, flow + ECO         635 + 1 /        670 + 3 /        635 + 3 /
                                 1,172 + 0        639 + 29         621 + 0
IR drop in the sign-off          1.54% / 1.54%    1.76% / 1.80%    1.31% / 1.31%
``make ir-drop`` VDD, VSS        2.11, 2.03% /    2.06, 2.20% /    1.47, 1.79% /
                                 1.64, 2.39%      2.00, 3.49%      1.06, 1.59%
Full load, idle (mW)             16.886, 0.931 /  20.593, 1.228 /  21.185, 1.046 /
                                 17.112, 1.120    20.426, 1.149    21.186, 1.017
Whole workload run (mW)          10.724 / 10.934  12.804 / 12.669  10.572 / 10.576
Mutants, all and control         26/30, 18/20 /   29/30, 18/20 /   29/30, 19/20 /
                                 29/30, 18/20     29/30, 18/20     29/30, 19/20
===============================  ===============  ===============  ===============

Release 2.0's full load stays 0.13 mW inside 10% of its prediction. The
survivors are those of the earlier draws (15, 103 and 106 at 32 lanes, 15
and 106 at 64).

Release 1.6's supply drop
-------------------------

``make ir-drop`` (the top's straps every 12.5 um landing on the M9 straps,
the block's share 2.5% of the 3% limit) fails on release 1.6's new layout:

.. code-block:: text

   PASS ir_drop_VDD 2.00 % (14.0 mV) at clkbuf_leaf_14__1889_ (11.6, 85.0), block share 2.50 % of the 3 % limit; 35.1 mW, 196 source points
   FAIL ir_drop_VSS 3.49 % (24.4 mV) at clkbuf_3_0__f__1889_ (11.6, 84.8), block share 2.50 % of the 3 % limit; 35.1 mW, 196 source points

Run 039's layout of release 1.6 read 2.06 and 2.20%. The worst point is a
clock tree buffer on the west edge beside the slice buffers, 3.8 um from
release 1.5's worst point on the same floorplan and grid (VSS 2.39% at
941 ps), so release 1.6's tree put a buffer with more current where the
rails are weakest. The sign-off's own drop (1.80%, its limit 3%) passes.
The miss stands in signoff/pending, and release 1.6 is not signed off
under the project's rule, which wants the own checks to pass as well. A
denser M9 pitch for r16, as release 2.0 took in run 041, or a keep-out for
tree buffers in that corner would each need a new layout and sign-off,
which this round did not run.

Not checked, and open
---------------------

* Release 1.6's ``make ir-drop`` fails on VSS (above).

* Release 1.5 misses its own aim of 900 hold buffers (above).
* Release 1.6's sign-off bench keeps its twelve runs without
  stopped_results; ``make enable-check`` and the fault run it.
* Releases 1.0 to 1.4 keep the unmended result load; they are frozen and
  were not laid out again.
* The stopped_results run tries no core reset in t + 7 and no ARM with
  ABORT in t + 8, and its ABORT in t + 8 cannot show its own cycle
  (tb/README.rst, Limits).
* The other open items of run 044 are unchanged.
