Run 027: every SRAM supply stripe gets its via stack from the grid script
=========================================================================

This run builds the block from the synthesized netlist of release 1.0
(``build/flow/synth/cde.v``) and release 1.1's clock tree settings, on a
grid whose macro part draws a via stack on every M4 supply stripe of the ten
SRAMs, so no ECO stage is needed for them. The grid is chosen by ``CDE_STRIPE_STACKS=1`` in flow/pdn.tcl, and the
whole flow ran to GDS as a scratch flow variant ``stacks`` in
``build/grid/flow`` (4 threads, 5 min 32 s). Unset or 0, the switch keeps
release 1.0's grid. Release 1.2 (flow variant r12, run 028) sets it to 1. The
scratch configurations and scripts named below were not committed.

Cause
-----

In release 1.0 the macro grid ``sram`` has M8 straps (1.0 um wide, 10.8 um
apart for each rail) and connects M4 to M9 and M8 to M9. The grid generator
drops a stripe's stack wherever its M8 pad would come near one of those
straps. Over the slice buffers and the lag banks it then trims the straps
away, since each has only one M9 pair over it, but the stacks stay dropped.
297 of the 800 supply stripes had no stack, and 813 of the 1,288 crossings
of a stripe with an M9 strap of its rail had one.

Keeping M8 over the SRAMs was tried with narrower straps (0.48 and 0.3 um)
centred on a stripe of their own rail over the history banks, where the
other rail's pads keep at least 0.1 um clear of them. The generator then drops the
stack of the stripe under each strap even though the strap is of the same
rail (54 vias reported as obstructed, 57 of 61 VDD and 56 of 61 VSS stripes
with a stack). A strap cut into segments lies over stripes in the same way,
so it was not tried. Any M8 strap in the macro grid therefore costs stacks
at grid generation.

Fix
---

With the switch at 1 the macro grid has only the M4 to M9 connection, with
the same cut pitch (0.114 um, at most two columns) as before. M8 stays in
the core ring. The M9 straps, the rails and the ring are unchanged, and so
are the supply connection points of the top level. Every stripe now takes a
stack at every M9 strap of its rail that crosses it.

When pdngen returns, the grid script counts, for every macro and rail, the
M4 stripes and the stripes with vias on M4 to M8 under an M9 strap of their
rail, and stops the run on a stripe without one. From
``build/grid/flow/logs/asap7/cde/stacks/2_4_floorplan_pdn.log``::

  stacks u_capture.g_set\[0\].u_lower.u_macro     fakeram_32x46    VDD 14/14 stripes with a stack,  14/ 14 strap crossings
  stacks u_capture.g_set\[0\].u_lower.u_macro     fakeram_32x46    VSS 15/15 stripes with a stack,  15/ 15 strap crossings
  stacks u_history.u_bank_even.u_macro            fakeram7_64x256  VDD 61/61 stripes with a stack, 183/183 strap crossings
  stacks u_history.u_bank_even.u_macro            fakeram7_64x256  VSS 61/61 stripes with a stack, 183/183 strap crossings
  stacks u_lag_accum.g_bank\[0\].u_bank.u_macro   fakeram7_256x32  VDD 55/55 stripes with a stack,  55/ 55 strap crossings

The same count with release 1.0's M8 straps put back into the new grid
(``build/grid/explore/negative.tcl``) printed release 1.0's figures and
stopped with ``297 SRAM supply stripes have no via stack to M9``.

Stacks before and after
-----------------------

Stripes with a stack, and in brackets the strap crossings with a stack, on
each final database (the count above, run by ``build/grid/count_final.tcl``):

==========================  =====  =======  ================  =================  ================
Macro                       Rail   Stripes  Release 1.0       Release 1.1 (ECO)  This grid
==========================  =====  =======  ================  =================  ================
slice buffers (each of 4)   VDD    14       8 (8)             14 (14)            14 (14)
slice buffers (each of 4)   VSS    15       11 (11)           15 (15)            15 (15)
history bank, even          VDD    61       37 (111 of 183)   61 (175)           61 (183)
history bank, even          VSS    61       43 (129 of 183)   61 (167)           61 (183)
history bank, odd           VDD    61       34 (102 of 183)   61 (171)           61 (183)
history bank, odd           VSS    61       41 (123 of 183)   61 (167)           61 (183)
lag banks (each of 4)       VDD    55       31 (31)           55 (55)            55 (55)
lag banks (each of 4)       VSS    55       37 (37)           55 (55)            55 (55)
all ten                            800      503 (813)         800 (1,236)        800 (1,288)
==========================  =====  =======  ================  =================  ================

