Run 037: release 1.5, fine clock gates laid out on release 1.4's floorplan
==========================================================================

Release 1.5 is release 1.4's RTL with 78 fine clock gates in front of the
register groups that run 036 found holding at full load (Lintonite-CDE plan,
Fine clock gates). It is a new implementation, flow variant r15, which
``make`` now builds: a new synthesis, release 1.4's floorplan, macro places,
pins and grid from the same scripts, a new placement, release 1.3's clock
plan with each fine gate beside its registers, and routing. No ECO stage was
needed after routing.

Sources and function
--------------------

rtl/ and tb/ are now release 1.4's design, and the frozen design of releases
1.0 to 1.3 moved whole to frozen/ (RTL, testbench, mutant joins and its
design.json). From frozen/ the 1.3 netlist came out byte for byte as before
(sha256 8e4de1dc...), and so did release 1.3's and 1.4's routed databases
(r13 6_final.odb af294e2a..., r14 6_final.odb 2a92fc86...) in a scratch
build. Every older sign-off configuration names frozen/design.json, and its
faults plant their bugs in frozen/rtl (tests/faults/frozen) or in release
1.4's copy (tests/faults/release_1.4, written from the frozen ones by
scripts/release_faults.py).

On release 1.5's RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - ``signoff run signoff/cde_r15.toml --only lock,design,bench``
     - lock 2/2, design 14/14, bench 14/14
   * - ``make lanes-run`` and ``make enable-check``
     - 10 of 10 and 9 of 9 runs pass
   * - ``signoff run signoff/cde_r15.toml --only coverage,mutants``
     - coverage 3/3, mutants 26 of 30 and 18 of 20 (release 1.4: 27 of 30
       and 18 of 20)
   * - ``make rtl-equivalence``
     - equivalent, register by register (mode strict, gates read as
       enables, scan_en 0)
   * - ``make rtl-equivalence-negative``
     - the narrowed start gate is found (exit 1)
   * - fault r15_start_gate_narrowed, workload run
     - "sweep start pipe held by its clock gate while it changes"

The first form of ``make rtl-equivalence`` compared release 1.4's RTL, as a
reference, with release 1.5's netlist, registers free. It ended equivalent,
but its report read "4385 compare points are not decided", exactly the
flops behind fine gates, so the verdict rested on the ports and SRAM pins
alone (design review, H1). The checker pairs registers by name only between
netlists, so the final form compares release 1.4's synthesized netlist with
release 1.5's, which keep the RTL's register names. It proves every register
equal on every edge in 16 s. ``make equivalence RELEASE=1.4`` and ``make
equivalence`` tie each netlist to its own RTL.

Layout trials
-------------

Every trial ran the whole flow from synthesis (about five minutes) and was
judged on the final database with the flow's parasitics. The overflow check
routes the clock-tree database again as the flow does. Hold buffers are
those that the flow inserted after the tree and at global route.

=====  ==================================  =========  =====  =========  ========  ======  ===========
Trial  Change                              Insertion  Skew   Hold       Overflow  Setup   Load / idle
                                           mean, SS   (ps)   buffers    edges     (ps)    (mW)
=====  ==================================  =========  =====  =========  ========  ======  ===========
a      fine gates on the wrapper's ICGx1   229.6      32.2   916        1         +26.5   17.102 /
       (RVT)                                                                              1.116
b      fine gates on ICGx2 SLVT            218.0      30.0   754        1         +26.4   17.068 /
                                                                                          1.041
c      b, placement density 0.57           \-         \-     768        1         +25.0   \-
d      b, history escape 4.5 um            218.8      24.8   992        0         +23.7   \-
e      d, spectrum lead 25 ps              230.6      44.9   715        0         +21.5   \-
f      d, spectrum lead 20 ps              222.3      32.4   780        0         +25.1   16.849 /
                                                                                          0.956
g      f, three arrays packed (kept)       208.9      37.6   635        0         +23.6   16.887 /
                                                                                          0.931
=====  ==================================  =========  =====  =========  ========  ======  ===========

Trial a put the fine gates where the wrapper leaves them, ICGx1 in RVT. On
a correlator register behind u_gate_halves the gate took 35.9 ps from clock
to gated clock at SS, and the tree builder matched that depth on the free
branches, so every register came about 26 ps later than in release 1.4
(203.1 ps with the same parasitics). With ICGx2 in SLVT the mean fell by
11.6 ps (trial b).

