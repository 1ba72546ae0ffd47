Release 1.1: whole sign-off from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``1cb48c9`` beside the
locked limits, with an empty build folder: synthesis, the frozen design to GDS, the late change as
an ECO on the frozen design's final database, then ``signoff run`` of both with ``--record``, the
own checks of both and the hand-off views of both. ``signoff run --release`` then ran on the same
build for both designs. This is the seventh build of release 1.1; the first six are in
runs/release11_build.rst. Paths through the SRAMs, power, IR drop and every area rest on the
abstract SRAM models, so those figures are estimates.

From ``build/signoff/summary.txt``::

  make signoff at commit 1cb48c9 on 2026-12-22
  frozen design:
  SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  clock_buffers 599
  clock_insertion_ps SS 332.3 TT 245.1 FF 196.4
  Clock tree of clk in build/ipf/final/ipf.odb
  
  A level's cells are the buffers and gates whose output nets lie at that depth below the port;
  fan-out counts every load on those nets, wire is the nets' half-perimeter (and routed length).
  
  level buffers gates  nets  sinks  fanout   hpwl um  routed um dummy  masters
      0       0     0     1      0     2.0         3          3     0  
      1       2     0     2      0     1.0       162        161     0  BUFx16f 2
      2       2     0     2      0     5.5       126        140     0  BUFx16f 1, BUFx24 1
      3       8     3    11      0     1.4       592        590     0  BUFx16f 3, BUFx24 1, BUFx4 4, ICGx4 1, ICGx5 2
      4      12     3    15      0     2.2       503        512     0  BUFx12f 1, BUFx16f 2, BUFx4 8, BUFx8 1, ICGx4 2, ICGx5 1
      5      28     5    33      0     2.2      1084       1117     0  BUFx12f 2, BUFx16f 8, BUFx4 17, BUFx6f 1, ICGx4 1, ICGx5 4
      6      50    23    73     90     4.3      2907       3235     0  BUFx12f 2, BUFx16f 15, BUFx4 26, BUFx6f 4, BUFx8 3, ICGx4 1, ICGx5 22
      7     170    51   221   1552     8.0      6054       7529     0  BUFx12f 25, BUFx4 107, BUFx6f 15, BUFx8 23, ICGx1 6, ICGx2 11, ICGx3 5, ICGx4 16, ICGx5 13
      8     219     6   225   3941    17.8      5619       9648     0  BUFx12f 85, BUFx16f 5, BUFx4 66, BUFx6f 14, BUFx8 49, ICGx2 6
      9      69     6    75   1454    19.7      1402       2231     0  BUFx12f 14, BUFx4 24, BUFx6f 6, BUFx8 25, ICGx4 4, ICGx5 2
     10      25     0    25    251    10.5       393        598     0  BUFx12f 5, BUFx4 15, BUFx6f 3, BUFx8 2
     11      11     0    11     74     6.9       202        242     0  BUFx4 8, BUFx6f 2, BUFx8 1
     12       2     0     2      2     1.5         2          2     0  BUFx4 1, BUFx6f 1
     13       1     0     1      1     1.0         1          0     0  BUFx6f 1
  
  clock buffers 599 (of them 0 HB delay cells), clock gates 97, dummy loads 0, sinks 7365, levels to the deepest sink 13
  leaf buffers 418 driving 7329 sinks (17.5 each), gates driving sinks directly 3
  buffers by master: BUFx4_ASAP7_75t_L 276, BUFx12f_ASAP7_75t_L 134, BUFx8_ASAP7_75t_L 104, BUFx6f_ASAP7_75t_L 47, BUFx16f_ASAP7_75t_L 36, BUFx24_ASAP7_75t_L 2
  BUFx16f by level and role: level 1 branch 2, level 2 branch 1, level 3 branch 3, level 4 branch 2, level 5 branch 8, level 6 branch 1, level 6 leaf 14, level 8 branch 1, level 8 leaf 4
  hold cells 1462
  idle_power_pct 4.84
  port_skew_ps 31.4
  scan_shift_errors 0
  slvt_share_pct 7.84
  utilization_pct 53.04
  XCHECK PASS 907 cycles
  handoff: PASS views in build/handoff/ipf
  late change:
  SIGNOFF PASS ipf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  clock_buffers 599
  clock_insertion_ps SS 332.4 TT 245.2 FF 196.5
  Clock tree of clk in build/late/ipf/final/ipf.odb
  
  A level's cells are the buffers and gates whose output nets lie at that depth below the port;
  fan-out counts every load on those nets, wire is the nets' half-perimeter (and routed length).
  
  level buffers gates  nets  sinks  fanout   hpwl um  routed um dummy  masters
      0       0     0     1      0     2.0         3          3     0  
      1       2     0     2      0     1.0       162        161     0  BUFx16f 2
      2       2     0     2      0     5.5       126        140     0  BUFx16f 1, BUFx24 1
      3       8     3    11      0     1.4       592        590     0  BUFx16f 3, BUFx24 1, BUFx4 4, ICGx4 1, ICGx5 2
      4      12     3    15      0     2.2       503        512     0  BUFx12f 1, BUFx16f 2, BUFx4 8, BUFx8 1, ICGx4 2, ICGx5 1
      5      28     5    33      0     2.2      1084       1117     0  BUFx12f 2, BUFx16f 8, BUFx4 17, BUFx6f 1, ICGx4 1, ICGx5 4
      6      50    23    73     90     4.3      2907       3235     0  BUFx12f 2, BUFx16f 15, BUFx4 26, BUFx6f 4, BUFx8 3, ICGx4 1, ICGx5 22
      7     170    51   221   1552     8.0      6054       7530     0  BUFx12f 25, BUFx4 107, BUFx6f 15, BUFx8 23, ICGx1 6, ICGx2 11, ICGx3 5, ICGx4 16, ICGx5 13
      8     219     6   225   3941    17.8      5619       9648     0  BUFx12f 85, BUFx16f 5, BUFx4 66, BUFx6f 14, BUFx8 49, ICGx2 6
      9      69     6    75   1472    20.0      1412       2267     0  BUFx12f 14, BUFx4 24, BUFx6f 6, BUFx8 25, ICGx4 4, ICGx5 2
     10      25     0    25    251    10.5       393        598     0  BUFx12f 5, BUFx4 15, BUFx6f 3, BUFx8 2
     11      11     0    11     74     6.9       202        242     0  BUFx4 8, BUFx6f 2, BUFx8 1
     12       2     0     2      2     1.5         2          2     0  BUFx4 1, BUFx6f 1
     13       1     0     1      1     1.0         1          0     0  BUFx6f 1
  
  clock buffers 599 (of them 0 HB delay cells), clock gates 97, dummy loads 0, sinks 7383, levels to the deepest sink 13
  leaf buffers 418 driving 7347 sinks (17.6 each), gates driving sinks directly 3
  buffers by master: BUFx4_ASAP7_75t_L 276, BUFx12f_ASAP7_75t_L 134, BUFx8_ASAP7_75t_L 104, BUFx6f_ASAP7_75t_L 47, BUFx16f_ASAP7_75t_L 36, BUFx24_ASAP7_75t_L 2
  BUFx16f by level and role: level 1 branch 2, level 2 branch 1, level 3 branch 3, level 4 branch 2, level 5 branch 8, level 6 branch 1, level 6 leaf 14, level 8 branch 1, level 8 leaf 4
  hold cells 1487
  idle_power_pct 4.85
  port_skew_ps 31.5
  scan_shift_errors 0
  slvt_share_pct 7.97
  utilization_pct 53.10
  XCHECK PASS 1274 cycles
  handoff: PASS views in build/handoff/ipf_eco
  exit status 0

