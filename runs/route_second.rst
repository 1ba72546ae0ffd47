Second route and the first ECO
==============================

Both come from ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout
(runs/signoff_whole.rst), on the second tree (runs/cts.rst), 4 threads for
every stage but detailed routing, which ran on 12.

Global route (grt2) finished with no overflow and 14.65% of the routing
resources used, 449,503 um of global wire::

   [FLOW] at global route at slow: worst setup slack -19.9 ps, worst hold slack 4.7 ps
   [FLOW] after repair at slow: worst setup slack -1.3 ps, worst hold slack 10.8 ps
   [FLOW] after repair at fast: worst setup slack 246.8 ps, worst hold slack -1.4 ps

Detailed route (route3) took 2,187 s and 23.2 GB. The markers went from
13,281 after the first pass to 1,518, 824, 14, 4, 4 and 0, so the 0.96 um
gap between stacked log banks removed the 12 M4 spacing markers of the first
route. It left 380,803 um of wire and 440,279 vias.

The ECO stage (``make eco``, flow/ipf/eco.tcl) extracted the routed wires
with the platform's rules in a session of its own (22 s) and timed them::

   [FLOW] routed at slow: worst setup slack 20.6 ps, worst hold slack 6.0 ps
   [FLOW] routed at fast: worst setup slack 251.2 ps, worst hold slack -6.5 ps
   [FLOW] routed: 0 setup and 6 hold endpoints failing

It then gave three groups of late port registers a twin of their leaf
buffer (``fill_capture.fill_q_valid``; ``miss_ready``, ``miss_in.capture_valid_q``
and ``entry_valid``; ``registers.request_q``), which took them from over 45 ps
to about 24 ps after the registers' mean at SS before the new wires were
estimated. Hold repair with a 10 ps margin found 1,610 endpoints within the
margin and inserted 1,557 hold cells (+0.8% of cell area), most on scan hops;
setup needed nothing. 1,611 cells were new, resized or moved and 3,220 nets
had pins changed or moved. A first trial of the stage, on the first routed database,
stopped twice: the incremental global route ended with GRT-0116
(congestion), since a fresh session rebuilds the old routes from their
guides, so it now runs with -allow_congestion and the detailed router's
markers are what is judged; then the detailed route, which routed only the
changed nets and kept the other wires, stopped in its second pass with
DRT-1231 on a pin it had given no access point. So every wire is taken up
and the design is routed again from its guides: 13,514 markers after the
first pass, then 1,571, 892, 13, 1 and 0. The stage took 2,560 s and 24.9 GB.

Six endpoints failed hold by 6.5 ps at most, so a margin of 10 ps bought
1,557 cells where a few dozen would have served; the flow extraction read
hold 2 ps better than sign-off on the first routed database, and 5 ps is
the margin to try next.

The figures above are from the ECO of the first whole run (eco1). The ECO
of the recorded third run (eco3, commit f7dbac7) differs only in its clock
edits: three twins for late port registers and seven leaf buffers made
BUFx16f. Its hold repair found 1,613 endpoints within the margin and
inserted 1,600 hold cells; the router went from 13,424 markers to 0 in five
passes, and the stage took 2,459 s and 24.6 GB.
