Run 003: first clock tree, route, fill and GDS
==============================================

The placed design of run 002 (RTL of commit a3fa6e4) went on through the
clock tree, global and detailed routing, filler cells, the final report and
the GDS merge (``make layout``, 8 threads, about five minutes from the
floorplan). The clock tree stage took the SRAM clock pins off their gated
nets, built the tree from LVT buffers, hung each SRAM on the register leaf
nearest to its clock pin, read the constraints again and repaired setup and
hold in func and shift mode at both corners.

Results
-------

=====================================  ===============================
figure                                 value
=====================================  ===============================
clk tree latency, skew (SS estimate)   233 to 239 ps, 6.1 ps
cfg_clk tree latency, skew             80 to 83 ps, 2.3 ps
hold buffers (tree stage, global rt.)  2,984 and 750
WNS / hold after global route          +13.3 ps / +10.0 ps
global route overflow                  6 edges, 3 after repair
router violations                      14
final report, extracted (func)         setup +16.5 ps, hold +9.3 ps
sign-off slack and electrical          both passed
sign-off setup / hold                  +22.7 ps (func SS) / +8.6 ps (FF)
=====================================  ===============================

Sign-off ran ``--only slack,electrical`` on a copy of the final DEF and GDS.
Shift mode came out with the same hold slack as func (+8.6 ps at FF).

Causes
------

The 14 router violations had three causes, none of them in the signal
wiring itself::

  Metal Spacing  net:VDD net:VSS  (1.28, 1.78) - (1.78, 175.88) on M9
  Metal Spacing  inst:u_capture.g_set[0].u_lower.u_macro
                 inst:u_capture.g_set[0].u_upper.u_macro  on M4
  Short          net:_1455_ inst:u_history.u_bank_odd.u_macro
                 (81.946, 88.896) - (82.030, 88.920) on M4

* The core ring's M8 and M9 rails are 1.0 um wide with 0.5 um between them.
  The technology LEF asks for 1.0 um of spacing between wires of 1.0 um and
  wider (four violations, one on each side of the ring).
* The stacked SRAMs: their obstructions cover M4 up to the outline and the
  lowest pin lies 0.048 um above it, while wide M4 needs 0.072 um of
  spacing. The slice buffers were 0.032 um apart (the track grid), the
  history and lag banks flush, and wires to the pins at the seams broke
  spacing (nine violations and a short).

Global route overflowed over the slice-buffer column (horizontal, capacity
3 to 6 tracks a gcell) and at the history pin edge (vertical, 28 on 27)::

  Horizontal congestion  capacity:4 usage:5  (8.55, 83.79) - (9.12, 84.36)
    srcs: net:in_xi[52] net:in_yq[40] net:u_capture._0025_ ...

The spectrum pins behind the slice column had to cross it on M6, between
the via stacks that join the SRAMs' M4 supply pins to M9, right over the
slice buffers' own pin edge.

Changes for run 004: ring rails of 0.96 um, 0.096 um between stacked SRAMs
(``CDE_MACRO_GAP``), and no spectrum pins along the slice column.

Not checked in this run: the full sign-off, the drop analysis with the
specification's SRAM currents (the flow's own analysis, with default
activity, read 7.6% on VDD).
