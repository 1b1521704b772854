Run 039: the 1.25 GHz speed grade (release 1.6)
===============================================

Release 1.6 is release 1.5's design closed at 800 ps at SS, 0.63 V, 100 C
with 5% OCV and the same 28 ps setup and 8 ps hold uncertainty. This record
starts with the paths of release 1.5's RTL at 800 ps, which decide what the
RTL must change, and goes on to the layout and its sign-off.

Paths of release 1.5's RTL at 800 ps
------------------------------------

Release 1.5's RTL was synthesized for 800 ps (build/flow/synth_r16) and
placed on release 1.5's floorplan with the same scripts (flow variant r16:
scan flops swapped and stitched, the coarse and fine clock gates of the
RTL, the constraints with 5% OCV and the uncertainties). At the worst setup
paths of release 1.5's routed layout the data take about 850 ps, and at
800 ps a path keeps its +10 ps with about 730 ps of data, so the expectation was
to shorten every class above that in the RTL.

``scripts/setup_classes.tcl`` reports the worst path to every endpoint
under 300 ps of slack at SS on the placed database, and the worst path from
each SRAM's read data and into each SRAM's inputs whatever its slack.
``scripts/setup_classes.py`` groups them by class (launch unit and register
group to capture unit and register group). Clocks are ideal before the
tree, and the parasitics are the placement estimate. The data delay runs
from the launch register's clock pin to the capture pin, and the cells are
those on the path. Commands::

    CDE_DB=build/flow/results/asap7/cde/r16/3_place.odb \
    CDE_SDC=build/flow/results/asap7/cde/r16/3_place.sdc CDE_IDEAL=1 \
    CDE_SLACK_MAX=300 CDE_OUT=place.txt CDE_WORK=. \
      <router> -exit -no_init -threads 4 scripts/setup_classes.tcl
    python3 scripts/setup_classes.py place.txt

The worst classes of the placed design at 800 ps, and the same classes of
release 1.5's own placement at 941 ps (flow variant r15, read the same way):

==========================================================  =======  =====  =======  =====  ============  ==========
Class (launch, capture)                                     Slack    Fail-  Data     Cells  Release 1.5   RTL change
                                                            (ps)     ing    (ps)            at 941 ps,
                                                                                            data (ps)
==========================================================  =======  =====  =======  =====  ============  ==========
u_ifft stage 2 sdf_data, product (twiddle multiply)         +9.8     0      649.7    20     804.9         none
u_ifft stage 1 sdf_cos, k1                                  +12.8    0      658.8    20     788.3         none
u_ifft stage 1 sdf_data, k3                                 +12.9    0      614.7    16     773.1         none
u_correlator product, group_sum                             +15.6    0      661.1    20     804.1         none
u_ifft stage 1 sdf_half_sum, k3                             +15.9    0      649.7    20     803.2         none
u_ifft stage 0 sdf_half_sum, k3                             +17.0    0      658.6    17     796.9         none
u_peak peak_lag, u_sweep_ctrl dispersion_product            +17.4    0      657.5    20     801.7         none
u_ifft stage 0 sdf_half_difference, k2                      +18.2    0      661.3    21     796.6         none
u_ifft stage 1 sdf_half_difference, k2                      +18.5    0      659.3    18     \-            none
u_ifft stage 0 sdf_cos, k1                                  +21.9    0      645.5    20     \-            none
u_envelope e, mean                                          +22.6    0      655.4    21     \-            none
u_ifft stage 4 out_data, u_envelope power_x                 +23.2    0      614.7    17     \-            none
u_ifft stage 0 sdf_data, k3                                 +23.5    0      608.8    18     \-            none
u_correlator aligned, product                               +33.8    0      634.7    18     \-            none
u_ifft stage 0 k1, out_data                                 +35.1    0      634.3    22     788.6         none
==========================================================  =======  =====  =======  =====  ============  ==========

A dash marks a class that was not among release 1.5's twelve worst. The
SRAM paths, which the table must show whether they pass or not:

