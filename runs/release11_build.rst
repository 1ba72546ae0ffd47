Release 1.1: first builds of the new flow
=========================================

These are the builds of release 1.1's flow from placement to GDS, each followed by ``signoff run
signoff/ipf.toml``. The first four ran stage by stage in development build folders; the fifth is
the first ``make signoff`` from a clean checkout, stopped once the fourth had shown a miss. The
release run itself, the sixth, is in runs/release11_signoff.rst.
Placement is release 1.0's, built again from the same committed scripts (36,002 cells by Yosys's
count, 7,339 scan flops). Timing, power, IR drop and areas rest on the abstract SRAM models and
are estimates.

First build
-----------

The build of commit ``9e99fa1`` (tree of trial 11 in runs/cts_fourth.rst, the scan order
stage, the incremental ECO stage with a hold margin of 8 ps, each corner timed alone at the final
stage). Stage by stage, from the flow's own lines:

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, before repair          -106.3     -95.8       -59.8       0           n/a
tree, after repair           +31.9      +7.6        -2.0        1,363       45,283
global route, after repair   +12.2      -2.6        -8.6        1,643       45,563
ECO, extracted routed wires  +47.3      -14.5       -14.8       1,643       n/a
ECO, after its two passes    +47.1      +15.7       +8.0        2,304       39,668 (placed)
===========================  =========  ==========  ==========  ==========  =========

Detailed routing took 618 s on 12 threads with 0 markers. The ECO stage's repair added 643 hold
cells (122 endpoints failing, the rest under the 8 ps margin) and four leaf copies for far
registers; its route took up 645 wires and routed 1,292 nets in one attempt without DRT-1231
(1,310 nets with new wires, 511 s); the hold pass added 18 cells and routed 36 nets (37 with new
wires, 475 s).

``signoff run signoff/ipf.toml`` read::

  SIGNOFF FAIL ipf (not signed off): 25 passed; failed: clocks, electrical, record

- clocks: ``slew/func/TT: 371.76 ps (at most 60), reorder.filled_q[10]$_SDFFE_PP0P_/CLK; 1099 of
  7339 pins over``, the same in shift mode.
- electrical: ``slew/func/SS: 58 pins over; worst reorder.filled_q[10]$_SDFFE_PP0P_/CLK 0.3856 ns
  (at most 0.32)``, at every corner in both modes.
- record: the figures are compared with release 1.0's (cell area 5,840 against 6,370.7 um2, power
  127.36 against 130.3 mW, setup +47.1 against +24.5 ps); the build did not renew them.

Every other check passed, slack, DRC, LVS, IR drop, equivalence and gate simulation among them:
setup +47.1 ps at SS, hold +8.0 ps at FF, +10.9 ps at TT and +15.7 ps at SS in both modes, clock
power 2.48 mW on the workload, port register skew 54.6 ps, IR drop 2.52%.

Two faults of the tree made the clock pin slew. The reorder unit's gate stands beside the root
and drove its 72 registers directly over 77 um, because the rule for direct drive measured only
the registers' span and not the gate's distance to them. And a gate may drive up to 70 fF of
registers directly, which an ``ICGx5`` cannot do: ``_61688_`` on 64 registers read 125 ps of slew
at SS in the tree stage's estimate and 129 ps on the extracted wires. The size loop had stopped at
the largest gate without a word. The rule now counts the driver into the span, a gate drives at
most 20 fF directly, and the stage stops on a clock pin slew over twice its target. On the same
placement the tree stage's worst register clock pin slew at SS fell from 125 to 58 ps, and the
tree took 20 more leaf buffers.

The own checks on this build: ``XCHECK PASS 907 cycles``, ``scan_check: PASS``,
``idle_power: standard cells idle 0.738 mW, workload 14.900 mW, ratio 4.95%``, ``vt_check: PASS
SLVT 7.74%``, ``utilization_check: PASS 53.23%``, ``clock_insertion: PASS SS mean 324.3 ps`` (TT
238.8, FF 191.5), ``port_skew: worst register 54.6 ps off the mean`` (``miss_in.capture_q[42]``,
54.6 ps early at SS), and ``clock_tree: FAIL 2304 hold cells, over 1500`` with 560 clock buffers
and no dummy load.

