Scan chains ordered again on the clock tree
===========================================

Placement stitches the scan chains before any clock tree exists, and 1,804 of the 2,593 hold buffers that the
repair stage added went on scan hops, between flops next to each other whose clocks part in the tree. The stage
``flow/ipf/scan_order.tcl`` now runs on the tree database (``build/ipf/cts/tree.odb``), before timing repair. It
keeps each chain's own flops, ports and length, orders each chain again, rewires the SI pins, writes
``build/ipf/cts/chains.txt`` and saves ``build/ipf/cts/ordered.odb``, which the repair stage reads.

Every figure below comes from release 1.0's flow built again on this machine: one placed database (7,339 scan
flops on chains of 917 and 918) and its tree (872 leaf nets), with wires estimated from placement and the clock on
M5. The SRAM models are abstract, so the timing is an estimate.

How the order is chosen
-----------------------

The order starts from the stitched snake and improves it by reversing segments of up to 13 flops and moving
segments of one to three flops within 12 places. A move is kept only when it lowers the cost of the chain, which is
the sum over its hops of:

- the hop's length from QN to SI (Manhattan, um), counted ten times for a hop longer than ``SCAN_HOP_REACH``
  (20 um) and for a hop from a flop with under ``SCAN_CRITICAL_SLACK`` (50 ps) of setup slack on its QN at SS;
- for a hop between two leaves, ``SCAN_SKEW_WEIGHT`` (1 um a ps) times its hold skew where that is positive,
  unless the hop starts at such a critical flop.

The hold skew of a hop is the capturing flop's late clock arrival at FF less the launching flop's early arrival,
less the pessimism that the timer removes at the last clock pin the two share. That is what the hop loses in hold
slack. Between two leaves, the hold skew one way less that the other way is twice their difference in clock
arrival, so the cost still prefers hops from the later clock to the earlier. Chain ends stay off the first stage of
the reset synchroniser, as in stitching.

Trials
------

Each trial ran the stage on the same tree database. The repair stage (``cts_repair.tcl``) was then run on the
trials marked with a count of hold buffers.

=====  =======================================================  ==========  =================  =========  ========  ============
trial  clock rule in the cost                                   hop length  scan inputs under  short of   setup at  hold buffers
                                                                (um)        5 ps of hold       5 ps (ps)  SS (ps)   from repair
=====  =======================================================  ==========  =================  =========  ========  ============
0      as stitched                                              14,578      1,790              10,652     -101.0    2,593
a      clock arrival at FF, leaf cells within 20 um             13,226      1,462              7,876      -121.4    not run
b      as a, critical flops' hops counted ten times             13,229      1,467              7,911      -100.3    2,283
c      hold skew, leaf cells within 20 um                       19,375      830                6,084      -100.9    not run
d      hold skew, every pair of leaves, long hops ten times     17,659      641                4,236      -99.9     1,473
e      as d, weight 2 um a ps                                   18,672      600                4,050      -99.5     1,434
f      as d, weight 3 um a ps                                   19,440      559                3,738      -121.0    not run
g      as d, no hold skew on a critical flop's hop (the stage)  17,668      643                4,215      -100.9    1,475
h      as g, weight 2 um a ps                                   18,723      593                4,001      -100.9    1,427
=====  =======================================================  ==========  =================  =========  ========  ============

In trial a, the hop from ``candidate_entry[60]`` (-83 ps of setup at SS on its QN) grew by 27 um. Its QN then
drove 6.6 fF, and the worst setup path moved from ``candidate_entry[44]`` at -101.0 ps to this flop at -121.4 ps.
Trial b guards the 51 flops with under 50 ps on QN, but repair still added 2,283 hold buffers. On the tree
database, no hop within one leaf came under the 5 ps margin (the least SI hold slack there was 13.7 ps), whereas
469 of the 2,534 hops between neighbouring leaves whose capturing flop came earlier did. Below the last shared
clock pin, the 5% derates separate the early and late arrivals, and that costs a hop between two leaves on separate
branches more than their difference in arrival. Of the 5,297 hops between leaves as stitched, 5,260 had a positive
hold skew (62,627 ps in all). Costing the hold skew (trial c) brought the inputs under the margin from 1,467 to 830.

Confining the rule to leaves whose cells lie within 20 um left the hops between other leaves unpriced. At a weight
of 2, pricing every pair of leaves brought the inputs under the margin from 806 to 590. Confined instead to hops
under 20 um, with longer hops costed by length alone, the order drew 190 hops past 20 um at a weight of 2 to
escape the rule. Trial d
prices every pair of leaves and counts a hop over 20 um ten times, so the rule acts only among neighbours. The
chains then have 22 hops over 20 um in place of 29, and the longest is 50 um in place of 59. The long jumps between
groups of flops moved, so 11 of the 22 start at flops whose hop was short before.

