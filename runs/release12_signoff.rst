Release 1.2: whole sign-off from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``2cc0c5f`` beside the
locked limits, with an empty build folder: synthesis of the repaired RTL, the frozen design to
GDS, the late change as an ECO on the frozen design's final database, then ``signoff run`` of both
with ``--record``, the own checks of both and the hand-off views of both. ``signoff run --release``
then ran on the same build for both designs. The builds that led to this flow are in
runs/release12_build.rst. Paths through the SRAMs, power, IR drop and every area rest on the
abstract SRAM models, so those figures are estimates.

The run started at 23:20 and ``make signoff`` ended at 01:18 the next day, 1 hour 58 minutes in
all. Its frozen design is that of the second development build: the placed and tree-stage
databases have the same checksums, and the stages read the same slack and cell counts.

The frozen design
-----------------

Stage by stage, from the flow's own lines:

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, after repair           +32.1      +10.7       -2.7        1,052       45,001
global route, after repair   +8.3       +11.1       -4.3        n/a         45,039
ECO, extracted routed wires  +26.3      +15.9       -4.7        n/a         n/a
ECO, after its two passes    +26.4      +21.3       +8.1        1,294       n/a
===========================  =========  ==========  ==========  ==========  =========

The tree stage (``build/ipf/cts/cts.log``)::

  [FLOW] 16 unit clock gates beside the root, 8 gates stay at the leaves
  [FLOW] 446 leaf and branch buffers below 95 gates and the edge and ungated buffers
  [FLOW] register arrivals at SS before padding: mean 308.5 ps, 182.0 to 385.0, target 328.5
  [FLOW] 72 delay buffers in 4 rounds, register arrivals at SS now mean 342.1 ps, 317.8 to 375.2
  [FLOW] worst clock pin slew at SS 67.2 ps, at _61801_/CLK
  [FLOW] least SRAM lead over its drivers at FF: 44.6 ps, table in build/ipf/cts/sram_lead.txt

Detailed routing took 892 s on 12 threads with no marker. The ECO stage split 4 leaves for clock
pin slew over 60 ps at SS, added 187 hold cells and routed its 385 listed nets. Its first attempt
stopped on DRT-1231 at ``tracker.entry_q[2][5]$_DFFE_PP_/SE``, and the second, with that net's
wires taken up, routed in 4 passes (markers 309, 4, 4 and 0, 547 s). The hold pass added 20 cells
and routed 40 nets. The final stage, one corner a session, read setup +26.4 ps at SS and hold
+8.1 ps at FF, +13.8 ps at TT and +21.3 ps at SS.

SRAM clock lead over the registers that drive them, from the tree stage's report after its repair
(``build/ipf/cts/clock_tree.txt``, wires estimated from placement, the clock on M5):

========================================  ==============  ==============
SRAM clock pin                            lead at FF (ps) lead at SS (ps)
========================================  ==============  ==============
``miss_index.banks[0].bank.ram/clk``      57.8            114.9
``miss_index.banks[1].bank.ram/clk``      58.2            115.2
``miss_log.banks[0].bank.ram/clk``        60.4            122.2
``miss_log.banks[10].bank.ram/clk``       71.9            134.6
``miss_log.banks[11].bank.ram/clk``       71.1            133.3
``miss_log.banks[12].bank.ram/clk``       70.6            132.6
``miss_log.banks[13].bank.ram/clk``       71.6            134.1
``miss_log.banks[14].bank.ram/clk``       71.4            133.9
``miss_log.banks[15].bank.ram/clk``       72.1            135.0
``miss_log.banks[1].bank.ram/clk``        62.5            125.1
``miss_log.banks[2].bank.ram/clk``        62.9            125.8
``miss_log.banks[3].bank.ram/clk``        62.2            124.7
``miss_log.banks[4].bank.ram/clk``        62.9            125.0
``miss_log.banks[5].bank.ram/clk``        64.6            127.4
``miss_log.banks[6].bank.ram/clk``        65.7            129.3
``miss_log.banks[7].bank.ram/clk``        66.4            130.4
``miss_log.banks[8].bank.ram/clk``        70.2            131.9
``miss_log.banks[9].bank.ram/clk``        71.4            133.7
``reorder.bank[0].ram.ram/wclk``          71.4            132.0
``reorder.bank[0].ram.ram/rclk``          71.4            132.0
``reorder.bank[1].ram.ram/wclk``          71.9            132.9
``reorder.bank[1].ram.ram/rclk``          72.0            133.0
``reorder.bank[2].ram.ram/wclk``          72.2            131.3
``reorder.bank[2].ram.ram/rclk``          72.3            131.4
``reorder.bank[3].ram.ram/wclk``          71.8            131.9
``reorder.bank[3].ram.ram/rclk``          71.9            131.9
========================================  ==============  ==============

