Release 1.3: whole sign-off from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``1fb59fd`` beside the
locked limits, with an empty build folder: synthesis of the RTL with the new first-read order, the
frozen design to GDS, the late change as an ECO on the frozen design's final database, then
``signoff run`` of both with ``--record``, the own checks of both and the hand-off views of both.
``signoff run --release`` then ran on the same build for each design, as soon as its own sign-off
run had ended. The development build that led to it is in runs/release13_build.rst. Paths through
the SRAMs, power, IR drop and every area rest on the abstract SRAM models, so those figures are
estimates.

The run started at 06:00 and ``make signoff`` ended at 08:14, 2 hours 14 minutes in all. The flow is
release 1.2's, unchanged.

The frozen design
-----------------

The RTL synthesized to 35,953 cells in the flow's count (35,931 in sign-off's). Stage by stage,
from the flow's own lines:

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, after repair           +23.3      +8.4        -2.2        918         44,645
global route, after repair   +2.9       +6.5        +0.7        n/a         44,697
ECO, extracted routed wires  -2.8       +7.6        -5.7        n/a         n/a
ECO, after its two passes    +8.0       +15.6       +8.0        1,106       n/a
===========================  =========  ==========  ==========  ==========  =========

The tree stage (``build/ipf/cts/cts.log``)::

  [FLOW] 16 unit clock gates beside the root, 8 gates stay at the leaves
  [FLOW] 449 leaf and branch buffers below 95 gates and the edge and ungated buffers
  [FLOW] register arrivals at SS before padding: mean 308.5 ps, 177.0 to 416.1, target 322.9
  [FLOW] 77 delay buffers in 3 rounds, register arrivals at SS now mean 335.0 ps, 312.5 to 406.0
  [FLOW] worst clock pin slew at SS 50.8 ps, at hit_pointer\[2\]$_DFFE_PP_/CLK

Detailed routing took 679 s on 12 threads. The ECO stage split 2 leaves for clock pin slew over
60 ps at SS, added 126 hold cells and routed its 260 listed nets. DRT-1231 stopped its router
twice, and the third attempt routed::

  eco_route: attempt 1: 0 nets taken up for 0 pins, 1 passes, markers none, 216 s, peak 9.6 GB, stopped with status 1, DRT-1231 on 1 pins, 1 of them new
  eco_route: DRT-1231 on tracker.entry_q\[19\]\[63\]$_DFFE_PP_/D
  eco_route: attempt 2: 1 nets taken up for 1 pins, 3 passes, markers 216, 6, 480 s, peak 9.9 GB, stopped with status 1, DRT-1231 on 1 pins, 1 of them new
  eco_route: DRT-1231 on tracker.entry_q\[31\]\[48\]$_DFFE_PP_/SI
  eco_route: attempt 3: 2 nets taken up for 2 pins, 4 passes, markers 216, 6, 4, 0, 505 s, peak 9.9 GB, routed

The hold pass added 14 cells and routed 28 nets. The final stage, one corner a session, read setup
+8.0 ps at SS and hold +8.0 ps at FF, +13.5 ps at TT and +15.6 ps at SS. The worst setup path
runs from the fill tag register through the tracker's read by tag to the predecoder's entry
register (``fill_capture.fill_q_tag[0]`` to ``predecoder.decode_entry_q[31]``, 11 levels). The
paths of the new read order are not among the worst 40, which start at +8.0 and end at +25 ps.
The first-read logic adds the miss in pipeline cycle 1 to the read choice, and in the development
build that path read +47.3 ps on the final database.

Setup at SS is +8.0 ps against +26.4 in release 1.2 and against the +20 ps bar of release 1.1's
plan, which it misses. The same flow on the development build's RTL read +23.7 ps with a different
worst path. Sign-off's limit is 0, and ``signoff run`` passed.

SRAM clock lead over the registers that drive them, from the tree stage's report after its repair
(``build/ipf/cts/clock_tree.txt``, wires estimated from placement, the clock on M5):

