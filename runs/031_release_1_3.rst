Run 031: release 1.3
====================

Release 1.3 is release 1.2's netlist on a clock tree built for power (run
030): the tree builder works with SLVT buffers of BUFx4 to BUFx12f, with
release 1.2's gates at the clk pin and planned leads, and the 291 buffers
that drive register clock pins are then put on their LVT twins in place
(flow variant r13). The floorplan, grid and placement are release 1.2's, byte
for byte.

A clean clone of commit 7ef96ed, with the build folder empty, ran ``make``
(124 s), which built release 1.3's layout byte for byte as the working
tree had (``6_final.odb`` sha256 ``af294e2a...``). It then ran ``make
signoff`` (2,718 s): the views, the whole sign-off with
signoff/cde_r13.toml and the own checks. The verdict was **SIGNOFF PASS
cde-r13: 32 passed; not applicable: antenna, levels**, with frozen,
rebuilt, record (22 of 22) and faults (15 of 15, the new
``r13_core_utilization`` among them) passing, and ``make checks`` ended
"all checks passed". CI (``.ci/run`` with an empty HOME) passed on a clean
clone of the same commit in 382 s. The commits after 7ef96ed change only
documents and run records.

Sign-off figures
----------------

====================================  ==========================================
figure                                release 1.3 (release 1.2, run 029)
====================================  ==========================================
setup at SS, func / shift             +28.4 ps / +4,772 ps (+34.5 / +4,777)
hold at FF / SS                       +9.4 ps / +30.7 ps (+8.4 / +31.4)
insertion delay, skew at SS           197.0 ps, 26.3 ps (200.7, 22.4)
clock pin slew at TT                  33.3 ps (26.8)
port skew                             19.3 ps
frozen                                ports, pins, pin order, outline kept;
                                      780 cells added, 594 removed, 4,709
                                      resized, 21,665 moved
placed / synthesized cells            44,080 / 40,859 (43,894 / 40,859)
cell area                             6,608.8 um2 (6,627.1)
die area                              25,499.9 um2 (goal 25,500 at most)
IR drop at the landing points         1.19% VDD, 1.54% VSS (1.32, 1.63)
power over the workload               47.33 mW (48.0)
====================================  ==========================================

Release 1.1 had setup +28.2 ps and hold +9.1 ps, so release 1.3 keeps
setup 0.2 ps above it. The sign-off's drop over the sweeps' load window,
with the SRAMs' Liberty power added, read 1.68% on VDD and 2.17% on VSS
(2.02% and 2.49% in release 1.2), in a scratch copy of the configuration
with the load window as the power window (``--only ir``, not committed).

Power
-----

``make power-split`` on releases 1.1, 1.2 and 1.3, with the same testbench
and windows, standard cells in mW at TT:

====================  ===========================  ===========================  ===========================
Class                 workload 1.1 / 1.2 / 1.3     idle 1.1 / 1.2 / 1.3         load 1.1 / 1.2 / 1.3
====================  ===========================  ===========================  ===========================
clock network         3.012 / 3.792 / 3.091        0.199 / 0.343 / 0.212        4.500 / 5.620 / 4.614
registers             8.280 / 8.331 / 8.282        0.365 / 0.367 / 0.365        12.751 / 12.836 / 12.755
hold buffers          0.427 / 0.187 / 0.234        0.367 / 0.179 / 0.224        0.473 / 0.194 / 0.244
other logic           3.189 / 3.232 / 3.258        0.199 / 0.214 / 0.222        5.498 / 5.556 / 5.593
standard cells        14.909 / 15.542 / 14.867     1.129 / 1.103 / 1.023        23.223 / 24.206 / 23.206
====================  ===========================  ===========================  ===========================

At full load release 1.3 is 0.017 mW under release 1.1 and 1.000 mW under
release 1.2, and at idle 0.080 mW under release 1.2. The idle ratio is
4.4%. Where the clock network's power goes at load:

=====================  ==========  ==========  ==========
Part                   1.1         1.2         1.3
=====================  ==========  ==========  ==========
cell internal energy   1.310       2.246       1.394
wire                   0.828       0.902       0.848
tree input pins        0.243       0.334       0.253
sink pins              2.119       2.126       2.116
leakage                0.0008      0.0122      0.0031
total                  4.500       5.620       4.614
=====================  ==========  ==========  ==========

Leakage is at TT, the sign-off's power corner. The tree's cells leak 3.1 uW
in release 1.3 against 12.2 uW in release 1.2 and 0.8 uW in release 1.1.

