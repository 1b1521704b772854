Run 038: release 1.5's timing ECO and its release run
=====================================================

The sign-off of release 1.5's routed layout (run 037) missed two of the
release's own aims: hold at FF was +3.6 ps (+6 ps wanted) and the register
skew at SS 36.1 ps (35 ps wanted). This run traces both to their cause,
repairs them by an ECO stage on the routed database (eco/clock_hold.tcl,
flow variant r15eco, which ``make`` now builds), signs the result off, and
records the clean-checkout release run of release 1.5.

Cause of the hold miss
----------------------

The sign-off's hold report at FF (run 037's layout, func and shift alike)
had one endpoint under 9 ps:

========================================  =========================================  ========
Endpoint                                  Start                                      Slack
========================================  =========================================  ========
u_regs.cfg_lower_first[4]/SI              u_ifft.u_stage_0.line_data[9][7]/QN        +3.6 ps
u_capture.beat_yi[82]/D                   in_yi[82]                                  +9.2 ps
u_capture.beat_xq[77]/D                   in_xq[77]                                  +9.6 ps
========================================  =========================================  ========

The first is a scan path (class scan_q_to_si), where a chain steps from a
register of the IFFT's first stage, behind the coarse gate g_gate[1] and
clocked at 111.6 ps at FF, to a register of the register file on a late
leaf of the free tree (135.8 ps), through 41 ps of wire and clock-to-output.
The next endpoints are the spectrum inputs (class input_port), as in
release 1.4 (+9.7 ps in func, +9.4 ps in shift), so the whole loss against
release 1.4 was that one scan step.

Cause of the skew
-----------------

The sign-off's skew is the spread of the flops' late clock arrivals at SS
without the derates. Read with the sign-off's parasitics in a session of
the router (nominal delays), the earliest flops were the spectrum capture
registers, behind the capture gate g_gate[0], at 186.2 ps, and the latest
26 flops of the register file on the leaf clkbuf_leaf_9_clk at 222.4 ps
(36.1 ps). Behind those came the peak unit's gated trees at up to 221.2 ps
and the other capture leaves from 187.1 ps. So the skew is the capture
tree's lead over the late end of the free tree.

Changes weighed
---------------

Each change was tried in one session on run 037's database with the
sign-off's parasitics, swapping masters in place (SS, nominal):

======================================================  ========  ==================
Change                                                  Skew      Spectrum hold at
                                                        (ps)      FF (change)
======================================================  ========  ==================
none                                                    36.14     \-
leaf clkbuf_leaf_9_clk to SLVT                          34.97     not read
leaf clkbuf_leaf_9__1889_ (capture) to BUFx4            35.26     not read
clkbuf_6_4__f_clk to BUFx8                              35.19     not read
the two above                                           34.31     not read
first buffer below the capture gate to LVT (kept)       32.04     -1.41 ps
second level of the capture tree to LVT                 30.88     -1.90 ps
both levels to LVT                                      26.69     -3.32 ps
======================================================  ========  ==================

The resizes and the SLVT leaf each took off about a picosecond at most,
since the peak unit's trees stand right behind the latest leaf, and the
resizes need new wires and the leaf would break the plan's LVT leaves.
Moving the whole capture tree later reaches both ends. The first buffer
below the capture gate, clkbuf_0__1889_, is BUFx12f in SLVT, as the tree
builder makes its upper levels; its LVT master has the same pins, the
same routing obstructions and the same width (only the threshold implant
layers differ), so no wire changes, and clock buffers are LVT in the plan.
Both levels would leave the spectrum inputs 5.8 ps of hold at FF, under
the aim, so only the first level is changed: 3 ps of margin on the skew
for 1.4 ps of spectrum hold.

The ECO stage
-------------

``make`` runs eco/clock_hold.tcl on r15's 6_final.odb with the flow's SDC
and its extraction (6_final.spef), then the flow's final report and GDS
merge as flow variant r15eco. The stage finds the capture gate's single
load, checks that it is an SLVT buffer and that every register below it
belongs to u_capture (406 registers and the four slice buffers), swaps it
for its LVT master after comparing the two masters' pins and obstructions,
then gives every endpoint under 7.0 ps of hold at FF (the aim and 1 ps for
the flow's extraction, which read the scan step 0.9 ps better than the
sign-off) an RVT BUFx2 in front of its data pin, placed on the nearest run
of filler cells. Its summary (build/flow/logs/asap7/cde/r15eco/
6_0_eco_summary.log):

