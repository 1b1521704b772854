Run 021: the ten worst paths of the final layout
================================================

The ten worst setup paths at SS and the ten worst hold paths at FF of each
clock in the final layout (run 016) were read with the sign-off's own
parasitics (its SS and FF SPEF) and the func and shift constraints, in the
timer through ``scripts/worst_paths.tcl`` (``report_checks -group_path_count
10 -endpoint_path_count 1``). No limit, uncertainty or derate was changed
for this. Figures are in ps.

Setup at SS, clk (func)
-----------------------

=====  =======================================================  ======  =======  =====  =====
slack  path                                                     data    cells    launch capture
=====  =======================================================  ======  =======  =====  =====
26.6   IFFT stage 2 ``sdf_data[1]`` to ``product[16]``          853.1   23       236.0  198.1
27.5   IFFT stage 2 ``sdf_data[26]`` to ``product[62]``         852.1   27       235.9  197.5
28.2   IFFT stage 2 ``sdf_data[1]`` to ``product[19]``          852.2   24       236.0  197.8
28.4   peak ``peak_lag[3]`` to ``dispersion_product[24]``       833.3   24       243.6  204.3
28.4   IFFT stage 2 ``sdf_data[1]`` to ``product[17]``          844.6   25       236.0  197.8
28.5   peak ``peak_lag[3]`` to ``dispersion_product[20]``       841.1   23       243.6  204.3
28.7   IFFT stage 2 ``sdf_data[39]`` to ``product[63]``         850.1   27       235.8  197.3
29.7   IFFT stage 2 ``sdf_data[39]`` to ``product[60]``         850.4   27       235.8  197.9
30.5   IFFT stage 2 ``sdf_data[39]`` to ``product[61]``         849.6   27       235.8  197.8
30.8   IFFT stage 2 ``sdf_data[26]`` to ``product[78]``         842.6   20       235.9  198.1
=====  =======================================================  ======  =======  =====  =====

Launch and capture are the late and early clock arrivals at the two flops
(capture less one period); the clock reconvergence pessimism of 21 ps
comes back on top of the difference. What limits them:

* Eight of the ten are the multiply of IFFT stage 2's eighth-turn twiddle,
  from the delay line register ``sdf_data`` to the product register: a
  rotation and a sum of partial products, 20 to 27 cells and 850 ps of data,
  carry-save adders (FAx1) and XNOR2 in LVT and SLVT. The other two are the
  residual dispersion product ``peak_lag x scale`` in the sweep controller,
  a 10 x 16 bit multiply of 24 cells.
* Both are one clock cycle by the plan, and both run at the end of an H-tree
  branch with 38 ps between launch and capture. On the worst path the
  launching leaf buffer drives 30 flops (18.5 fF, 43 ps slew) and its parent
  17 loads, against 23 and 15 on the capture side, so the launch arrives
  17 ps later in nominal delay and the 5% clock derate adds the rest on the
  paths that the two leaves do not share.
* The 28 ps setup uncertainty and the 5% data derate stand as the limits
  give them.

cfg_clk's worst setup slack is 1,585 ps (register port inputs into the
held request), far from binding.

Hold at FF, clk (func; shift gives the same ten)
------------------------------------------------

=====  =========================================================  =====  =====  =====
slack  path                                                       data   launch capture
=====  =========================================================  =====  =====  =====
9.1    ``u_correlator.group_sum[0][1][4]`` to ``product[0][10][13]``  32.1   118.0  138.5
10.1   ``u_correlator.half_odd[127]`` to ``half_odd[178]``         32.1   115.8  138.1
10.2   ``u_ifft.u_stage_0.out_valid`` to stage 1 ``sdf_sum[6]``    35.1   112.0  132.7
10.4   IFFT stage 0 ``sdf_half_sum[2]`` to ``line_data[8][42]``    29.4   111.8  130.8
10.4   ``u_upper_queue.entry[3][19]`` to ``entry[2][13]``          29.6   114.1  133.8
10.6   ``u_upper_queue.entry[3][46]`` to ``entry[2][220]``         30.9   113.9  131.8
10.7   IFFT stage 0 ``line_data[8][18]`` to ``line_data[11][17]``  30.7   113.8  134.2
10.7   IFFT stage 0 ``line_data[4][13]`` to ``line_data[7][20]``   30.4   114.0  134.2
11.0   ``u_upper_queue.entry[2][198]`` to ``entry[0][208]``        32.3   115.9  134.9
11.0   ``u_upper_queue.entry[2][120]`` to ``entry[2][123]``        30.3   115.8  136.2
=====  =========================================================  =====  =====  =====

Every one is a scan link: the flop's QN straight into the next flop's SI
(the report ends each on an SI pin), one cell and a wire of a few um,
timed in func as well. The capture flop is clocked 19 to 22 ps after the
launch. The three that were traced join two leaf nets (for example
``clknet_leaf_18__1883_`` to ``clknet_leaf_16__1883_``), where the
reordered chains (run 015) still cross from one leaf to the next. With
the 8 ps hold uncertainty and the SI pin's 6.8 ps of hold time, the 30 ps
clock-to-QN leaves 9 to 11 ps. The repair aimed at 10 ps of hold slack on
its own estimate of the parasitics, and left these links without a buffer.

cfg_clk's ten worst hold paths hold by 13.1 to 14.3 ps, within the register
port's own flops.

The sign-off of the same layout (run 016) read +28.2 ps of setup at SS and
+9.1 ps of hold at FF, in both modes, and those are the figures that count;
the +26.6 ps of setup from the project's own timer differs from it by 1.6 ps.
