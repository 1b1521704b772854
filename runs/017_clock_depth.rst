Run 017: clock insertion delay, and a root buffer at the clock pin
==================================================================

The tree of run 011 has 223 ps of insertion delay on clk (sign-off, SS), a
quarter of the period, and the top level must match the abutting FFT's
clock to it. The clock path of one register was read at SS with the
sign-off's parasitics, from the pin to ``u_capture.beat_yq[72]``::

  34.1   34.1 ^ clk (in)
  37.4   71.5 ^ clkbuf_leaf_0_clk/Y (BUFx6f_ASAP7_75t_L)
  28.5  100.0 ^ g_gate[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  26.5  126.5 ^ clkbuf_0__1891_/Y (BUFx6f_ASAP7_75t_L)
  36.7  163.1 ^ clkbuf_2_0_0__1891_/Y (BUFx12f_ASAP7_75t_L)
  40.0  203.2 ^ clkbuf_3_1__f__1891_/Y (BUFx12f_ASAP7_75t_L)
  33.9  237.1 ^ clkbuf_leaf_7__1891_/Y (BUFx6f_ASAP7_75t_L)
   1.5  238.6 ^ u_capture.beat_yq[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Why the tree is that deep
-------------------------

* 30 to 34 ps are the port itself. The budgets' BUFx4 driver model drives
  the 40 um of trunk from the pin at the south edge up to the gate cluster
  (17 fF), with a slew of 71 to 76 ps at the first buffers.
* 55 to 65 ps are a trunk buffer and the clock gate. Eight of the nine
  gates take clk through one of six leaf buffers of the ungated tree
  (``clkbuf_leaf_0_clk`` to ``clkbuf_leaf_5_clk``), and g_gate[1] straight
  from the port's net.
* About 140 ps are the gated trees. The nine coarse gates sit in a cluster
  at the root, below the history banks, and each gate's tree spans its
  unit, which for the IFFT, the correlator and the capture reaches across
  most of the core. The tree builder builds each one as an H-tree from the
  middle of its sinks: a gate's root buffer, two levels of BUFx12f at the
  half and quarter points, and a leaf buffer for about 25 flops. A flop 25 um
  from its gate is reached over 145 um of wire (gate, then 80 um up to the
  west half's centre, 44 um down to its quadrant, 20 um to the leaf).

The depth is set by the 7,701 sinks spread over the core behind gates at
the root (run 008 moved them there from beside their units: 235 to 243 ps
then, 216 to 227 ps after). Seven levels of LVT buffers at about 27 ps and
the port's 30 ps make the 223 ps.

Tried: a root buffer at the clock pin
-------------------------------------

The one change with a clear cause in that path is the port's load. The
tree hook put a BUFx12f just inside the clk pin (CDE_CLOCK_ROOT_BUFFER) to
take the trunk off the port, with everything else as in run 015. Judged at
the tree and at global route, in a scratch folder:

==========================================  ==============  ==============
figure                                      run 015         run 017
==========================================  ==============  ==============
tree builder: clock buffers, levels         351, 7          391, 8
tree builder: latency, skew (ps)            216-227, 11.2   236-243, 6.4
hold buffers after the tree / global route  1,517 / 609     1,270 / 492
WNS after global route (ps)                 +8.9            +13.8
overflowed edges                            0               0
==========================================  ==============  ==============

The tree builder started its tree below the new buffer and added a level,
so the latency grew by 17 to 20 ps rather than shrinking. Skew and the hold
buffers fell, but the aim was a shorter tree, so the change was not kept
(CDE_CLOCK_ROOT_BUFFER stays empty).

A first idea, to give the tree builder the trunk layers' resistance with
``set_wire_rc -clock -layer M5`` before the tree, changed nothing: the
router prices clock trunks by the layers they will be routed on and says so
(EST-0326), and the tree came out exactly as in run 011.

Not tried: gates beside their units (run 007 was longer), a larger leaf
cluster, and a stronger clock gate cell, which would need an RTL change.