.. code-block:: text

   capture gate g_gate\[0\].u_gate.u_icg: first buffer clkbuf_0__1889_ (BUFx12f_ASAP7_75t_SL), 406 registers and 4 SRAMs of u_capture below it
   before, flow parasitics, SS: flop arrival min 185.33 mean 208.89 max 222.98 ps, skew 37.65 ps; capture registers mean 193.71 ps, 15.18 ps ahead of the mean
   before, flow parasitics: worst setup slack at slow 23.61 ps at u_ifft.g_stage[2].u_stage.g_eighth.product[38]$_DFFE_PP_/D
   before, flow parasitics: worst hold slack at fast 4.51 ps at u_regs.cfg_lower_first[4]$_SDFFE_PP0P_/SI
   swapped clkbuf_0__1889_ from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
   after the swap, flow parasitics, SS: flop arrival min 189.39 mean 209.10 max 222.98 ps, skew 33.59 ps; capture registers mean 197.76 ps, 11.34 ps ahead of the mean
   after the swap, flow parasitics: worst setup slack at slow 23.61 ps at u_ifft.g_stage[2].u_stage.g_eighth.product[38]$_DFFE_PP_/D
   hold endpoint u_regs.cfg_lower_first[4]$_SDFFE_PP0P_/SI: slack 4.51 ps at FF from u_ifft.u_stage_0.line_data[9][7]$_DFFE_PP_/QN
   hold endpoints under 7.0 ps at FF: 1
   placed eco_hold_0 (BUFx2_ASAP7_75t_R) at (67.446, 24.840) 0.702 um from its target, in place of 1 filler cells
   after the buffer, hold at u_regs.cfg_lower_first[4]$_SDFFE_PP0P_/SI: 22.85 ps at FF (the new nets not yet extracted)
   signal nets to route 2: eco_hold_net_0 u_ifft.u_stage_0._00559_
   routing violations after the ECO: 0
   filler cells added 1

The capture registers' lead over the mean falls from 15.2 to 11.3 ps with
the flow's parasitics, against the 20 ps that the tree builder was asked
for (CDE_INPUT_LEAD); the lead was set to keep hold buffers off the
spectrum inputs, and those buffers stay. The stage takes about four
minutes, most of it the detailed route. Run twice, it wrote the same
6_final.odb, and release 1.4's ECO, now built from the shared procedures in
eco/eco_procs.tcl, rebuilt its 6_final.odb and 6_final.def byte for byte
(sha256 2a92fc86... and 50a013a5...).

Sign-off of the working tree
----------------------------

``signoff run signoff/cde_r15.toml -j 4 --record`` on the working tree of
commit 622394e (the ECO and the views rebuilt from it) gave SIGNOFF PASS
cde-r15: 31 checks passed, antenna and levels not applicable, and record
not applicable since it wrote its 20 figures to runs/signoff.csv; faults 16
of 16, frozen 4 of 4 against release 1.4's DEF, rebuilt 5 of 5. Against the
same sign-off of run 037's layout:

=======================================  =================  =================
Figure (sign-off)                        Before (run 037)   After (run 038)
=======================================  =================  =================
Setup at SS, func                        +31.0 ps           +31.0 ps
Hold at FF, func and shift               +3.6 ps            +7.9 ps
Hold at SS                               +17.8 ps           +24.2 ps
Register skew at SS                      36.1 ps            32.1 ps
Mean clock arrival at SS                 202.8 ps           203.0 ps
Clock pin slew at TT                     35.7 ps            35.7 ps
Port skew                                21.8 ps            18.1 ps
Power over the workload                  43.24 mW           43.24 mW
Placed standard cells                    43,968             43,969
=======================================  =================  =================

The worst hold path at FF is now a spectrum input, in_yi[82] to
u_capture.beat_yi[82]/D, in both modes (class input_port): 1.4 ps less than
run 037's +9.2 ps there, the cost of moving the capture tree, and 1.5 to
1.8 ps under release 1.4's +9.7 ps (func) and +9.4 ps (shift). The scan
step that set run 037's figure now has about 23 ps. Setup did not move.
The IR drop that the sign-off reads is 1.54% (10.77 mV).