========================================  ==============  ==============
SRAM clock pin                            lead at FF (ps) lead at SS (ps)
========================================  ==============  ==============
``miss_index.banks[0].bank.ram/clk``      51.7            95.9
``miss_index.banks[1].bank.ram/clk``      52.0            96.2
``miss_log.banks[0].bank.ram/clk``        44.7            99.0
``miss_log.banks[1].bank.ram/clk``        44.0            97.4
``miss_log.banks[2].bank.ram/clk``        44.3            98.2
``miss_log.banks[3].bank.ram/clk``        45.1            99.7
``miss_log.banks[4].bank.ram/clk``        46.4            100.1
``miss_log.banks[5].bank.ram/clk``        45.5            98.6
``miss_log.banks[6].bank.ram/clk``        46.3            100.4
``miss_log.banks[7].bank.ram/clk``        46.7            101.2
``miss_log.banks[8].bank.ram/clk``        51.9            104.5
``miss_log.banks[9].bank.ram/clk``        53.3            106.6
``miss_log.banks[10].bank.ram/clk``       53.3            106.9
``miss_log.banks[11].bank.ram/clk``       53.8            108.2
``miss_log.banks[12].bank.ram/clk``       53.4            107.4
``miss_log.banks[13].bank.ram/clk``       52.7            105.7
``miss_log.banks[14].bank.ram/clk``       52.4            105.2
``miss_log.banks[15].bank.ram/clk``       54.1            108.3
``reorder.bank[0].ram.ram/wclk``          58.7            103.5
``reorder.bank[0].ram.ram/rclk``          58.8            103.5
``reorder.bank[1].ram.ram/wclk``          59.4            104.5
``reorder.bank[1].ram.ram/rclk``          59.4            104.5
``reorder.bank[2].ram.ram/wclk``          58.7            105.8
``reorder.bank[2].ram.ram/rclk``          58.8            105.9
``reorder.bank[3].ram.ram/wclk``          58.7            105.4
``reorder.bank[3].ram.ram/rclk``          58.7            105.4
========================================  ==============  ==============

All 22 SRAMs (26 clock pins) lead by 44.0 ps or more at FF, against the bar of 40 ps. The first
eight log banks, fed from the pin by their own repeaters, lead least. The leads are not read again
on the extracted final database.

``signoff run signoff/ipf.toml --record``::

  SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the final database::

  scan_check: PASS
  XCHECK PASS 907 cycles
  idle_power: standard cells idle 1.053 mW, workload 14.130 mW, ratio 7.45%, limit 15%
  clock_insertion: SS 313.9 TT 229.9 FF 183.3
  clock buffers 560, dummy loads 0, hold cells 1106
  port_skew_ps 28.9
  slvt_share_pct 7.99
  utilization_pct 52.89

The late change
---------------

``make late-eco`` applied the late change to the frozen design's final database with the patch
carried onto the new files::

  [FLOW] 188 cells and 188 nets added
  [FLOW] 194 cells added to 44861, 188 of them the change
  [FLOW] 97 wires taken up, 309 nets to route, listed in build/late/ipf/eco/placed_nets.txt
  eco_route: attempt 1: 0 nets taken up for 0 pins, 7 passes, markers 553, 137, 142, 25, 1, 1, 0, 580 s, peak 10.4 GB, routed
  [FLOW] 1 hold cells added, 1 cells added by the hold pass

Its final stage read setup +8.0 ps at SS and hold +8.0 ps at FF, +13.5 ps at TT and +14.8 ps at
SS. Chain 6 holds 933 flops (915 in the frozen design).

``signoff run signoff/ipf_eco.toml --record``::

  PASS  frozen       6 of 6 items passed, 207 s
          note: clock_tree: frozen.except allows 18 changes
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS ipf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's frozen check counts 195 cells added and none removed, resized or moved, 0.51% of the
frozen design, and 355 nets routed again. The own checks on the ECO database::

  scan_check: PASS (chain 6: 933 flops)
  XCHECK PASS 1274 cycles
  idle_power: standard cells idle 1.057 mW, workload 14.170 mW, ratio 7.46%, limit 15%
  clock_insertion: SS 314.0 TT 230.0 FF 183.4
  clock buffers 560, dummy loads 0, hold cells 1113
  port_skew_ps 28.7
  slvt_share_pct 8.12
  utilization_pct 52.95

Both designs' hand-off views were written (``handoff: PASS views in build/handoff/ipf`` and
``build/handoff/ipf_eco``).

Release runs
------------

``signoff run signoff/ipf.toml --release -j 4`` started at 07:52, when the frozen design's own
sign-off run had ended, and ``signoff run signoff/ipf_eco.toml --release -j 4`` at 08:15, after
the late change's. Each planted its faults in a copy of the project::

  PASS  mutants      2 of 2 items passed, 1382 s
  PASS  faults       7 of 7 items passed, 881 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS ipf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  mutants      2 of 2 items passed, 1281 s
  PASS  faults       3 of 3 items passed, 235 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ipf_eco: 31 passed; not applicable: antenna, rebuilt, levels

The eco run ended at 08:42.

Pictures: runs/layout_release13.png (the frozen design's final database) and
runs/clock_tree_release13.png (its clock tree, coloured by role), both drawn from this run's final
database by ``scripts/layout_picture.py`` and ``scripts/clock_picture.py --colour kind``.

Not covered
-----------

- Setup at SS misses the +20 ps bar of release 1.1's plan (+8.0 ps). No further run was made
  to recover it.
- The SRAM clock leads are read at the tree stage only, on estimated wires.
- A fifth start while first reads wait (10 cycles from miss to prefetch in the search) has no
  testbench case.
- The depth-28 case (``make bench-depth28``) does not fail on release 1.1's RTL.