Second build
------------

The build of commit ``b5a60ba`` (the first build's flow with the direct drive rule fixed and a gate
on at most 20 fF of registers), from placement on:

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, before repair          -111.6     -93.2       -65.9       0           n/a
tree, after repair           +23.6      +6.8        -3.8        1,431       45,367
global route, after repair   +0.7       +9.4        -7.9        1,516       45,454
ECO, extracted routed wires  +30.2      -5.3        -28.7       1,516       n/a
ECO, after its two passes    +30.2      +13.7       +8.0        2,059       39,441 (placed)
===========================  =========  ==========  ==========  ==========  =========

At global route 6 hold endpoints failed at FF before repair (133 in the first build): the gates
that drove 64 registers directly had also parted their registers' clocks. Detailed routing took
784 s on 12 threads with 0 markers. The ECO's repair added 523 hold cells (75 endpoints
failing); its route took up 528 wires and routed 1,055 nets in one attempt without DRT-1231
(1,070 nets with new wires, 6 passes, 438 s), leaving hold at FF at +4.2 ps. The hold pass added
20 cells and routed 40 nets (2 passes, 426 s).

``signoff run signoff/ipf.toml``::

  SIGNOFF FAIL ipf (not signed off): 26 passed; failed: clocks, record
  fail slew/func/TT: 88.844 ps (at most 60), reorder.tail_q[6]$_SDFF_PP0_/CLK; 169 of 7339 pins over

``record`` compares with release 1.0's figures (cell area 5,820.6 against 6,370.7 um2, power
127.27 against 130.3 mW). Electrical now passes. The 169 pins sit on a few dense leaves: the
reorder unit's leaf of 72 registers in 17 x 11 um and the predecoder's of 70 in 13 x 14 um read
51 and 50 ps of slew at SS in the tree stage's estimate, and 91 and 81 ps at SS on the flow's
extracted wires, under the 60 fF load limit. Leaves now hold 40 sinks at most (third build).

The own checks: ``XCHECK PASS 907 cycles``, ``scan_check: PASS``, ``idle_power: standard cells
idle 0.724 mW, workload 14.800 mW, ratio 4.89%``, ``vt_check: PASS SLVT 7.76%``,
``utilization_check: PASS 53.18%``, ``clock_insertion: PASS SS mean 323.3 ps`` (TT 238.3, FF
190.9), ``port_skew: worst register 39.2 ps off the mean``, and ``clock_tree: FAIL 2059 hold
cells, over 1500`` with 578 clock buffers and no dummy load.

Third build
-----------

The build of commit ``30afe48``: leaves of 40 sinks at most, and the later leaves of the log bank
drivers sharing their delay chains (7 chains of 3 in place of 11). It ran in its own build folder
from synthesis on and then took the place of build/ipf for sign-off.

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, after repair           +24.2      +6.5        -3.9        1,472       n/a
global route, after repair   -5.4       +12.4       -8.4        1,526       45,484
ECO, extracted routed wires  +39.5      -1.0        -6.1        1,526       n/a
ECO, after its two passes    +38.8      +19.3       +5.8        1,998       n/a
===========================  =========  ==========  ==========  ==========  =========

The tree stage's worst register clock pin slew at SS fell to 49.7 ps, and its repair read port
register skew of -19.1 to +19.4 ps at SS and SRAM leads of 53.2 to 75.5 ps at FF. The ECO's repair
added 462 hold cells (18 endpoints failing); its route took up 466 wires and routed 932 nets in
one attempt without DRT-1231 (945 nets with new wires, 513 s); the hold pass added 10 cells and
routed 20 nets (490 s). ``scripts/clock_tree.py`` on the final database::

  clock buffers 601 (of them 0 HB delay cells), clock gates 97, dummy loads 0, sinks 7365, levels to the deepest sink 12
  hold cells 1998