In trial f the hold skew term outweighed the tenfold length of ``candidate_entry[60]``'s hop again (-121.0 ps), so
the stage leaves that term out of a critical flop's hop (trial g). The 51 critical flops' hops then total 101 um
against 137 um as stitched, and none grew by more than 0.4 um. A weight of 2 (trial h) saved 48 more hold buffers
for 1,055 um more wire. The weight stays at 1, which keeps the hops closer to placement.

Result
------

The stage run by ``make cts`` is trial g. From ``build/ipf/cts/scan_order.log``::

  [FLOW] 872 leaves clock the 7339 scan flops, 51 of them with under 50 ps of setup slack on QN
  [FLOW] before ordering: 7331 hops, 14578 um in all, 1.99 um a hop, 29 longer than 20 um
  [FLOW] before ordering: hops between leaves 2681 later to earlier and 2616 earlier to later at FF, 5260 with hold skew against them, 62627 ps in all
  [FLOW] before ordering at slow: worst setup slack -101.0 ps, worst hold slack -67.4 ps
  [FLOW] before ordering at fast: worst setup slack 261.6 ps, worst hold slack -54.1 ps
  [FLOW] before ordering: 26 setup and 1496 hold endpoints failing
  [FLOW] before ordering: 725 scan inputs fail hold, 1790 under the 5 ps margin, 10652 ps short of it in all
  [FLOW] after ordering: 7331 hops, 17668 um in all, 2.41 um a hop, 22 longer than 20 um
  [FLOW] after ordering: hops between leaves 1368 later to earlier and 1265 earlier to later at FF, 2613 with hold skew against them, 25434 ps in all
  [FLOW] after ordering at slow: worst setup slack -100.9 ps, worst hold slack -67.4 ps
  [FLOW] after ordering at fast: worst setup slack 261.6 ps, worst hold slack -54.1 ps
  [FLOW] after ordering: 26 setup and 1047 hold endpoints failing
  [FLOW] after ordering: 275 scan inputs fail hold, 643 under the 5 ps margin, 4215 ps short of it in all
  scan order: 145.08 s, 1374796 kB peak

From the repair stage (``cts_repair.log``, ``clock_tree.txt``) on the tree as stitched and on the ordered tree::

  [FLOW] after repair at slow: worst setup slack 30.4 ps, worst hold slack 4.8 ps
  [FLOW] after repair at fast: worst setup slack 261.7 ps, worst hold slack 1.3 ps
  [FLOW] utilization 54.1%: 47826 cells 6367 um2, macros 14981 um2, core 39472 um2
  hold buffers 2593

  [FLOW] after repair at slow: worst setup slack 44.2 ps, worst hold slack 7.1 ps
  [FLOW] after repair at fast: worst setup slack 261.8 ps, worst hold slack 0.9 ps
  [FLOW] utilization 53.8%: 46709 cells 6253 um2, macros 14981 um2, core 39472 um2
  hold buffers 1475

================================================  ======================  ======================
figure                                            as stitched             ordered
================================================  ======================  ======================
total hop length, QN to SI                        14,578 um (1.99 a hop)  17,668 um (2.41 a hop)
hops longer than 20 um                            29                      22
hops within one leaf                              2,034                   about 4,700
hops between leaves, later to earlier at FF       2,681                   1,368
hops between leaves, earlier to later at FF       2,616                   1,265
hops with hold skew against them                  5,260 (62,627 ps)       2,613 (25,434 ps)
worst setup at SS, before repair                  -101.0 ps               -100.9 ps
worst hold at FF, before repair                   -54.1 ps                -54.1 ps
hold endpoints failing, before repair             1,496                   1,047
scan inputs failing hold / under the 5 ps margin  725 / 1,790             275 / 643
hold buffers added by the repair stage            2,593                   1,475
cells on scan links after repair                  1,804                   650
worst setup at SS, after repair                   +30.4 ps                +44.2 ps
worst hold at FF, after repair                    +1.3 ps                 +0.9 ps
cells after repair                                47,826 (54.1%)          46,709 (53.8%)
worst setup at SS after global route and repair   -2.1 ps (1 failing)     +3.0 ps (0 failing)
worst hold at FF after global route and repair    +0.7 ps                 +0.5 ps
cells after global route                          48,110                  46,869
================================================  ======================  ======================

The worst setup path before repair is a clock gate's enable (``_61691_/ENA``), and the worst hold at FF is the SI of
``tracker.active_q`` at -54.1 ps in both databases, so neither moves. The cells on scan links were counted by
tracing each SI back through buffers and delay cells in the repaired database. Global route ran with ``make grt`` on
each repaired database and read::

  [FLOW] after repair at slow: worst setup slack -2.1 ps, worst hold slack 6.5 ps
  [FLOW] after repair at fast: worst setup slack 256.4 ps, worst hold slack 0.7 ps
  [FLOW] after repair: 1 setup and 0 hold endpoints failing
  [FLOW] utilization 54.2%: 48110 cells 6397 um2, macros 14981 um2, core 39472 um2

  [FLOW] after repair at slow: worst setup slack 3.0 ps, worst hold slack 9.8 ps
  [FLOW] after repair at fast: worst setup slack 253.0 ps, worst hold slack 0.5 ps
  [FLOW] after repair: 0 setup and 0 hold endpoints failing
  [FLOW] utilization 53.8%: 46869 cells 6270 um2, macros 14981 um2, core 39472 um2