The frozen design
-----------------

Stage by stage, from the flow's own lines:

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, after repair           +44.6      +16.7       +1.2        1,235       45,201
global route, after repair   +13.6      +12.9       +0.2        n/a         45,228
ECO, extracted routed wires  +35.5      +4.8        -7.0        n/a         n/a
ECO, after its two passes    +35.2      +17.0       +8.0        1,462       n/a
===========================  =========  ==========  ==========  ==========  =========

The tree stage (``build/ipf/cts/cts.log``)::

  [FLOW] 436 leaf and branch buffers below 95 gates and the ungated buffer
  [FLOW] 100 delay buffers in 4 rounds, register arrivals at SS now mean 348.3 ps, 327.4 to 375.2
  [FLOW] SRAMs on miss_log.banks\[0\].bank.clk lead their drivers by 28.2 ps at FF: 11 leaves of drivers copied behind 7 chains of 3 delay buffers
  [FLOW] worst clock pin slew at SS 49.3 ps, at hit_pointer\[5\]$_DFFE_PP_/CLK
  [FLOW] least SRAM lead over its drivers at FF: 48.6 ps, table in build/ipf/cts/sram_lead.txt

The scan order (``build/ipf/cts/scan_order.log``)::

  [FLOW] 98 scan flops clocked more than 25 ps from the mean of 349.1 ps at SS may not end a chain
  [FLOW] before ordering: 7331 hops, 14578 um in all, 1.99 um a hop, 29 longer than 20 um
  [FLOW] after ordering: 7331 hops, 21509 um in all, 2.93 um a hop, 41 longer than 20 um
  [FLOW] after ordering: 49 scan inputs fail hold, 126 under the 5 ps margin, 790 ps short of it in all