One buffer over the bar of 600: the tree stage left 597, and the ECO stage gave four far
registers a copy of their leaf, as it did for release 1.0's tree.

``signoff run signoff/ipf.toml``::

  SIGNOFF FAIL ipf (not signed off): 26 passed; failed: clocks, record
  fail slew/func/TT: 61.807 ps (at most 60), tracker.entry_q[19][25]$_DFFE_PP_/CLK; 5 of 7339 pins over

The five pins are on one tracker entry's leaf, a ``BUFx12f`` on 35 registers in 22.5 x 7.8 um,
which the tree stage's estimate kept within its 60 ps at SS. A lower slew target would upsize such
a leaf without adding a buffer; that was not built. ``record`` fails on release 1.0's figures as
before. Sign-off's figures: setup +38.8 ps at SS (``candidate_entry[52]`` to
``tracker.valid_q[38]``), hold +5.8 ps at FF (``prefetch_ready`` to ``tracker.second_valid_q``),
+9.9 ps at TT and +19.3 ps at SS, clock power 2.63 mW, power 127.28 mW, port register skew 38.3 ps,
IR drop 2.51%, 39,400 placed cells, 5,816 um2 of standard cells.

The own checks: ``scan_check: PASS``, ``idle_power: standard cells idle 0.720 mW, workload 14.820
mW, ratio 4.86%``, ``vt_check: PASS SLVT 7.72%``, ``utilization_check: PASS 53.17%``,
``clock_insertion: PASS SS mean 320.9 ps`` (TT 236.0, FF 188.6), ``port_skew: worst register 38.3
ps off the mean``, ``clock_tree: FAIL 601 clock buffers, over 600`` and ``clock_tree: FAIL 1998
hold cells, over 1500``. The four-state check reads the RTL, which is unchanged, and was not run
again. The late change was not applied to this build.

Fourth build
------------

The build of ``1dca7b2`` with the changes that ``dcb2e35`` then committed to the tree stage, the
ECO stage and the late change, but with trial g's scan order: the SRAM branches' feed half way
from the root, and the ECO's leaf split for clock pin slew over 55 ps at SS on the extracted
wires in place of the copies for far registers. It ran from placement in its own build folder
(``make gds BUILD=build/b4/ipf``).

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, after repair           +24.1      +6.3        -5.3        1,467       45,414
global route, after repair   +6.9       +3.5        -5.1        n/a         45,470
ECO, extracted routed wires  +49.2      +6.7        -16.1       n/a         n/a
ECO, after its two passes    +49.1      +16.4       +7.3        n/a         n/a
===========================  =========  ==========  ==========  ==========  =========

The last row is the final stage's, one corner a session. The ECO split two leaves::

  [FLOW] eco_leaf_0 takes 18 of the 35 registers of clkbuf__61732__leaf_2 (58.6 ps of clock pin slew)
  [FLOW] eco_leaf_1 takes 18 of the 35 registers of clkbuf__61693__leaf_5 (57.8 ps of clock pin slew)

