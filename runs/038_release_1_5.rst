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

The release run starts from a clean checkout of the commit that adds this
record; its results are added to this record by a later commit.
