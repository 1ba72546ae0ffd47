Release 1.3: the first-read order and its development build
===========================================================

Release 1.3 changes the order in which replay reads the log, so that log writes no longer push a
new stream's first prefetch past 9 cycles, and builds the frozen design again from synthesis.
This record covers the cases that showed the fault, the search of the new order, the fault that
the new cases found in the first version of the RTL, and the development build of that version.
The release run is in runs/release13_signoff.rst. Timing, power, IR drop and areas rest on the
abstract SRAM models and are estimates.

The fault
---------

In release 1.2 a read loaded into the bank of the next cycle's log write was refused, kept the
request register and was made a cycle later, ahead of everything else, and streams waiting for
their first read were served lowest stream first. Each refused first read therefore delayed every
later first read by a cycle. The testbench's new cases in ``+test=latency``, run on release 1.2's
RTL (commit ``0a8d09c``), read from miss to first prefetch:

=============================================  ===================  ==================
case                                           release 1.2          release 1.3
=============================================  ===================  ==================
four starts in consecutive cycles              7, 7, 7, 7           7, 7, 7, 7
first reads that meet log writes (fifth busy)  8, 8, 8, 8           8, 8, 8, 8
first entries on writes of every second cycle  8, 9, 10, 11         9, 7, 8, 8
two first reads in the bank of one write       8, 9, 9, 10          9, 7, 8, 8
a write that meets three waiting first reads   8, 9, 9, 10          9, 7, 9, 7
32 random bursts, up to four starts each       at most 10           at most 9
=============================================  ===================  ==================

The new order
-------------

The log write of the next cycle is the miss in pipeline cycle 1, so it is known when the request
register is loaded. Release 1.3 loads no read into that bank, which ends the refusals, and orders
first reads by their wait and by the bank of the write after the next one. ``make first-reads``
searches this order over every pattern of log writes, starts and merges, taking any stream of a
class first, since the RTL takes the lowest and the search keeps no stream numbers::

  first reads: 86 states, first read at most 3 cycles after the start (limit 3)
  first reads: 152 states, first read at most 4 cycles after the start (limit 3)

The first line allows at most four starts while first reads wait, the second five. A fifth start
in that time needs a stream that ends soon after its first read. A search of oldest-first alone, with
no look at the write after the next, was run while the order was chosen and is not kept. It found
four cycles for four starts in consecutive cycles (first entries in banks 0, 1, 1 and 2 after the
head, writes in the first, third and sixth cycles), so the look ahead is needed.

A fault in the first version
----------------------------

The first version (commit ``0846b5e``) cleared a stream's waiting flags when it was the choice
from the registers, not when it was granted. When a new stream in the bank of the write after the
next took the register, the waiting stream it displaced lost its flags without a read, and read
only in the round robin. The new cases showed it on that RTL::

  alternate writes: stream 0 missed in cycle 2873, first request in cycle 2884, 11 cycles
  three waiting: stream 0 missed in cycle 4275, first request in cycle 4286, 11 cycles

The fix (commit ``9344a89``) clears the flags on the grant. The search had not shown it, since it
models the order and not the flags.

Development build
-----------------

The first version was built from synthesis to GDS in a development build folder, on release
1.2's flow, while the testbench cases were written. It synthesized to 36,212 cells (36,004 in
release 1.2). Stage by stage, from the flow's own lines:

===========================  =========  ==========  ==========  ==========
stage                        setup SS   hold SS     hold FF     hold cells
===========================  =========  ==========  ==========  ==========
tree, after repair           +19.7      +5.1        +3.1        n/a
global route, after repair   +7.8       +5.0        +2.7        n/a
ECO, extracted routed wires  +23.7      +5.6        -5.7        n/a
ECO, after its two passes    +23.7      +15.6       +8.0        1,323
===========================  =========  ==========  ==========  ==========

The ECO stage split one leaf for clock pin slew and added 314 hold cells, and its hold pass 3
more. The final stage read setup +23.7 ps at SS and hold +8.0 ps at FF. The own checks on its
final database all passed::

  clock_insertion: PASS SS mean 328.2 ps, bar 340 ps
  clock_tree: PASS 592 clock buffers, 0 dummy loads, 1323 hold cells
  port_skew_ps 29.2
  idle_power_pct 7.78

At global route the worst setup path but one ran from ``log_enable`` through the write prediction
and the read choice to ``miss_log.read_pointer[11]`` (18 levels, +20.6 ps), a path that the new
order adds. On the final database that path read +47.3 ps, and the worst was release 1.2's kind,
from the candidate register to the enable of a synthesized clock gate (+23.7 ps). The late change did not run on this build, because the patch had not yet been carried onto
the new testbench and documents, and sign-off was not run on it.