Setup at SS read -161.4 ps after ordering, on the functional nets that the longer hops load, and
+44.6 ps after the repair that follows. Detailed routing took 587 s on 12 threads with no marker.
The ECO stage split no leaf (``0 leaves split for clock pin slew over 60 ps``), added 201 hold
cells (32 endpoints failing on the extracted wires) and routed its 402 listed nets in one attempt
without DRT-1231 (6 passes, markers 253, 16, 11, 1, 1 and 0, 472 s; 426 nets with new wires). Its
hold pass added 1 cell and routed 2 nets. The final stage, one corner a session, read setup
+35.2 ps at SS and hold +8.0 ps at FF, +12.8 ps at TT and +17.0 ps at SS.

SRAM clock lead over the registers that drive them, from the tree stage's report after its repair
(``build/ipf/cts/clock_tree.txt``, wires estimated from placement, the clock on M5):

========================================  ==============  ==============
SRAM clock pin                            lead at FF (ps) lead at SS (ps)
========================================  ==============  ==============
``miss_index.banks[0].bank.ram/clk``      65.1            120.1
``miss_index.banks[1].bank.ram/clk``      65.5            120.4
``miss_log.banks[0].bank.ram/clk``        64.4            132.1
``miss_log.banks[1].bank.ram/clk``        63.5            129.8
``miss_log.banks[2].bank.ram/clk``        62.7            128.6
``miss_log.banks[3].bank.ram/clk``        63.7            130.5
``miss_log.banks[4].bank.ram/clk``        65.7            133.3
``miss_log.banks[5].bank.ram/clk``        64.9            131.2
``miss_log.banks[6].bank.ram/clk``        64.7            131.0
``miss_log.banks[7].bank.ram/clk``        71.2            142.3
``miss_log.banks[8].bank.ram/clk``        74.3            142.4
``miss_log.banks[9].bank.ram/clk``        71.1            136.3
``miss_log.banks[10].bank.ram/clk``       71.9            138.0
``miss_log.banks[11].bank.ram/clk``       73.7            141.2
``miss_log.banks[12].bank.ram/clk``       72.4            139.2
``miss_log.banks[13].bank.ram/clk``       71.3            136.8
``miss_log.banks[14].bank.ram/clk``       73.9            141.5
``miss_log.banks[15].bank.ram/clk``       72.7            139.5
``reorder.bank[0].ram.ram/wclk``          70.2            124.7
``reorder.bank[0].ram.ram/rclk``          70.3            124.8
``reorder.bank[1].ram.ram/wclk``          68.1            122.8
``reorder.bank[1].ram.ram/rclk``          68.2            122.8
``reorder.bank[2].ram.ram/wclk``          71.0            124.6
``reorder.bank[2].ram.ram/rclk``          71.0            124.7
``reorder.bank[3].ram.ram/wclk``          69.4            124.4
``reorder.bank[3].ram.ram/rclk``          69.5            124.4
========================================  ==============  ==============

All 22 SRAMs (26 clock pins) lead by 62.7 ps or more at FF. The leads are not read again on the
extracted final database.

``signoff run signoff/ipf.toml --record``::

  SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/ipf.toml --release`` on the same build::

  PASS  faults       7 of 7 items passed, 875 s
  SIGNOFF PASS ipf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks on the final netlist and database: ``XCHECK PASS 907 cycles``, ``scan_shift_errors
0``, ``idle_power_pct 4.84``, ``slvt_share_pct 7.84``, ``utilization_pct 53.04``,
``clock_insertion_ps SS 332.3 TT 245.1 FF 196.4``, ``port_skew_ps 31.4`` and ``clock_tree: PASS
599 clock buffers, 0 dummy loads, 1462 hold cells`` (13 levels to the deepest sink, 418 leaf
buffers driving 17.5 sinks each).

