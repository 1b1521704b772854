Run 011: history banks two stages early, whole sign-off
=======================================================

Run 010 with the history banks' clock buffers fed two stages above their
nearest leaf's driver, never from the gate's own output. This is the
layout in ``build/flow`` that the whole sign-off read: ``make layout``
(8 threads, about six minutes from the synthesized netlist), then
``signoff run signoff/cde.toml --out build/signoff_full -j 4`` (39
minutes). The netlist is that of run 009, whose register port change was
then committed as ca9ca1c: the layout stands for the RTL of that commit.

The flow
--------

The coarse gates are locked in a 3 x 3 cluster below the history banks,
each SRAM hangs on the register tree through a BUFx6f LVT of its own, and
every tree buffer is LVT. After the tree, the func and the shift
constraints are read into two modes, each with a slow and a fast scene,
and setup and hold are repaired on all four together. The shift mode's
hold (scan paths, and clk against cfg_clk in phase) is therefore repaired
in the flow, although the func constraints hold scan_en low.

==========================  ===========  =========  ============================
stage                       WNS (ps)     hold (ps)  other
==========================  ===========  =========  ============================
placement (SS, ideal)       -6.0                    45,890 cells, 49.1% util.
clock tree, after repair    +18.7        +9.9       2,434 hold buffers
global route, after repair  +14.8        +10.0      0 overflow, 846 hold buffers
detailed route                                      0 violations, 0 antenna
final, extracted (func)     +18.3        +7.8       49,756 cells, 50.6% util.
==========================  ===========  =========  ============================

Slack in the flow is the worst over its scenes (func and shift, SS and FF,
for the clock tree and global route; func at SS and FF in the final
report). The tree builder reported 216 to 227 ps of latency and 11.2 ps of
skew on clk, 83 to 86 ps and 3.4 ps on cfg_clk. The global route had no
overflowed edge after any of its calls; its tightest spot was 101% of what
detailed routing can fill, at (10.3, 85.5), the slice buffers' pin edge.
The final layout has 15,417 LVT, 29,115 RVT and 2,200 SLVT cells (4.7%).

Sign-off
--------

SIGNOFF FAIL: 27 checks passed, structure failed, record could not run,
and five were not applicable (frozen, antenna, rebuilt, levels, faults).

=============  ======  =====================================================
check          result  detail
=============  ======  =====================================================
structure      fail    unread_input: cfg_wdata[16] to cfg_wdata[31]
record         error   runs/signoff.csv has no row for cde
slack          pass    45 of 45 items
clocks         pass    16 of 16: slew 32.3 ps at TT, skew 39 ps
routing        pass    0 router violations, 273,997 um of wire
drc            pass    0 judged markers on 54 of 270 windows
lvs            pass    7 of 7
ir             pass    1.81% (12.7 mV), SRAM currents as specified
power          pass    47.4 mW over the workload
mutants        pass    90% caught (control runs 80%)
=============  ======  =====================================================

::

  FAIL  structure    6 of 7 items passed, 45 s
          fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
          cfg_wdata[16], cfg_wdata[17], cfg_wdata[18], cfg_wdata[19], cfg_wdata[20] and 11 more
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for cde: run once with --record, and commit it

Timing as sign-off read it, after its own extraction, in ps:

=======  ===========  ===========  ===========  ===========
corner   func setup   func hold    shift setup  shift hold
=======  ===========  ===========  ===========  ===========
SS       +23.5        +26.7        +4,755       +26.7
TT       +217.7       +16.3        +4,815       +16.3
FF       +308.7       +8.2         +4,851       +8.2
=======  ===========  ===========  ===========  ===========

Clock latency 223 ps, port skew 30.5 ps. No ECO stage was needed.

Neither failure is the layout's. No writable field of the register map
lies above bit 15, so cfg_wdata[31:16] reach no register: the RTL or an
``[[allow]]`` entry naming those 16 bits with that reason settles it. The
record row comes from a run with ``--record`` at landing. Both stand in
``signoff/pending``.

Not checked: the drop with real supply pads or bumps (sign-off fed each
rail over all its M9 pin shapes), the flow's own drop analysis, which
reads 9.8% on VDD with its default activity (102 mW against the
workload's 47.4 mW), and DRC outside the 54 windows drawn. The rtl check
notes that 800 of its 24,280 compare points rest on 20,000 random cycles,
not a proof.

.. image:: 011_layout.png