The clock gates' enable paths (the ENA pins of the 78 fine and 9 coarse
gates, 87 setup checks in func) are far from binding in the same sign-off:
the worst setup slack at SS is +267.3 ps, u_history.u_gate_block from
u_regs.pass_clear, then +274.5 ps, u_envelope.g_word[1].u_gate_word from
u_envelope.write_mode; the worst hold slack at FF is +73.5 ps,
u_envelope.u_gate_shift from a unit reset synchronizer
(build/signoff/cde/timing/func/*/sta.tsv).

Own checks
----------

``make checks`` on the same tree: all checks passed. ``make power-split``
and ``make hold-classes`` (with the sign-off's FF parasitics) beside it:

=======================================  =================  =================
Figure                                   Before (run 037)   After (run 038)
=======================================  =================  =================
Standard cells, load (power-split)       16.887 mW          16.886 mW
Standard cells, idle                     0.931 mW           0.931 mW
Standard cells, workload                 10.725 mW          10.724 mW
Clock network, load                      3.163 mW           3.161 mW
Idle ratio (power-ratio)                 5.5 %              5.5 %
Flops' insertion at SS, flow SPEF        208.9 / 223.0 ps   209.1 / 223.0 ps
(mean / max)
Flops' skew at SS / FF, flow SPEF        37.6 / 25.7 ps     33.6 / 24.3 ps
Hold buffers (hold-classes)              635                635 and the
                                                            ECO's one
SLVT share (vt-share)                    5.5 %              5.5 % (2,424 of
                                                            43,969)
Gate coverage                            97.0 %             97.0 %
IR drop, make ir-drop, VDD / VSS         2.11 / 2.03 %      2.11 / 2.03 %
Overflowed edges, correlator and core    0, 0               0, 0
Scan chains                              484 to 485         484 to 485
=======================================  =================  =================

The hold buffers by class are those of run 037 (input_port_func 222,
same_clock_func 202, scan_q_to_si 128, sram_input 55, input_port_shift 21,
cfg_clk_to_clk_shift 6, output_port_shift 1); the class script counts the
flow's buffers by name, so the ECO's eco_hold_0 is not among them. The
units' register and clock power is that of run 037 to the microwatt. The
abstract check passes with the tightest figures below.

The abstract's tightest arcs (finding G3)
-----------------------------------------

``make check-abstract`` passes, and its tightest figures are again the
status outputs with ideal inputs at SS: the model's clock-to-output of
sts_done, sts_busy and sts_error is 0.49 to 0.50 ps later than flat timing,
against a tolerance of 1 ps (0.20 ps at FF; cfg_rdata 0.20 ps and cfg_ack
0.16 ps at SS; every input within 0.01 ps). With the budgets' driver the
tightest is ss_driven_in_valid, 4.96 of 10 ps, and ss_driven_in_yi 4.62.

What was run to find the cause, on the final database with the views'
SS parasitics and the model's SDC (build/eco15 scripts, not committed):

* Flat timing of sts_done with the external load at the model's load
  points, 2.133 and 10.773 fF (2.88 and 11.52 fF with the pin): the flat
  arrival at 10 fF lies 0.04 ps from the straight line between the two, so
  the table's interpolation in load is not the cause.
* The model written twice in one session, with and without the derates:
  the two tables are the same, so the derates are not folded in twice.
* Without derates, the flat arrival is 342.81 and 371.98 ps at the two load
  points with an ideal clock, and 347.12 ps with a 20 ps clock slew; the
  model's table reads 343.33, 372.50 and 347.63 ps there. The model is
  0.51 to 0.52 ps late at every point, whatever the load or slew.
* The launching register's clock pin sees 36.8 ps of rise slew (leaf
  clkbuf_leaf_8_clk, 15.5 fF), the largest of any output register; the
  flat arrival moves by 0.15 to 0.23 ps per ps of slew there, so a slew
  about 2.5 ps higher inside the model writer would account for the
  offset, but no slew at that pin (rise, fall, early or late: 36.8, 29.2,
  30.3, 24.1 ps) gives it.

So the 0.5 ps is a constant inside the timing model writer's
clock-to-output arcs of these three outputs, not interpolation, derates or
the tables' grid; its source inside the writer was not found. It is 0.5 ps
against a 1 ps tolerance on outputs with 202 to 218 ps of setup slack at
the top.

Release run
-----------

Commit 5680384, which adds this record, was cloned into an empty folder
(/var/cache/rel15/main, build/ empty, the shared files beside it), with
71 GB free on the disk and no other run writing to it while ``make`` and
``make signoff`` ran (finding G2).

* ``make``: exit 0 in 180 s. Release 1.5's netlist, r15's and r15eco's
  6_final.odb and 6_final.def came out byte for byte as in the working
  tree (below).
* ``make signoff``: exit 0 in 3,595 s (views, the sign-off, then ``make
  checks``). The sign-off's verdict, from the log:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 120 s
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed, 920 s
   PASS  faults       16 of 16 items passed, 584 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=43.24 period_ns=0.941 setup_slack_ns=0.031047 hold_slack_ns=0.007943 ...
   SIGNOFF PASS cde-r15: 32 passed; not applicable: antenna, levels

  ``make checks`` ended "all checks passed", the last of them
  rtl-equivalence, equivalent register by register (the tool's verdict
  lines are in tools/logs/038_release_run.txt).
* 61 GB were free after it.

Then, in the same clone, ``make RELEASE=1.4``, ``1.3``, ``1.2`` and ``1.1``
(which builds release 1.0 first) took 12, 10, 138 and 128 s; releases 1.3
and 1.4 had been built by ``make signoff`` for the frozen check. Every
routed database of releases 1.0 to 1.4 came out byte for byte as recorded
in run 035:

===============================  ================================================================
File                             sha256
===============================  ================================================================
synth/cde.v (releases 1.0-1.3)   8e4de1dc204cb6dbc6ce06e7de29768bcb29a5f8e1e20c74afe1cc56dec1e711
base/6_final.odb (release 1.0)   d075610bb89401a30d395d46a69c7b2f28cbe0eb283d3c8db499e76245ca10c1
base/6_final.def (release 1.0)   8b1e45592269bc7b10334b443ee83b88d3fcce5fd57c09c9d6f7d061aa9c584f
eco/6_final.odb (release 1.1)    9c10393178a6a1435f8cd92c5bdb2dba3d2d36adf8362fba227a01d5e31e3b26
eco/6_final.def (release 1.1)    703f135d7470396a8d81b90a6e934874f4b486424ee499ba405f544908fd7bac
r12/6_final.odb (release 1.2)    f6291fc16ecf4abfe95ed29ec70bc0d8ac7955b61dde0a673d83f2e385ec11de
r12/6_final.def (release 1.2)    08e5208ea36945f8e4199d106b72582aa58b736bbde8b102a268af069ef8af36
r13/6_final.odb (release 1.3)    af294e2a5815d1017333a9855211911303996fd80b5c2d66865773e21cbd2797
r13/6_final.def (release 1.3)    b45a63a57d71db1481259a0c4164f2b346fb563d6ce3566f3459e89bcfd881ca
r14/6_final.odb (release 1.4)    2a92fc86fb28fe6e533cad4c840b7e0d1dea0543ba04abf692f82b8b81abbdba
r14/6_final.def (release 1.4)    50a013a5fa197b1a32c25656028e5cc8e1f69d475b2a98ad9243379761c5ce8e
synth_r15/cde.v (release 1.5)    eb30f7b14effe67c96ff00f789daca2e93167984cbcbc9cb0efd6647090467f3
r15/6_final.odb (layout)         e35956cccbc87ba773a28a5ebece804cb1fd2b35c9ad17e3df9cec39c8ca2f3e
r15/6_final.def (layout)         dbd0a4eed877a9cccbc4712c7fd302ca548882d2a196a3605217cc6e05c0506f
r15eco/6_final.odb (release 1.5) b27d8f8c056c529ca1457a3444dd72221618ff678d37d807dc5bce93e2aebae5
r15eco/6_final.def (release 1.5) 4dac246bef30b082a33597e4c9c6039466efb90db85250e66fe750454423058c
===============================  ================================================================

The older sign-off configurations' faults ran in the same clone, each with
``signoff run CONFIG --only faults -j 2`` on the release it names:
signoff/cde_r14.toml (release 1.4) 15 of 15 in 739 s, cde_r13.toml 15 of
15 in 893 s, cde_r12.toml 15 of 15 in 809 s, cde_eco.toml (release 1.1) 15
of 15 in 681 s and cde.toml (release 1.0) 14 of 14 in 519 s, each caught.
Their other checks were not run again.

``make checks-negative`` in the same clone (534 s, run beside the first two
fault runs): 17 of the 18 negative tests failed their check on its bad
input, as they must. Two did not:

* power-ratio-negative stopped on a missing activity dump, because it was
  run with a checks folder of its own and reads the dump that power-ratio
  leaves; run again in the folder of ``make checks`` it failed the check on
  its bad input (idle over load 100.0%), as it must.
* rtl-equivalence-negative failed: on the copy with the narrowed sweep
  start gate the equivalence with release 1.4 ends inconclusive (exit 2)
  where the test wants a difference found (exit 1). Its diagnosis names the
  start pipe registers as the points that differ and the narrowed gate as
  the suspect, and ``make rtl-equivalence`` itself fails on the copy, since
  only exit 0 passes; the test gave exit 1 when it was written (run 037,
  before three arrays of the RTL were packed), and the same run in the
  working tree gives exit 2 too. It stays as a listed miss (README, open
  items; tools/README.rst); why the verdict changed was not traced. It is
  not part of ``make ci``.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
7dab549, which adds the release run's results to this record, in 479 s.