By unit
-------

Register and clock power of each unit in mW at TT, and for the load window
the share of a unit's clock edges on which its registers keep their value
(the same in every release, since the activity comes from the same
testbench). A clock cell counts for a unit when every register or SRAM
below it is that unit's; the gates, the roots and the shared buffers form
the clock network's own row.

===============  =====  =====================  =====================  =====================  =====================  ==========
Unit             Flops  Registers, load        Clock, load            Registers, idle        Clock, idle            Unchanged
                        1.1 / 1.2 / 1.3        1.1 / 1.2 / 1.3        1.1 / 1.2 / 1.3        1.1 / 1.2 / 1.3        at load
===============  =====  =====================  =====================  =====================  =====================  ==========
u_capture        406    1.120 / 1.154 / 1.144  0.326 / 0.506 / 0.416  0.104 / 0.106 / 0.104  0.000 / 0.002 / 0.001  55.1%
u_ifft           2538   4.663 / 4.668 / 4.627  1.330 / 1.651 / 1.299  0.008 / 0.008 / 0.007  0.001 / 0.007 / 0.001  76.5%
u_envelope       953    1.282 / 1.287 / 1.291  0.522 / 0.596 / 0.485  0.003 / 0.003 / 0.003  0.000 / 0.002 / 0.000  97.5%
u_history        299    0.377 / 0.375 / 0.378  0.206 / 0.249 / 0.218  0.001 / 0.001 / 0.001  0.000 / 0.001 / 0.000  99.5%
u_upper_queue    1028   1.376 / 1.374 / 1.376  0.565 / 0.665 / 0.588  0.003 / 0.003 / 0.003  0.000 / 0.003 / 0.001  100.0%
u_correlator     1433   2.529 / 2.570 / 2.534  0.779 / 0.843 / 0.737  0.004 / 0.004 / 0.004  0.000 / 0.003 / 0.001  79.8%
u_lag_accum      126    0.193 / 0.202 / 0.193  0.164 / 0.216 / 0.210  0.000 / 0.000 / 0.000  0.000 / 0.001 / 0.001  85.8%
u_peak           184    0.202 / 0.201 / 0.201  0.102 / 0.140 / 0.095  0.001 / 0.001 / 0.001  0.000 / 0.001 / 0.000  100.0%
u_sweep_ctrl     571    0.768 / 0.764 / 0.769  0.256 / 0.332 / 0.274  0.002 / 0.002 / 0.002  0.000 / 0.001 / 0.000  98.9%
u_regs           104    0.139 / 0.139 / 0.139  0.034 / 0.020 / 0.021  0.139 / 0.139 / 0.139  0.034 / 0.020 / 0.021  100.0%
u_cfg_port       108    0.073 / 0.073 / 0.073  0.013 / 0.036 / 0.016  0.073 / 0.073 / 0.073  0.013 / 0.036 / 0.016  100.0%
other registers  25     0.029 / 0.029 / 0.029  -                      0.028 / 0.028 / 0.028  -                      100.0%
clock network           -                      0.203 / 0.366 / 0.256  -                      0.151 / 0.266 / 0.170
===============  =====  =====================  =====================  =====================  =====================  ==========

At full load five gated units clock their registers on every cycle while
their data change on 2.5% of the edges or fewer: u_upper_queue (0.017
changes per ns against 1,092 edges per ns), u_peak (none), u_history
(0.5%), u_sweep_ctrl (1.1%) and u_envelope (2.5%). Together they hold 3,035
flops and take 4.02 mW in their registers and 1.66 mW in their clock trees
in release 1.3, a quarter of the standard-cell power at load. The IFFT,
the correlator and the lag accumulator change on 14 to 24% of their edges,
and the capture unit on 45%. u_regs and u_cfg_port sit on the ungated
branches and keep their values in both windows. This table is analysis
only; nothing in the RTL follows from it in this release.

Hold buffers
------------