==========================================================  =======  =====  =======  =====  ==========
Class (launch, capture)                                     Slack    Fail-  Data     Cells  RTL change
                                                            (ps)     ing    (ps)
==========================================================  =======  =====  =======  =====  ==========
lag bank 3 read data, its write data (read, add, write)     +25.9    0      456.3    15     none
lag bank 2 read data, its write data                        +62.1    0      420.1    14     none
lag bank 0 read data, its write data                        +73.0    0      409.2    11     none
lag bank 1 read data, its write data                        +83.7    0      398.5    8      none
lag bank 0 read data, u_peak in_value                       +26.0    0      476.7    14     none
even history bank read data, u_correlator half_even         +456.0   0      51.9     1      none
odd history bank read data, u_correlator half_odd           +457.9   0      50.3     1      none
u_history window_load, u_correlator half_odd                +264.9   0      417.3    6      none
==========================================================  =======  =====  =======  =====  ==========

The SRAMs have typical views only, so their figures are estimates. The
history read data reach the window registers in one cell, so the funnel's
depth lies after the window (u_correlator aligned to product above).

No endpoint fails at placement, and no class carries more than 661 ps of
data, well under the 730 ps that a path can have at 800 ps. The 850 ps of
release 1.5's layout is not the depth of its logic. At 941 ps synthesis
and the repairs had no reason to go faster: the same classes at release
1.5's placement carry 773 to 807 ps in 17 to 30 cells. Synthesized for
800 ps, the netlist has 42,965 cells (40,577 at 941 ps) and 10,600 um2 of
cell area (10,414), and both give the same estimate of the layout (18 ps
short of the clock before repair). After the tree the worst class is again
the stage 2 twiddle multiply, at +23.9 ps with 638 ps of data at the flow's
placement estimate and propagated clocks, and no class is under +24 ps.

So no class needs a shorter path, and no RTL change is planned for the speed
grade. Release 1.6 keeps release 1.5's RTL, which keeps every cycle count of
the interface and the testbench's checks by construction, and every
register equal to release 1.5's (``make rtl-equivalence`` proves release
1.6's netlist equal to release 1.5's register by register, run 039). The
layout of this netlist is taken to the end below, and the sign-off decides
whether it holds.

Layout
------

Flow variant r16 lays out release 1.6's netlist with release 1.5's
settings: the core size, macro places, pins and grid of release 1.4 and
1.5 from the same scripts, placement density 0.60, the repairs aiming 10 ps
above the setup limit, LVT, RVT and SLVT cells with LVT flops, and the
clock plan of release 1.3 (SLVT upper tree, LVT leaves, the planned leads,
each fine gate beside its registers). Item by item the paths above gave no
reason to change them. The worst classes are arithmetic inside one unit
(the IFFT's twiddle products, the correlator's product sum, the dispersion
product), whose cells sit together, so neither a lower density nor more
timing-driven placement would shorten their wires. The repairs reached the
800 ps with 9.4% SLVT cells, against the specification's 32% and release
1.5's 5.5%, so the Vt mix was left to the repairs. The clock tree's skew
and arrival came out inside release 1.5's aims with the same plan. One
trial was enough: the flow's own final report gives +26.9 ps of setup at SS
and +8.7 ps of hold at FF, and ``make overflow-check`` finds no overflowed
gcell edge over the correlator or anywhere in the core.

=====================  ==================  ==================
Figure                 Release 1.5 (r15)   Release 1.6 (r16)
=====================  ==================  ==================
Synthesized cells      40,577              42,965
Cell area, final       11,518 um2 (50%)    11,721 um2 (51%)
Standard cells placed  43,969              46,239
Hold buffers           635 and 1 (ECO)     670 and 3 (ECO)
Clock tree cells       507                 556
SLVT share             5.5%                9.4%
=====================  ==================  ==================

Hold repair on the routed layout
--------------------------------