Trials a and b left one gcell edge over capacity on M3 at the corner where
the two history banks meet, right of their pin edge (capacity 27, usage 28,
nets of u_history's word register). A BUFx12f leaf buffer, a rebuffer and
some logic stood there, inside the soft keep-out of 3.0 um. A lower
placement density (trial c) moved the overflow elsewhere. A 4.5 um keep-out
(trial d) cleared it, but its tree put the 353 spectrum registers only 3.0
ps ahead of the mean register arrival at FF (6.7 ps in release 1.4), and 691
hold buffers went onto the spectrum inputs:

=====  =============================  ===================  ===================
Trial  Spectrum registers at FF,      Input hold buffers   Total hold buffers
       ahead of the mean (ps)
=====  =============================  ===================  ===================
b      6.1                            472                  754
c      7.7                            342                  768
d      3.0                            691                  992
e      14.2                           337                  715
f      6.3                            344                  780
g      8.8                            222                  635
=====  =============================  ===================  ===================

A lead of 25 ps (trial e) cut the input buffers but stretched the tree to
44.9 ps of skew. A lead of 20 ps (trial f) kept the skew at 32.4 ps with 780
hold buffers in all, under the 900 allowed. ``make layout`` with 8 threads
repeated trial f's database (4 threads) to the same figures. The two
settings are in flow/config.mk for r15 only.

A first sign-off run on trial f failed its rtl check: the sign-off read the
envelope's slice buffer, the upper queue's entries and the lag banks'
addresses as memories, since each is an unpacked array, and with one gated
clock for each word, entry or bank they became memories with several write
clocks, which it cannot model ("these cells are in no Liberty file and no
[[macro]]: $mem_v2"). A reading of the RTL with the same script found three
such cells. The three arrays are packed in the final RTL, which leaves no
memory cell and keeps every register; only the names of the lag banks'
address flops change in the netlist (bank_addr[9] for bank_addr[1][1]).
``make rtl-equivalence`` still proves every register equal to release
1.4's. The new netlist gave a new placement (trial g, built by ``make
layout`` with 8 threads, byte for byte as in its scratch folder), which
came out better on insertion delay and hold buffers and was kept. Its skew
with the flow's parasitics is 37.6 ps, against 30.4 ps for release 1.4,
which the sign-off read as 26.3 ps The whole sign-off of the working tree on trial g (signoff/cde_r15.toml with --record) gave SIGNOFF PASS cde-r15 with 31 checks passed (faults 16 of 16), setup +31.0 ps at SS, hold +3.6 ps at FF, a mean clock arrival of 202.8 ps and 36.1 ps of skew at SS, 43.24 mW over the workload, and every own check passed (make checks). Hold and skew miss release 1.5's aims of +6 ps and 35 ps, and no ECO for them was made. No clean-checkout release run was made.

Idle power goes up with the hold buffers on the spectrum inputs, which
toggle with the idle stream: 1.116 mW in trial a against 0.956 mW in trial
f and 0.931 mW in trial g, whose input class is 250 buffers smaller than
b's.

Final layout
------------

.. image:: 037_layout.png
   :width: 320

=========================================  ==============  ==============
Figure (flow parasitics)                   Release 1.4     Release 1.5
=========================================  ==============  ==============
Standard cells, load (``power-split``)     23.208 mW       16.887 mW
Standard cells, idle                       1.023 mW        0.931 mW
Standard cells, workload                   14.812 mW       10.725 mW
Clock network, load                        4.614 mW        3.163 mW
Registers, load                            12.755 mW       8.005 mW
Hold buffers (``hold-classes``)            686             635
Insertion at SS, mean / max                203.1 / 211.6   208.9 / 223.0
Register skew at SS / FF                   30.4 / 19.8     37.6 / 25.7
SLVT share                                 5.4 %           5.5 %
Gate coverage                              97.0 %          97.0 %
Overflowed edges, correlator and core      0, 0            0, 0
Scan chains                                484 to 485      484 to 485
=========================================  ==============  ==============

The flow's own report gives +23.6 ps of setup slack at SS (trial g).
The LEF written from the layout is byte for byte release 1.4's, and the
macro places and the pin section of the final DEF are those of release 1.4.
The floorplan check passes with the same utilization (46.0%) and core
(135.97 x 170.10 um).

Saving by unit
--------------

Register and clock power at full load by unit, release 1.4 (run 035) and
release 1.5 (trial g, ``make power-split``), against run 036's prediction:

================  ==========  ==========  =========  ==========
Unit              1.4 (mW)    1.5 (mW)    Saved      Predicted
================  ==========  ==========  =========  ==========
upper queue       1.964       0.088       1.876      1.882
envelope          1.776       0.285       1.491      1.458
sweep control     1.043       0.220       0.823      0.816
history           0.596       0.130       0.466      0.509
peak              0.296       0.012       0.284      0.285
IFFT              5.926       5.201       0.725      1.051
correlator        3.271       2.410       0.861      1.131
lag accumulator   0.403       0.266       0.137      0.151
Sum               15.275      8.612       6.663      7.283
================  ==========  ==========  =========  ==========

The five units that hold came within 0.05 mW of the prediction each. The
IFFT and the correlator saved about a quarter less than predicted, because
their gated registers change on every load, and that share of their power
is data, which a gate does not save, as run 036 expected. The network row
that no unit owns (the trunks to the coarse gates and on to the fine
gates, and the fine gates themselves) rose from 0.256 to 0.736 mW, so the
block saved 6.321 mW.