and added 482 hold cells; its route gave 981 nets new wires in one attempt without DRT-1231
(416 s), and the hold pass added 13 cells and routed 26 nets. ``signoff run signoff/ipf.toml``::

  SIGNOFF FAIL ipf (not signed off): 26 passed; failed: clocks, electrical; open: record
  fail slew/func/SS: 1 pins over; worst clkbuf__61759__leaf_0/A 0.3297 ns (at most 0.32)
  fail pending/*: nothing fails under the pending row ipf:clocks: remove the row

No register clock pin was over 60 ps at TT any more, so the pending row failed. The electrical
miss is a unit gate beside the root, ``_61759_``, that drives three leaves 130 to 200 um away
over 40 fF of wire: the leaves' inputs read 330 ps at SS (288 ps in the flow's extraction of the
third build, which passed). The tree now puts one buffer half way between such a driver and its
loads (``26e6fce``). Sign-off read setup +49.1 ps and hold +7.3 ps at FF. The late change was not
applied to this build, and the build folder was later partly overwritten.

The ratio of TT to SS slew on the wire-bound leaves of the third build (61.8 against 67.7 ps,
56.7 against 62.0, 49.9 against 57.3, 46.6 against 52.3: 0.87 to 0.92) set the split's bar at
60 ps at SS in ``26e6fce``, which keeps TT within the aim of 55 ps.

Fifth build
-----------

The first ``make signoff SIGNOFF_ARGS=--record`` of release 1.1, from a clean clone of
``dcb2e35`` (the fourth build's changes and the leaf by leaf scan order of runs/scan_order.rst),
stopped by hand in the late change's route once the fourth build had shown the electrical miss.
Its frozen design reached GDS:

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, after repair           +33.0      +7.3        -4.7        1,195       45,151
global route, after repair   -2.7       +17.5       -2.7        n/a         45,178
ECO, extracted routed wires  +38.9      -8.9        -19.4       n/a         n/a
ECO, after its two passes    +39.0      +21.7       +7.9        1,491       n/a
===========================  =========  ==========  ==========  ==========  =========

The ECO split three leaves at 58.2 to 59.3 ps and added 257 hold cells (27 endpoints failing);
its route gave 531 nets new wires (434 s) and the hold pass added 12 cells on 24 nets.
``scripts/clock_tree.py`` on the ECO database::

  clock_tree: PASS 593 clock buffers, 0 dummy loads, 1491 hold cells

``signoff run signoff/ipf.toml`` on its final database, beside the locked limits::

  SIGNOFF FAIL ipf (not signed off): 27 passed; failed: clocks; open: record
  fail pending/*: nothing fails under the pending row ipf:clocks: remove the row

Clock pin slew at TT was 44.5 ps at worst, setup +39.0 ps at SS, hold +7.9 ps at FF, cell area
5,764.4 um2, power 127.31 mW; electrical passed. ``record`` is open on the row for release 1.0's
figures. The pending list was emptied for the next whole run (``67ee81b``).

Sixth build
-----------

The second ``make signoff SIGNOFF_ARGS=--record``, from a clean clone of ``26e6fce`` (a buffer
half way between a clock driver and loads more than 120 um away, and the ECO's split bar at 60 ps
at SS), with ``67ee81b``, which only empties signoff/pending, pulled in before any stage had used
it. It was stopped after the frozen design's sign-off.

===========================  =========  ==========  ==========  ==========  =========
stage                        setup SS   hold SS     hold FF     hold cells  cells
===========================  =========  ==========  ==========  ==========  =========
tree, after repair           +44.6      +16.7       +1.2        1,236       45,206
global route, after repair   +13.6      +12.9       +0.2        n/a         45,233
ECO, extracted routed wires  +30.1      +5.7        -7.1        n/a         n/a
ECO, after its two passes    +29.3      +16.3       +8.0        1,476       n/a
===========================  =========  ==========  ==========  ==========  =========

The tree stage made 599 clock buffers (two of them half way buffers, for the gate ``_61759_`` and
the log gate) and the ECO split one leaf (64.0 ps at SS): ``clock_tree: PASS 600 clock buffers, 0
dummy loads, 1476 hold cells``. The SRAM clocks led their drivers by 62.7 to 74.3 ps at FF after
the tree stage's repair. The late change was applied: its repair added 206 cells (188 of them the
change), its route gave 368 nets new wires, and its second hold pass found hold at FF at +2.1 ps on
the extracted wires and added 6 cells on 12 nets. ``signoff run signoff/ipf.toml`` on the frozen
design::

  SIGNOFF FAIL ipf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail port_skew/func/SS/clk: 0.064568 ns (at most 0.05555), logger.write_entry[42]$_DFFE_PP_/CLK at 0.3987, mean 0.3341; 1 of 971 port registers over

Sign-off counts 971 port registers where the tree stage counts 958: the first and last flop of
each chain face ``scan_in`` and ``scan_out``. The leaf by leaf order had ended chain 7 on
``logger.write_entry[42]``, a log bank driver on a later leaf behind three delay buffers.
``1cb48c9`` keeps chain ends on flops clocked within 25 ps of the mean at SS; on this build's
tree that bars 98 flops from the ends, and chain 7 then ends on ``miss_in.capture_q[24]``.
Electrical passed, with the half way buffers in place.

Release 1.0 against the second build
------------------------------------

The release run's table of release 1.0 against release 1.1 is in runs/release11_signoff.rst.

Release 1.0's figures are sign-off's and the own checks' of its seventh whole run and the tree
stage of its flow rebuilt on this machine; release 1.1's are the second build's, on which the late
change was applied. The third build's are in its section above.

=============================================  ======================  ======================
figure                                         release 1.0             release 1.1, build 2
=============================================  ======================  ======================
clock buffers, delay buffers included          1,218                   578
dummy loads                                    657                     0
levels from ``clk`` to the deepest register    14                      12
mean insertion delay at SS, TT, FF             321.5, 239.2, 194.0 ps  323.3, 238.3, 190.9 ps
clock power on the workload (estimate)         5.66 mW                 2.58 mW (-54%)
idle share of standard-cell power              6.82%                   4.89%
hold cells on the final database               4,463                   2,059
placed cells                                   43,148                  39,441
standard-cell area, one copy (estimate)        6,370.7 um2             5,820.6 um2
standard-cell area, 64 copies (estimate)       407,725 um2             372,518 um2
least SRAM clock lead over its drivers at FF   -6.1 ps (log banks)     56.6 ps (index banks)
hold at FF                                     +4.6 ps                 +8.0 ps
setup at SS                                    +24.5 ps                +30.2 ps
register clock pin slew at TT                  36.1 ps                 88.8 ps (169 over 60)
port register skew                             37.6 ps                 39.2 ps
total power on the workload (estimate)         130.3 mW                127.3 mW
=============================================  ======================  ======================

Release 1.0's least SRAM lead is its flow's tree stage on this machine; the SRAM leads of
release 1.1 are its tree stage's after repair (build/ipf/cts/clock_tree.txt, 56.6 to 74.0 ps). The late change on the second
build is below.

The late change on the second build
-----------------------------------

``make late-eco`` applied the late change again by its script, as an ECO on the second build's
final database, with the incremental routing of the ECO stage. Its 18 flops went into chain 6,
the chain that passes nearest each unit's new flops. The router took one attempt without DRT-1231
(6 passes, markers 524, 101, 91, 4, 4 and 0, 505 s) and the flow counted 352 nets with new
wires. ``signoff run signoff/ipf_eco.toml``::

  SIGNOFF FAIL ipf_eco (not signed off): 27 passed; failed: clocks, record

with frozen and goals passing: ``nets_rerouted`` 351 (at most 831), 203 cells added and none
removed, resized or moved (``eco_changed_pct`` 0.51%). Setup at SS is +26.4 ps on the path the
specification names, ``btb_ready`` to the output register's gate ``_61751_/ENA`` (+3.7 ps in
release 1.0), and hold at FF +2.6 ps, from ``registers.count_q[1][14]`` to the change's
``registers.drop_count_q[8]``. The late change's script repairs hold once, before its route, and
the route took the repaired margin from there. clocks fails on the frozen design's 169 pins and
``record`` on release 1.0's figures. The own checks on the late change's final netlist and
database (``make own-checks`` with the late change's files, and ``make eco-xcheck``):
``XCHECK PASS 1274 cycles``, ``scan_check: PASS`` with ``every one of 7357 flip-flops is a scan
flop``, ``idle_power: ... ratio 4.89%``, ``vt_check: PASS SLVT 7.90%``, ``utilization_check: PASS
53.25%``, ``clock_insertion: PASS SS mean 323.4 ps`` (TT 238.4, FF 190.9), ``port_skew: worst
register 39.2 ps off the mean``, and ``clock_tree: FAIL 2074 hold cells, over 1500``.