All 22 SRAMs (26 clock pins) lead by 57.8 ps or more at FF. The leads are not read again on the
extracted final database.

``signoff run signoff/ipf.toml --record``::

  SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its checks: setup +26.4 ps at SS and hold +8.1 ps at FF, port register skew 26.8 ps at SS
(``btb_record[78]``, 0 of 970 port registers over 55.6 ps), register clock pin slew 53.8 ps at TT,
IR drop 2.52%, 38,690 placed cells, cell area 5,735.9 um2, 126.6 mW on the workload at TT, of which
the clock group (the tree's 687 buffers and gates) takes 2.51 mW.

The own checks on the final netlist and database::

  XCHECK PASS 907 cycles
  xcheck: 24 of 24 unit gates shut through 300 idle cycles
  scan_shift_errors 0
  idle_power: standard cells idle 1.072 mW, workload 14.060 mW, ratio 7.62%, limit 15%
  vt_check: PASS SLVT 8.41% of cells, limit 32%
  utilization_check: PASS 52.97% of the core, starting figure 53% (-0.03 points), ceiling 70%
  port_skew_ps 26.8
  clock_insertion: PASS SS mean 318.9 ps, bar 340 ps
  clock_insertion: PASS TT mean 233.6 ps, bar 255 ps
  clock_insertion: PASS FF mean 186.2 ps, bar 210 ps
  clock_tree: PASS 590 clock buffers, 0 dummy loads, 1294 hold cells

The idle run now drives random data on the miss word, the fill tag and data and the register
request fields between transfers, as every other run does, and the figure counts that data.

The late change
---------------

``make late-eco`` synthesized the patched RTL as the reference, mapped the change (188 cells, 18 of
them flops), placed it with every signed-off cell locked, spliced its 18 flops into scan chain 6,
repaired and routed::

  [FLOW] 198 cells added to 45272, 188 of them the change
  [FLOW] 0 signed-off cells resized by the repair
  [FLOW] 328 nets changed by the change and its repair
  eco_route: attempt 1: 0 nets taken up for 0 pins, 7 passes, markers 489, 164, 162, 24, 1, 1, 0, 527 s, peak 10.3 GB, routed
  eco_route: no nets listed in build/late/ipf/eco/hold_nets.txt, build/late/ipf/eco/hold.odb copied to build/late/ipf/eco/ipf.odb

The hold pass found nothing to repair. The final stage read setup +26.4 ps at SS and hold +8.1 ps
at FF, the frozen design's own worst paths.

``signoff run signoff/ipf_eco.toml --record``::

  SIGNOFF PASS ipf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``eco_changed_pct`` 0.51 (at most 2), ``nets_rerouted`` 359 (at most 831), and 0 changes to the
outline, pins, pin order, placement and clock tree. The own checks: ``XCHECK PASS 1274 cycles``,
``scan_shift_errors 0``, ``idle_power_pct 7.63``, ``slvt_share_pct 8.54``, ``utilization_pct 53.03``,
``port_skew_ps 26.9``, ``clock_insertion_ps SS 319.0 TT 233.7 FF 186.3`` and ``clock_tree: PASS 590
clock buffers, 0 dummy loads, 1304 hold cells``. Both sets of hand-off views were written and read
back (``handoff: PASS``).

Release runs
------------

``signoff run signoff/ipf.toml --release`` and ``signoff run signoff/ipf_eco.toml --release`` ran side
by side on the same build, from 01:18 to 02:03::

  PASS  faults       7 of 7 items passed, 970 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS ipf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  faults       3 of 3 items passed, 276 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ipf_eco: 31 passed; not applicable: antenna, rebuilt, levels

Pictures: runs/layout_release12.png (the frozen design's final database) and
runs/clock_tree_release12.png (its clock tree, coloured by role), both drawn from this run's final
database by ``scripts/layout_picture.py`` and ``scripts/clock_picture.py --colour kind``.

Not covered
-----------

- The SRAM clock leads are read at the tree stage only, on estimated wires.
- The depth-28 case (``make bench-depth28``) reads 0.902 lines a cycle on release 1.1's RTL as on
  this one, so it was not seen to fail before the repair.
- The bound of three cycles on a miss's wait in the skid is the worst seen over 12,000 misses to
  random sets, not a proof.
- The figures of doc/integration.rst's text are still release 1.0's.