Scan shift
----------

A netlist was written from ``ordered.odb`` (``write_verilog`` with the taps removed) and shifted with the new chain
list::

  python3 scripts/scan_check.py --netlist build/scan_order/ordered.v --chains build/ipf/cts/chains.txt --out build/scan_order/scan

  scan_check: every one of 7339 flip-flops is a scan flop
  scan_check: chain 0: 917 flops, 917 inversions
  ...
  scan_check: shifted 1218 cycles in 16.1 s
    ok   chain 0: 917 flops, inverting, 302 of 302 bits right
    ok   chain 2: 918 flops, non-inverting, 301 of 301 bits right
  scan_shift_errors 0
  scan_check: PASS

Every chain passed, and so did the repaired database's netlist with its hold cells (``scan_shift_errors 0``). On the
same netlist and chain list, ``make scan-check-fault`` swapped two scan inputs across chains 2 and 5 and cut chain 6,
and the check failed on exactly those three chains (``scan_shift_errors 459``).

The stage's own chain check was run on a tree database with one SI (chain 3, position 400) moved onto the QN two
flops back. The stage stopped with status 1 before ordering::

  [ERROR FLOW] chain 3 breaks after 399 flops: 2 loads on the link

Leaf by leaf, on release 1.1's tree
-----------------------------------

On the third build of release 1.1 (runs/release11_build.rst), 805 of the 807 hold cells on scan inputs sat on a hop
between two leaves, counted on the final database by following each ``hold*`` cell to its SI pin and back to its
launching flop. The order of trial g changes leaf 1,913 times, but the 618 pairs of chain and leaf that the chains
hold need only 610 changes. The stage now starts each chain leaf by leaf before the same improvement: from the
chain's input pin it takes the leaf whose flops' centre is nearest, with the hold skew of the hop into it costed
as above, walks that leaf's flops nearest first, and goes on to the next leaf. ``SCAN_LEAF_CHANGE`` (10 um) is
added to the cost of every hop between two leaves, so that the improvement keeps the leaves together.

Both orders ran on the fourth build's tree database (``build/b4/ipf/cts/tree.odb``, commit ``1dca7b2`` with the
changes of ``dcb2e35`` to the tree stage), and the repair stage on each:

=====================================  ===================  ===================
figure                                 trial g (the stage   leaf by leaf
                                       until ``dcb2e35``)   (``dcb2e35``)
=====================================  ===================  ===================
hop length                             16,981 um            21,345 um
hops longer than 20 um                 22                   38
hops between leaves                    1,913                671
hops with hold skew against them       1,831, 19,485 ps     647, 6,353 ps
scan inputs under 5 ps of hold         423                  129
setup at SS after ordering             -68.7 ps             -160.9 ps
setup at SS after repair               +24.1 ps             +33.0 ps
hold cells from the repair             1,467                1,195
cells after repair, cell area          45,414, 5,951 um2    45,151, 5,925 um2
=====================================  ===================  ===================

From the two ``scan_order.log`` and ``cts_repair.log``::

  [FLOW] after ordering: 7331 hops, 21345 um in all, 2.91 um a hop, 38 longer than 20 um
  [FLOW] after ordering: hops between leaves 316 later to earlier and 355 earlier to later at FF, 647 with hold skew against them, 6353 ps in all
  [FLOW] after ordering: 51 scan inputs fail hold, 129 under the 5 ps margin, 814 ps short of it in all
  [FLOW] after repair at slow: worst setup slack 33.0 ps, worst hold slack 7.3 ps

The longer hops load the functional QN nets: 236 endpoints failed setup at SS after ordering, against 9, and the
repair mended them all. Chains 4 and 5 grew most (1,681 to 4,133 um and 1,865 to 3,579 um). Only one value of
``SCAN_LEAF_CHANGE`` was run.

A chain's first flop takes ``scan_in`` and its last drives ``scan_out``, so sign-off counts both as
port registers, within the port skew limit of 55.6 ps. The leaf by leaf order ended one chain on a
log bank driver behind its later leaf, 64.6 ps after the mean at SS (sixth build in
runs/release11_build.rst). Since ``1cb48c9`` an end may only stand on a flop clocked within
``SCAN_END_SKEW`` (25 ps) of the mean at SS, as well as off the reset synchroniser's first stage.

Not covered
-----------

- Trials a to h ran on release 1.0's tree; the leaf by leaf start ran on release 1.1's.
- The trials here stop at the repair stage. The builds of release 1.1 carry the order through routing, the ECO
  stage and sign-off (runs/release11_build.rst), trial g's up to the fourth build and the leaf by leaf start
  after it; ``make scan-check`` shifts their final netlists.
- The hold skew is taken at FF on placement estimates. The cost ignores SS and TT, where sign-off checks hold too.
- The scan shift netlists were written by hand from the databases, outside make.