The late change
---------------

``make late-eco`` applied the late change by its script as an ECO on the frozen design's final
database. Its repair added 206 cells to 45,452 (188 of them the change) and resized no signed-off
cell; its 18 flops went into chain 6. The route of the changed nets took one attempt without
DRT-1231 (5 passes, markers 549, 107, 122, 14 and 0, 480 s; 366 nets with new wires). The hold pass
on its extracted wires found one endpoint failing at FF (-0.8 ps), added 7 cells and routed 14
nets (443 s). The final stage read setup +35.3 ps at SS and hold +8.0 ps at FF.

``signoff run signoff/ipf_eco.toml --record``::

  SIGNOFF PASS ipf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with goals ``nets_rerouted`` 378 (at most 831) and ``eco_changed_pct`` 0.54798 (at most 2), and frozen
reading 0 changes to outline, pins, pin order, placement and clock tree. The worst setup path at SS is
``candidate_entry[57]`` to ``tracker.valid_q[38]`` at +35.3 ps. The path that release 1.0 closed at
+3.7 ps, ``btb_ready`` to the output register's gate ``_61751_/ENA``, reads +196.2 ps at SS in the
flow's own timer on the late change's final database (``report_checks -from btb_ready``); sign-off
does not report it by name.

``signoff run signoff/ipf_eco.toml --release`` on the same build::

  PASS  faults       3 of 3 items passed, 236 s
  SIGNOFF PASS ipf_eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks on the late change's final netlist and database: ``XCHECK PASS 1274 cycles``,
``scan_shift_errors 0``, ``idle_power_pct 4.85``, ``slvt_share_pct 7.97``, ``utilization_pct
53.10``, ``clock_insertion_ps SS 332.4 TT 245.2 FF 196.5``, ``port_skew_ps 31.5`` and
``clock_tree: PASS 599 clock buffers, 0 dummy loads, 1487 hold cells``.

Hand-off views
--------------

``make signoff`` wrote the views of both designs::

  handoff: PASS views in build/handoff/ipf
  handoff: PASS views in build/handoff/ipf_eco

``scripts/pin_table.py`` on the frozen design's final database writes the pin and strap tables of
doc/integration.rst exactly as they stood for release 1.0, but for the line that names the source
database and its hash.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are sign-off's and the own checks' of its seventh whole run
(runs/signoff_whole.rst); its least SRAM lead is its flow's tree stage on this machine. Release
1.1's are this run's.

=============================================  ======================  ======================
figure                                         release 1.0             release 1.1
=============================================  ======================  ======================
clock buffers, delay buffers included          1,218                   599
dummy loads                                    657                     0
levels from ``clk`` to the deepest register    14                      13
mean insertion delay at SS, TT, FF             321.5, 239.2, 194.0 ps  332.3, 245.1, 196.4 ps
clock power on the workload (estimate)         5.66 mW                 2.64 mW (-53%)
idle share of standard-cell power              6.82%                   4.84%
hold cells on the final database               4,463                   1,462
placed cells                                   43,148                  38,870
standard-cell area, one copy (estimate)        6,370.7 um2             5,762.5 um2
standard-cell area, 64 copies (estimate)       407,725 um2             368,799 um2
least SRAM clock lead over its drivers at FF   -6.1 ps (log banks)     62.7 ps (log bank 2)
hold at FF                                     +4.6 ps                 +8.0 ps
setup at SS                                    +24.5 ps                +35.2 ps
register clock pin slew at TT                  36.1 ps                 53.3 ps
nets rerouted by the late change               21,318                  378
=============================================  ======================  ======================

Pictures: runs/layout_release11.png (the frozen design's final database) and
runs/clock_tree_release11.png (its clock tree: pin and root buffers black, gates purple, branch
buffers blue, SRAM branches teal, delay buffers orange, leaf buffers green with thin lines to their
registers), both drawn from this run's final database by ``scripts/layout_picture.py`` and
``scripts/clock_picture.py --colour kind``.

Not covered
-----------

- The SRAM clock leads are read at the tree stage on estimated wires, not on the extracted final
  database.
- The DRT-1231 rounds of the ECO router met no real stop in this run, nor in any build of
  release 1.1.
- Hold at FF stands at +8.0 ps, with 1,462 hold cells on the frozen design, 38 under the bar of
  1,500, and 599 clock buffers against 600.