A first sign-off of r16 (``--only slack,electrical,clocks``) gave +32.0 ps
of setup at SS but +5.94 ps of hold at FF, at lag bank 3's address input
``addr_in[5]`` from ``u_lag_accum.bank_addr[29]``. The flow's extraction
read the same path at +9.02 ps. The sign-off's clock reaches the SRAM's
clk pin 4.4 ps later (134.5 against 130.1 ps) through the same buffers, and
the launch only 2.0 ps later.

The ECO of release 1.5 (eco/clock_hold.tcl) buffers every endpoint under an
aim at FF by the flow's extraction. Release 1.6 runs it as flow variant
r16eco without release 1.5's swap of the capture tree's buffer, which
moved to eco/capture_swap.tcl (release 1.5's ECO database came out byte for
byte again, d7cf3d2e... for 6_1_fill.odb). The aim is 10 ps, the 6 ps
wanted and the 3.1 ps that the flow read too well here, rounded up. Three
endpoints were under it, and each got a BUFx2 in RVT::

    hold endpoint u_sweep_ctrl.sweeps_completed[2]$_SDFFE_PP0P_/SI: slack 8.71 ps at FF
    hold endpoint u_lag_accum.g_bank[3].u_bank.u_macro/addr_in[5]: slack 9.02 ps at FF
    hold endpoint u_upper_queue.entry[917]$_DFFE_PP_/SI: slack 9.92 ps at FF
    routing violations after the ECO: 0

The same partial sign-off on r16eco then gave +9.36 ps of hold at FF and
left setup at +32.0 ps.

Sign-off of the working tree
----------------------------

``signoff run signoff/cde_1g25.toml --record -j 4`` on the working tree of
commit 20f9156 (r16eco and its views) gave, in about 2,610 s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 113 s
   PASS  slack        45 of 45 items passed, 444 s
   PASS  clocks       16 of 16 items passed, 887 s
   PASS  bench        16 of 16 items passed, 1005 s
   PASS  ir           2 of 2 items passed, 1209 s
   PASS  mutants      2 of 2 items passed, 1946 s
   PASS  faults       15 of 15 items passed, 658 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cde-1g25: 31 passed; not applicable: antenna, levels, record

The bench's 16 runs include resets seed 31 and control seed 32 at
0.7937 ns. The faults check found every fault, among them those that name a
run such as ``test=workload,seed=1``, so the runs kept their names with the
period taken from the design file. The frozen check against release 1.5's
final DEF keeps the ports, pins, their order and the outline, and the LEF
that ``make views`` wrote is byte for byte release 1.5's.

The sign-off's mutant draw on this RTL scored 29 of 30 (two proved
equivalent, mutant 3 set aside by its rule) and 18 of 20. Release 1.5 had
26 of 30 and 18 of 20 on the same RTL, when the sign-off's proof did not
run. The survivors are 15, 103 and 106, none new (Testbench, Surviving
mutants).

``make checks`` on the same tree passed every check but check-abstract,
which timed release 1.6's models against release 1.5's limits and so at
941 ps, 141 ps off on every input. It now reads the release's limits and
passes, every arc within its tolerance (the status outputs at SS within
0.51 ps of 1 ps, the driven spectrum inputs within 6.11 ps of 10 ps).

Targets
-------

=====================================  ===========  ===============  ===============
Target                                 Aim          Release 1.5      Release 1.6
                                                    (run 038)        (run 039)
=====================================  ===========  ===============  ===============
Setup at SS, func                      +10 ps       +31.0 ps         +32.0 ps
Hold at FF, func and shift             +6 ps        +7.9 ps          +9.9, +9.4 ps
Hold buffers                           900          635 and 1        670 and 3
Mean clock arrival at SS               223.3 ps     203.0 ps         208.9 ps
Register skew at SS                    35 ps        32.1 ps          30.7 ps
Full-load standard-cell power          22.0 mW      16.886 mW        20.593 mW
Idle over full load                    15%          5.5%             6.0%
Gate coverage                          85%          97.0%            97.0%
IR drop, ``make ir-drop``              2.5%         2.11, 2.03%      2.06, 2.20%
IR drop, sign-off                      3%           1.54%            1.76%
SLVT share                             32%          5.5%             9.4%
Cells synthesized (sign-off)           100,000      40,497           42,955
Standard cells placed                               43,969           46,239
Utilization, start and final                        46%, 50%         46%, 51%
Scan chains                            16 in 5%     484 to 485       484 to 485
Overflow over the correlator           0            0                0
Signal layers                          M1 to M7     M2 to M7         M2 to M7
=====================================  ===========  ===============  ===============