``make hold-classes`` with the sign-off's FF parasitics, beside release
1.1 (run 016's layout, classes of run 014) and release 1.2 (run 028):

======================  ===========  ===========  ===========
Class                   1.1          1.2          1.3
======================  ===========  ===========  ===========
input_port_func         742          357          488
sram_input              392          10           17
same_clock_func         328          45           84
scan_q_to_si            235          68           66
input_port_shift        35           26           26
output_port_shift       5            6            5
total                   1,737        512          686
======================  ===========  ===========  ===========

Against release 1.2 the spectrum inputs take 131 buffers more and the
paths between flops of one clock 39 more. Most of the rise came with the
smaller SLVT tree itself, which had 646 buffers at global route before its
leaves went to LVT (q1 in run 030), and 40 with the LVT leaves. The
registers behind the spectrum are 10.2 to 21.9 ps ahead of the mean
register arrival at SS and 3.6 to 14.7 ps ahead at FF, none at or after it,
and the history banks 46 to 47 ps ahead at SS and 28 to 29 ps at FF (flat
timing with the SPEF, ``BUFx4`` driving clk). The 686 buffers take 0.244 mW
at load, 0.36 uW each, so the 174 more than in release 1.2 cost some 0.06
mW against the 1.0 mW that the tree saves. Run 030 gives what each lead
costs.

Rebuilt releases
----------------

In the same clone, ``make signoff`` built release 1.2's layout for the frozen
check, and ``make RELEASE=1.1`` (113 s) then rebuilt releases 1.0 and 1.1.
Each routed database is byte for byte the one of run 029:

===============================  ================================================================
file                             sha256
===============================  ================================================================
base/6_final.odb (release 1.0)   d075610bb89401a30d395d46a69c7b2f28cbe0eb283d3c8db499e76245ca10c1
base/6_final.def (release 1.0)   8b1e45592269bc7b10334b443ee83b88d3fcce5fd57c09c9d6f7d061aa9c584f
eco/6_final.odb (release 1.1)    9c10393178a6a1435f8cd92c5bdb2dba3d2d36adf8362fba227a01d5e31e3b26
eco/6_final.def (release 1.1)    703f135d7470396a8d81b90a6e934874f4b486424ee499ba405f544908fd7bac
r12/6_final.odb (release 1.2)    f6291fc16ecf4abfe95ed29ec70bc0d8ac7955b61dde0a673d83f2e385ec11de
r12/6_final.def (release 1.2)    08e5208ea36945f8e4199d106b72582aa58b736bbde8b102a268af069ef8af36
r13/6_final.odb (release 1.3)    af294e2a5815d1017333a9855211911303996fd80b5c2d66865773e21cbd2797
r13/6_final.def (release 1.3)    b45a63a57d71db1481259a0c4164f2b346fb563d6ce3566f3459e89bcfd881ca
===============================  ================================================================

The sign-off configurations of releases 1.0 to 1.2 and their views were
not run again. Their faults that rebuild a placement (s5 and s8 in
signoff/cde_faults.toml) run ``make place`` without naming a release, so
from a plain shell they now build release 1.3's placement; release 1.2's
pin-margin fault names its release.

Own checks
----------

After the sign-off, ``make checks`` ran every own check on the same build:

=======================  =====================================================
check                    result
=======================  =====================================================
scan-shift               PASS, 16 chains of 484 or 485 flops
reset-check              PASS, RTL and netlist
vt-share                 PASS, 5.4% SLVT (2,374 of 44,080)
gate-coverage            PASS, 97.0% (7,538 of 7,774)
power-ratio              PASS, 4.4% (1.023 over 23.206 mW)
clock-report             PASS, mean 203.1 ps at SS and 119.9 ps at FF behind
                         the budgets' BUFx4, skew 30.4 and 19.8 ps
overflow-check           PASS, 0 edges over the correlator and the core
check-routed             PASS
long-run                 PASS, 2048 sweeps
lanes-run                PASS, 8 runs at 16 and 64 lanes
enable-check             PASS, 9 runs
ir-drop                  PASS, 1.86% on VDD and on VSS, 2.5% share
check-abstract           PASS, model within 6.5 ps of flat timing behind
                         the driver, 0.01 ps with ideal inputs
=======================  =====================================================

The 'tool:' row of signoff/pending was tried again with signoff 1.6d, with
the testbench at 16 lanes given to ``[[extra_bench]]`` through a wrapper
file that defines ``CDE_TB_LANES``: the mutants check stopped as before
(``PINNOTFOUND: Parameter not found: 'LANES'``), so the row stays. Not run
in this release run: ``make power-split`` (run on the working tree's
identical layout, above), ``make hold-classes`` (idem, with the FF
parasitics of a ``--only slack,clocks,electrical`` run on that layout) and
``make checks-negative``; the new negative tests ``clock-power-negative``
and ``power-split-units-negative`` were run on the working tree and failed
on their bad inputs as they must.
