First clock tree
================

The first planned tree (``make cts``, flow/ipf/cts.tcl) was built on the
placement of the second round of RTL path changes, with the chains stitched
by placement. The root sits at the centre of the registers (72.3, 67.3 um).
The 15 unit clock gates, whose enables come from flip-flops, were moved to the
root or beside the SRAMs they clock and sized up, and the 8 gates enabled from
a port (the fill capture gates and the predecoder's) stay at the leaves beside
their pins. The 26 SRAM clock pins were held off the tree and hung on delay
branches aimed 60 ps before the registers' mean arrival. Clock wires are
estimated on M5.

======================================  ==============  ===============
figure                                  SS              FF
======================================  ==============  ===============
register insertion delay, mean          420.5 ps        248.2 ps
register insertion delay, spread        379 to 469 ps   224 to 280 ps
port registers from the mean            -27.0 / +37.3   -16.0 / +27.6
log bank clocks before their drivers    12 to 36 ps     -12 to +10 ps
index bank clocks before their drivers  40 ps           22 ps
reorder bank clocks before drivers      63 to 65 ps     32 to 35 ps
worst setup slack after repair          +43.2 ps        +245.9 ps
worst hold slack after repair           +13.1 ps        -2.3 ps (5)
hold buffers                            5,119
======================================  ==============  ===============

The tree missed its main aim. The log bank clocks come only 12 to 36 ps
early at SS and about on time at FF, because the delay branches were balanced
at the slow corner and their buffers scale differently from the register tree
at the fast one. Hold repair then buffered most of the roughly 1,800 SRAM
inputs and the scan chain hops, and 5,119 hold buffers went in, which is the
case that design review finding 10 warned of. The port registers sit within
37 ps of the mean at SS, against signoff's bar of 5% of the period (55.6 ps)
or 30 ps, so the late side at SS may fail it.

Next: build the SRAM branches from the register tree's own leaves (so that
they scale with it at every corner) and aim them by the FF arrival, then judge
the hold buffer count again. Not run here: any sign-off timing with extracted
parasitics.

Second clock tree
=================

The second tree (cts2) was built by the same stage on the floorplan with
0.96 um between stacked log banks, with three changes to flow/ipf/cts.tcl and
the hold repair. The figures below are from ``make cts`` at commit 20150ae; the
clean-checkout run of runs/signoff_whole.rst built the same tree, with two SRAM
offsets 0.1 ps apart and the same repair results.

The changes:

- Each SRAM branch is aimed 60 ps before the mean arrival, at FF, of the
  registers that drive that group's inputs, since hold at FF is what the
  lead is for. The branch may start on any net of the ungated tree.
- A leaf clock buffer more than 15 um outside the box of its registers moves
  onto the register nearest their middle (27 moved). In the first routed
  database one leaf buffer sat across a log bank from the 15 logger
  registers it clocked and broke the 60 ps clock slew limit at TT.
- Hold repair may use the HB delay cells, which the platform's dont-use list
  otherwise bars with every ``*xp*`` cell.

======================================  ==============  ===============
figure                                  SS              FF
======================================  ==============  ===============
register insertion delay, mean          402.5 ps        237.6 ps
register insertion delay, spread        373 to 460 ps   217 to 276 ps
port registers from the mean            -26.4 / +57.1   -17.5 / +38.7
log bank clocks before their drivers    69 to 93 ps     16 to 37 ps
index bank clocks before their drivers  102 ps          54 ps
reorder bank clocks before drivers      70 to 74 ps     52 to 55 ps
worst setup slack after repair          +2.9 ps         +238.2 ps
worst hold slack after repair           +7.3 ps         -1.6 ps (2)
hold cells                              2,843           (2,842 HB4xp67)
======================================  ==============  ===============

Two earlier builds of this tree decided settings and were not kept. With
the feed limited to nets within 150 um of the SRAM head, no net near the
root qualified and the log bank clocks came 208 ps after the root at FF
against an aim of 178, so the reach is now 250 um. A first leaf rule moved
any leaf buffer more than 20 um from the middle of its registers; it moved
40 and made the miss channel's valid registers 78.9 ps late at SS, because a
leaf serving registers far apart was pulled to one end. The rule now moves
only a buffer that lies outside the box of its registers.

The index and reorder clocks now lead their drivers by about 50 ps at FF, and
the hold cells fell from 5,119 to 2,843. The log banks fall short of the
aim: their branch (a clone of the bank clock gate, a head buffer and eight
leaf buffers over a 107 by 171 um area) takes about 120 ps at FF from its
feed, so even a feed near the root leaves them 16 to 37 ps early at FF. A
shorter branch, with a head for each column of banks, is the next step. The
price of the early clocks is setup at SS on the SRAM input paths: the index address
paths kept +45 ps, and the worst paths after repair are now the clock gate
enables and one port input (``fill_valid`` to ``predecoder.active_q``, +2.9 ps).
The late port registers at SS (+57 ps) are the miss channel's valid and
ready registers (``miss_in.capture_valid_q``, ``entry_valid``, ``miss_ready``),
which sit on the ungated register tree: it has only 51 registers spread over
the core, and their leaf buffer stands 80 um away. That is over 5% of the
period (55.6 ps) in this placement-based estimate; sign-off judges it on the
routed wires.