Every fine gate is open in shift (``make scan-shift`` shifts all 16 chains
through the routed netlist). ``make ir-drop`` at the grade's SRAM currents
stays within the block's share with release 1.5's grid, so the grid was
not strengthened.

Power by class at full load, against release 1.5's scaled by 1.25 / 1.0625
(``make power-split`` on r16eco):

==============  ===========  ==========  ===========  ======
Class           Release 1.5  Scaled      Release 1.6  Beyond
==============  ===========  ==========  ===========  ======
clock network   3.161        3.719       4.049        +0.330
registers       8.005        9.418       9.534        +0.116
hold buffers    0.192        0.226       0.265        +0.039
other logic     5.527        6.502       6.746        +0.244
total           16.886       19.866      20.593       +0.727
==============  ===========  ==========  ===========  ======

The clock tree has 556 cells against 507 and the other logic 37,238
against 35,052, both from the repairs at 800 ps. By unit (registers and
their gated clocks) the IFFT rises 0.226 mW beyond the frequency and the
correlator 0.103 mW, the two units with the worst paths, and the tree
above the units' gates 0.128 mW. No other unit moves by more than 0.05 mW.

Tests at 800 ps
---------------

With the grade's period from its limits: ``make lanes-run`` (five runs
each at 16 and 64 lanes), ``make enable-check`` (nine runs), ``make
long-run`` (2048 sweeps, PASS_CYCLES 2,101,641, SWEEP_FIRST 4,482, the
first start 107 cycles after the arm) and ``make gate-share`` (78 gates)
passed. ``make rtl-equivalence`` proves release 1.6's netlist equal to
release 1.5's register by register, and ``make rtl-equivalence-negative``
finds the narrowed start gate again (tools/README.rst, Equivalence).

The register port's coverage from the two runs at 0.7937 ns alone came from
the sign-off's coverage check on a scratch copy of the design file that
lists only those runs (``--only coverage``, not committed): 774 of 778 lines
(99.5%), with no line of cde_cfg_port.sv, cde_sync.sv or cde_reset_sync.sv
uncovered. The four lines left are the capture and register file's error
branches, which the whole bench covers.

Release run
-----------

The first release run cloned commit 38cb589 into an empty folder (build/
empty, 63 GB free, nothing else writing to the disk). ``make`` took 165 s
and rebuilt release 1.6's netlist and r16 and r16eco databases byte for
byte as in the working tree. ``make signoff`` gave SIGNOFF PASS cde-1g25 (31
checks passed, record 22 of 22, faults 15 of 15, lock not applicable since
the clone has no shared lock folder beside it), but its ``make checks``
failed on rtl-equivalence::

    ERROR: [SV-001] cannot read build/eco_r14/rtl/cde_sync.sv
    checks failed: rtl-equivalence

The job wrote its reference from release 1.4's patched copy of the RTL,
which only release 1.4's and 1.5's builds make, and in the working tree the
copy was left from earlier runs. For release 1.6 the reference now comes
from release 1.5's RTL, whose netlist is the golden one (commit 59dac49),
and the release 1.5 job asks for the copy. Every other own check passed.
In the same clone ``make layout RELEASE=1.4`` to ``1.0`` rebuilt each
earlier routed database byte for byte (table below).