The 52 crossings over the history banks that release 1.1 leaves without a
stack, because the other rail's M8 strap lies over them, all have one here,
since no M8 strap is drawn over the banks.

Release 1.0's grid with the switch off
--------------------------------------

The floorplan stage was built in ``build/grid/flow`` (variant ``base``) with
the switch unset, and again with ``CDE_STRIPE_STACKS=0`` (variant ``zero``).
Both give release 1.0's files byte for byte:

===================  ================================================================  ===========
File                 sha256                                                            Also in
===================  ================================================================  ===========
2_floorplan.odb      2da4c5a9506263bad2840d1d8722b871dc914388131a3571f024b881492b583b  build/flow
2_floorplan.def      852e5a145c64b9bfe677ab8b50da6d5b25e38c58c268f19e8b40a2125bf73a7a  build/flow
2_floorplan.sdc      efb164d24e066e1997998da546c9b6e16504112bf18725a029f1375891e5535e  build/flow
===================  ================================================================  ===========

A floorplan built again with the switch at 1 (variant ``stacks_check``)
equals that of the whole run (``fb8fe509...`` for the database).

Results
-------

The detailed route ended with no violation and 266,576 um of wire
(``5_2_route.log``; the router's lines are in tools/logs/027_detailed_route.txt).

The sign-off ran on the final DEF and GDS from a scratch copy of
signoff/cde_eco.toml without the frozen check and the faults
(``signoff run build/grid/cde_grid.toml --only grid,ir,drc -j 4 --out
build/grid/signoff``, 20 min)::

  PASS  grid         7 of 7 items passed, 98 s
  PASS  ir           2 of 2 items passed, 902 s
  PASS  drc          3 of 3 items passed, 1203 s
          note: the deck ran on 54 of the die's 270 windows; --seed draws others
          note: 20683 markers lie in 16 rules that stock blocks break too, and are not judged

The load window (7437 to 21890 ns) with the SRAMs' Liberty power added to
their specified currents came from a second copy that adds ``power.from_ns =
"load_from_ns"`` and ``to_ns = "load_to_ns"`` (``build/grid/cde_grid_load.toml``,
``--only ir``, 15 min, 65.8 mW). The project's own check ran as ``make ir-drop
CHECKS_DIR=build/grid/checks`` with ``CHECK_DB``, ``CHECK_SDC`` and
``CHECK_SPEF`` set to the variant's ``6_final`` files (18 min, the netlist's
load window dumped afresh).

=====================================  =========  ==================  =============
Drop at the top's supply connection    Share      Release 1.1 (025)   This grid
=====================================  =========  ==================  =============
sign-off ir, workload, VDD             2.5%       1.19%               1.19%
sign-off ir, workload, VSS             2.5%       1.54%               1.54%
sign-off ir, load window, VDD          2.5%       1.68%               1.68%
sign-off ir, load window, VSS          2.5%       2.17%               2.17%
``make ir-drop``, VDD                  2.5%       1.61%               1.60%
``make ir-drop``, VSS                  2.5%       2.03%               1.87%
=====================================  =========  ==================  =============

The sign-off's worst points are the same slice buffer pins as in release 1.1
(``u_capture.g_set[1].u_lower`` at 6.82, 94.368 on VDD and
``u_capture.g_set[1].u_upper`` at 6.82, 105.696 on VSS), whose stacks are
the same as after the ECO. ``make ir-drop`` gives the SRAMs their specified
currents, so its worst points are standard cells::

  PASS ir_drop_VDD 1.60 % (11.2 mV) at macro_clock_7 (129.7, 45.6), block share 2.50 % of the 3 % limit; 36.0 mW, 196 source points
  PASS ir_drop_VSS 1.87 % (13.1 mV) at clkbuf_leaf_7__1891_ (11.6, 67.5), block share 2.50 % of the 3 % limit; 36.0 mW, 196 source points

The placement is not that of release 1.0, because the flow ran again from the
netlist on the new grid. The sign-off's timing (``--only slack,electrical``,
``build/grid/signoff_slack``) passed with setup +23.4 ps in func at SS (28.2
in release 1.1) and hold +8.3 ps at FF (9.1). The router's rule check over
each SRAM and 1 um around it (``build/grid/macro_drc.tcl``) found no
violation, and 6 on a copy with a VDD bar drawn across a VSS stack.

Not run
-------

* The rest of the sign-off (among others routing, antenna, LVS, power,
  clocks and the views) and the project's other own checks.
* DRC outside the sign-off's 54 windows, apart from the router's check
  around the SRAMs.
* ``make ir-drop-negative`` on this layout.
* Flows at 16 or 64 lanes with the switch on.
