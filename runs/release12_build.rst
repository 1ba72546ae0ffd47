Release 1.2: first build of the repaired RTL and the tree it needed
==================================================================

Release 1.2 repairs the replay of new streams and the idle capture of the miss and register
ports in the RTL, and builds the frozen design again from synthesis. These are the builds that led
to its flow, each in a development build folder. The release run is in runs/release12_signoff.rst.
Timing, power, IR drop and areas rest on the abstract SRAM models and are estimates.

The repaired RTL synthesizes to 36,026 cells (35,980 in release 1.0 and 1.1). It adds two clock
gates, one for the miss capture register and one for the register port's request fields, both
enabled from their port's valid or request pin.

First build
-----------

The repaired RTL (commit ``7899746``) on release 1.1's flow, from synthesis to GDS. Stage by
stage, from the flow's own lines:

===========================  =========  ==========  ==========  ==========
stage                        setup SS   hold SS     hold FF     hold cells
===========================  =========  ==========  ==========  ==========
tree, after repair           +28.0      +5.7        +2.3        1,439
global route, after repair   -22.2      +7.1        -7.5        n/a
ECO, extracted routed wires  -11.2      +10.1       -5.4        n/a
ECO, after its two passes    +7.4       +21.6       +6.0        1,586
===========================  =========  ==========  ==========  ==========

The final stage read setup +7.4 ps at SS and hold +8.1 ps at FF. The own checks on the final
database failed two bars of release 1.1's plan and the port skew limit::

  clock_tree: FAIL 602 clock buffers, over 600
  clock_tree: FAIL 1586 hold cells, over 1500
  port_skew_ps 86.2

The tree stage had already shown the cause. Its register arrivals at SS after padding ran from
319.6 to 457.6 ps (327.4 to 375.2 in release 1.1's release run), and its report read port
registers up to 109.0 ps after the mean. The late registers were the fill capture registers. The
two new gates take their enables from ports, so the tree stage kept them at the leaves, on the
net of the ungated registers with the eight fill gates. That net's branches are built by halving
the box of its leaves, and with gates at the north and west edges the fill gates came four and
five branch levels below the root, behind a branch buffer at the north edge. The first fill
group, whose gate also clocks the six tag registers 80 um east of its data, came last: its data
registers at 488 ps at SS in the tree stage's estimate, against 425 ps for the second group.

Tree trials
-----------

Each trial ran the tree stage, the scan order and the repair on the first build's placement.
Arrivals are the tree stage's register arrivals at SS.

=====  ============================================================  ===============  =================  =======  ==========
trial  change                                                        before padding   after padding      buffers  hold cells
=====  ============================================================  ===============  =================  =======  ==========
1      first build (capture gates at the leaves)                     177.3 to 465.7   319.6 to 457.6     600      1,439
2      synthesized gates at the mean of their registers, not the     177.6 to 466.3   321.5 to 457.5     n/a      n/a
       middle of their box
3      capture gates beside the root with the unit gates (and 2)     180.7 to 475.8   322.3 to 465.0     n/a      n/a
4      capture gates beside the root, fill gates on a buffer of      182.0 to 385.0   317.8 to 375.2     586      1,052
       their own beside the root
=====  ============================================================  ===============  =================  =======  ==========

Trial 2 moved the first fill group's gate among its data registers, but the group still came
last, since the branches above it had not changed. It was dropped. In trial 3 the ungated net
held only the fill gates at the leaves, and its branches still took them five levels down. Trial
4 gives the eight fill gates a net of their own from a buffer beside the root, like the ungated
registers' buffer. Its tree reaches the fill gates through two leaf buffers, and the padding puts
two delay buffers ahead of it, so the fill registers come within the spread of release 1.1. The
port-enabled capture gates meet their enables' setup beside the root, because ``miss_valid`` and
``reg_req`` arrive 450 and 560 ps into the period. The fill gates stay at the leaves, since
``fill_valid`` comes 610 ps in. Trial 4 is the flow of release 1.2 (``CTS_LEAF_GATE_PORTS``).

Second build
------------

Trial 4 carried on to GDS from the same placement (commit ``9c3ae36``, whose RTL and flow are
those of the release commit apart from the testbench, the documents and the make targets).
Stage by stage:

===========================  =========  ==========  ==========  ==========
stage                        setup SS   hold SS     hold FF     hold cells
===========================  =========  ==========  ==========  ==========
tree, after repair           +32.1      +10.7       -2.7        1,052
global route, after repair   +8.3       +11.1       -4.3        n/a
ECO, extracted routed wires  +26.3      +15.9       -4.7        n/a
ECO, after its two passes    +26.4      +21.3       +8.1        1,294
===========================  =========  ==========  ==========  ==========

The ECO stage split 4 leaves for clock pin slew over 60 ps at SS and added 187 hold cells, and
its hold pass 20 more. Its route met DRT-1231, the first in any build since the retry was
written, and the retry routed it::

  eco_route: attempt 1: 0 nets taken up for 0 pins, 1 passes, markers none, 177 s, peak 9.4 GB, stopped with status 1, DRT-1231 on 1 pins, 1 of them new
  eco_route: DRT-1231 on tracker.entry_q\[2\]\[5\]$_DFFE_PP_/SE
  eco_route: attempt 2: 1 nets taken up for 1 pins, 4 passes, markers 309, 4, 4, 0, 547 s, peak 10.1 GB, routed
  eco_route: attempt 2: 0 routing violations

The own checks on the final database::

  clock_insertion: PASS SS mean 318.9 ps, bar 340 ps
  clock_tree: PASS 590 clock buffers, 0 dummy loads, 1294 hold cells
  port_skew_ps 26.8

The final stage read setup +26.4 ps at SS and hold +8.1 ps at FF. The worst setup path runs
from ``hit_pointer`` to a stream pointer through the launch of a new stream, and the first
build's +7.4 ps was the same logic from ``log_head``.

Idle power with moving data
---------------------------

``scripts/idle_power.py`` on the first build's tree-stage database (netlist written from it,
wires estimated from placement), with the idle run driving random data between transfers and,
for comparison, with the buses held at zero as release 1.1's idle run did::

  random data: standard cells idle 1.212 mW, workload 14.180 mW, ratio 8.55%
  held data:   standard cells idle 0.576 mW, workload 14.180 mW, ratio 4.06%

The miss and register captures load only with a transfer in this RTL. The data that still
moves reaches the input buffers, the hold cells of the input paths and the data pins of the
gated capture registers, which is the 0.64 mW between the two figures.