The second release run cloned commit 59dac49 the same way (47 GB free).
``make`` exited 0 in 161 s, and ``make signoff`` exited 0 in 3,698 s with
the same databases byte for byte (table below):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 100 s
   PASS  bench        16 of 16 items passed, 983 s
   PASS  faults       15 of 15 items passed, 616 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cde-1g25: 31 passed; not applicable: lock, antenna, levels
   all checks passed

The lock check ran and passed in the sign-off of the working tree (3 of 3).
This is release 1.6's release run. Later commits change only records,
documents and the frozen-RTL negatives of CI. CI (``.ci/run`` with an empty
HOME) failed on a clean clone of 59dac49 in enable-check-clear-history-negative,
because the frozen RTL of release 1.3 ran at the grade's 800 ps, where its
control run no longer puts a history bank access on the clearing edge. The
three negatives on the frozen RTL now run it at its own 941 ps (commit
75b89a8), and CI passed on a clean clone of 75b89a8 in 496 s.

=================================  ================================================================
File                               sha256
=================================  ================================================================
synth/cde.v (releases 1.0-1.3)     8e4de1dc204cb6dbc6ce06e7de29768bcb29a5f8e1e20c74afe1cc56dec1e711
base/6_final.odb (release 1.0)     d075610bb89401a30d395d46a69c7b2f28cbe0eb283d3c8db499e76245ca10c1
base/6_final.def (release 1.0)     8b1e45592269bc7b10334b443ee83b88d3fcce5fd57c09c9d6f7d061aa9c584f
eco/6_final.odb (release 1.1)      9c10393178a6a1435f8cd92c5bdb2dba3d2d36adf8362fba227a01d5e31e3b26
eco/6_final.def (release 1.1)      703f135d7470396a8d81b90a6e934874f4b486424ee499ba405f544908fd7bac
r12/6_final.odb (release 1.2)      f6291fc16ecf4abfe95ed29ec70bc0d8ac7955b61dde0a673d83f2e385ec11de
r12/6_final.def (release 1.2)      08e5208ea36945f8e4199d106b72582aa58b736bbde8b102a268af069ef8af36
r13/6_final.odb (release 1.3)      af294e2a5815d1017333a9855211911303996fd80b5c2d66865773e21cbd2797
r13/6_final.def (release 1.3)      b45a63a57d71db1481259a0c4164f2b346fb563d6ce3566f3459e89bcfd881ca
r14/6_final.odb (release 1.4)      2a92fc86fb28fe6e533cad4c840b7e0d1dea0543ba04abf692f82b8b81abbdba
r14/6_final.def (release 1.4)      50a013a5fa197b1a32c25656028e5cc8e1f69d475b2a98ad9243379761c5ce8e
synth_r15/cde.v (release 1.5)      eb30f7b14effe67c96ff00f789daca2e93167984cbcbc9cb0efd6647090467f3
r15eco/6_final.odb (release 1.5)   b27d8f8c056c529ca1457a3444dd72221618ff678d37d807dc5bce93e2aebae5
r15eco/6_final.def (release 1.5)   4dac246bef30b082a33597e4c9c6039466efb90db85250e66fe750454423058c
synth_r16/cde.v (release 1.6)      b88e96d89c0d70fb8d67c77316ac0e497b1a781742eb1773715f88a85233873a
r16eco/6_final.odb (release 1.6)   19dba48499c2c44266d76f836b4242ed5affc2d17538fbf13a790d5b63d3a4eb
r16eco/6_final.def (release 1.6)   e41fd48d273dbd678157847b2989aef26307b4e031aff16227ac1b6a4ebf1fee
=================================  ================================================================

Releases 1.0 to 1.5 came out as recorded in runs 035 and 038.

Not run or left open
--------------------

* No stage was retimed, so the fault of a retimed stage one cycle late has
  nothing to plant in, and none was added.
* Only the two runs at 0.7937 ns step cfg_clk's phase against clk. The
  project's own runs at 800 ps see one phase.
* ``make gate-share`` reads a holding gate's enable net, so a gate whose
  enable pin alone is tied high passes for 59 of the 78 gates.
