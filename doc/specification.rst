Voltri-IPF specification
========================

Voltri-IPF is the instruction and BTB prefetch engine of one server core. It keeps a history
of the core's instruction-fetch and BTB misses in a circular log. When the core misses a line
that it has missed before, the block finds the earlier occurrence in the log and replays the
lines that followed it as prefetch requests to the L2. Each prefetched line comes back as a
fill, and the block predecodes it into a BTB prefill record for the core.

The block runs on one 900 MHz clock (``clk``) with one synchronous reset (``rst_n``). It is a
flat ASAP7 block of about 36,000 synthesized cells and 22 SRAM macros, which scan, the clock
tree and the repair buffers take to about 43,000 placed cells. The plan's estimate of 50,000
cells was corrected from the first synthesis (see Size). The chip carries 64 copies, one for
each core, so every square micron and every microwatt of idle power counts 64 times.

The ports, registers, formats and ordering rules that you see from outside are given in
`interface.rst <interface.rst>`_. This document describes how the block produces them.


Units
-----

======================  ================================================================  =============================
Unit                    Function                                                          Memories
======================  ================================================================  =============================
``miss_in``             two-entry skid on the miss channel, so ``miss_ready`` is a flop
``logger``              writes each miss at the log head and looks its line up
``miss_log``            4,096 entries of 64 bits, entry p in bank p[3:0], row p[11:4]      16 x ``fakeram_256x64``
``miss_index``          512 sets of four ways, set bit 0 picks the macro                  2 x ``fakeram_256x128``
``replay``              four replay streams, one log read a cycle
``tracker``             ``TRACKER_DEPTH`` outstanding lines, duplicate filter, tags
``fill_capture``        registers the fill bus beside the south edge
``predecoder``          decodes 16 instructions, 16 target adders, picks four branches
``reorder``             64-row reorder buffer, rows allocated in issue order               4 x ``fakeregfile_64x64``
``record_release``      reads the head row and drives the BTB channel
``registers``           control, context, status and event counters
======================  ================================================================  =============================

The release unit of the plan is the module ``record_release`` in the RTL, because ``release`` is
a SystemVerilog keyword.

``TRACKER_DEPTH`` is a parameter of the top module ``ipf``. It is 48, the top of the accepted
range of 28 to 48, as set from the first synthesis count (see `Size`_). Tags 0 to 47 are in use.


Normal operation
----------------

Logging and lookup
~~~~~~~~~~~~~~~~~~

Every accepted miss takes the log position at the head, and the head advances by one. Log
contents are never cleared, but the head returns to 0 on reset. In the same cycle the line's
index set (``line[8:0]``) is read. The entry is written to its log bank one cycle later, from
registers, so that every SRAM input comes from flip-flops. A stream that starts in cycle T reads
no earlier than T + 1, and every entry below the head in cycle T has been written by then. The set holds four ways of 32 bits:

=========  =============  =====================================================
Bits       Field          Meaning
=========  =============  =====================================================
[31]       valid
[30:14]    partial tag    ``line[25:9] ^ {1'b0, line[41:26]}``
[13:2]     log pointer    log position of the last miss of this line
[1:0]      confidence     saturating count of hits, 0 to 3
=========  =============  =====================================================

Way w sits at bits [32w+31:32w] of the 128-bit row. Set bit 0 selects the macro and set bits
8:1 the row, so sequential lines alternate between the two index macros.

A lookup hits when a valid way holds the line's partial tag. The tag is 17 bits, short enough
for one row to hold four ways, so two lines can alias. An alias only starts a useless replay,
since a replay that fetches the wrong lines costs bandwidth and never correctness (the
microtags in "UltraSparc-3 Aims at MP Servers", section "Deep Fetch Pipeline Avoids Long
Wires", accept false matches for the same reason).

On a hit, the way's pointer is handed to replay, and the way is rewritten with the new miss's
log position and its confidence raised by one (it stops at 3). On a miss, the line takes the
first invalid way or, when all four are valid, the way with the lowest confidence (the lowest
way number on a tie). The new way holds the new log position and confidence 0.

When logging is disabled (``CONTROL.log_enable`` = 0), misses are still accepted but are
neither logged nor looked up.

Replay streams
~~~~~~~~~~~~~~

A stream holds a base, a read pointer and an end. An index hit with pointer P asks
for a stream starting at S = P + 1 (all log arithmetic is modulo 4,096). Its length is
``CONTROL.replay_length`` (reset value 32), clamped to the distance from S to the log head, so
that a stream never reads an unwritten entry. The head is that of the start cycle T, which counts
every miss that entered cycle 1 of the pipeline by cycle T - 1. If that distance is 0, or the
length is 0, or ``CONTROL.replay_enable`` is 0, the hit starts nothing. The index keeps a line's
pointer until the line misses again, and a pointer more than one lap old is not detected. The
stream then replays the entries now at S and after, up to the head.

Several hits on lines that were logged close together would each start a stream over the same
entries. To avoid this, a start that falls inside an active stream is merged into it. S falls
inside stream s when, measured from the stream's base, it lies before the stream's end. The lowest such stream is updated instead of starting a new one:

* its pointer moves forward to S if S lies ahead of it, and otherwise stays
* its end becomes the later of its old end and S plus the clamped length

A start that no active stream covers takes the lowest idle stream with base and pointer at S.
If all four streams are busy, the hit starts nothing. A merge is not counted as a new stream.
A merge does not cancel a read already chosen for the stream, so one entry before S can still
be read, in the cycle after the merge.

Each cycle replay makes at most one log read, from a request register that is loaded in the
cycle before and read in the next. The register is loaded when the candidate queue has room:
the four-entry queue, the read made in the previous cycle and the read in the register must
together hold three entries or fewer.

Each load chooses in this order:

#. a stream waiting for its first read, the lowest first
#. a stream that starts in this cycle
#. the next active stream in round-robin order, in ascending stream number, starting after the
   stream that was loaded last

A new stream is therefore read first in the cycle after its start, unless the queue is full or
an earlier stream still waits for its first read.

A read always keeps its bank. A log write that meets it in the same bank waits in a one-entry
write buffer, and the buffered write is made in the next cycle whose read lies in another bank.
The log has one write path, so when the buffered write and a new log write are both due, the
buffered one is made and the new one takes the buffer. A read of the buffered entry returns it
from the buffer, and a read of the entry that a log write of the same cycle overwrites returns
the entry as it was before that write. The buffer never needs a second entry, because a new write that meets the read
lies in another bank than the buffered one, which is then made.

That holds as long as the buffered write has been made before the next log write reaches its
bank. The next log write is the miss in pipeline cycle 1, which writes the bank of the log head,
so it is known when the register is loaded. When it goes to the bank of a buffered write that is
still waiting, no read is loaded into that bank, and the buffered write is made in the next
cycle. This is the only case in which a log write holds a read back. The buffered write must have
waited for at least 15 log writes by then, with a read of its bank in every one of those cycles.
Consecutive reads of one stream lie in consecutive banks, so such a run needs a new stream or a
merge into that bank in most of its cycles. Each read held back delays the first reads waiting
in that cycle by one cycle, and two such cycles are at least 16 cycles apart. ``make
first-reads`` (part of ``make model``) checks the write buffer and this rule by an exhaustive
search over every pattern of log writes and read banks.

Replay may leave a cycle without a read while a stream is active, when the queue is full or every
stream with entries left lies in a bank that is held back for a log write. The throughput figure under
Performance in the interface bounds such cycles.

Each load advances the stream's pointer, and the stream ends when its pointer reaches its end.
A stream is busy up to and including the cycle of its last log read. A stream also ends when a
log write lands on its read pointer, because that entry is no longer the one it was meant to
replay. In the cycle of that log write the stream still takes a merge, which is lost.

Consider the log holding lines A, B, C, D, E, F, G from entry 100 onward. The core later misses
A, B, C and D in four consecutive cycles and all four hit the index. Without the merge rule, four
streams would start at entries 101, 102, 103 and 104, and the round robin would read B, C, D, E,
then C, D, E, F, and so on, so only one read in four finds a line that is not already
outstanding. With the merge rule, the hits on B, C and D move the first stream's pointer
forward and extend its end, and every read is a new line. The reference model's self-test runs
this case.

Tracker and prefetch requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker compares the candidate's line against every valid entry in one cycle. A match drops
the candidate, because that line is already outstanding. Otherwise the candidate takes the
lowest free entry, provided the prefetch skid and the reorder buffer have room, and the entry
number becomes the prefetch tag. The entry records the whole log entry and the reorder row
allocated for it. If no entry is free the candidate waits.

The match must finish in the cycle in which the candidate is allocated. A second cycle would let
the next candidate miss an entry that is being allocated, and the same line would be requested
twice.

An entry is held from allocation until its fill has been read by tag. A fill whose tag is 48 to
63 (at or above ``TRACKER_DEPTH``), or names a free entry, is dropped and counted in
``DROPPED_FILLS``.

Predecode and release
~~~~~~~~~~~~~~~~~~~~~

A taken fill is predecoded with the log entry held in its tracker entry. The decode, the 16
target adders and the branch selection take one stage each, and the result is written to the
reorder row given by the entry. The decode rules are given in interface.rst. The release logic
reads rows from the head in allocation order, so records leave in the order in which their
candidates were issued, whatever order the fills return in.

The head row is registered before the BTB output skid. This leaves a cycle in which a later
context compare can sit, without touching the reorder macros.


Pipeline
--------

Cycle 0 is the miss handshake. The path to the first prefetch on an index hit is:

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
0      capture in ``miss_in``
1      index read, log head advance
2      tag compare, way update, write-back into the two-row buffer, log write
3      stream start at pointer + 1
4      log read
5      bank select and wire into the candidate queue
6      tracker match and allocation, push into the prefetch skid
7      ``prefetch_valid`` is asserted
=====  ========================================================================

A miss that waits in ``miss_in`` while the index write-back buffer is full enters cycle 1 when it
leaves, at most three cycles after its handshake, and every later stage moves with it. A new
stream reads ahead of the round robin, and log writes never take its bank, so ``prefetch_valid``
rises in cycle 7, or in cycle 9 for a miss that waited two cycles in ``miss_in``. The target is 9
cycles. It is exceeded only after a read has been held back from a bank as described in
`Replay streams`_, which takes at least 15 reads of one log bank in consecutive cycles. The
first reads waiting in that cycle fall one cycle later, so a stream started by a miss that
waited two cycles in ``miss_in`` can then take 10 cycles. In a longer run of starts whose first
entries all lie in one bank, each 16 cycles of the run add one cycle more.

Cycle 0 is the cycle in which ``fill_valid`` is high. The path from fill to record is:

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
0      capture in ``fill_capture``
1      tracker read by tag, instruction decode
2      target adders
3      branch selection register
4      reorder write
5      head read
6      head row register
7      output register
8      ``btb_valid`` is asserted
=====  ========================================================================

This meets the target of 8 cycles with nothing to spare. When the filled row is the head, no
head read is in flight and the head row register is free or being emptied, the head row register
loads from the branch selection register in cycle 4 while the row is written, and
``btb_valid`` rises in cycle 6.


Size
----

Tracker depth
~~~~~~~~~~~~~

Let L be the fill latency, counted from the prefetch handshake to the cycle of ``fill_valid``.
An entry is allocated in cycle 6 of the miss path, the request can be taken in cycle 7, the fill
arrives in cycle 7 + L and is read by tag one cycle later. The entry is therefore busy for
L + 3 cycles. At one line a cycle the tracker holds L + 3 entries, so ``TRACKER_DEPTH`` entries
sustain one line a cycle up to L = ``TRACKER_DEPTH`` - 3.

=====  =====================  ================  ==========  ===============
Depth  Largest L at one line  Rate at L = 28    Cells       Cell area (um2)
=====  =====================  ================  ==========  ===============
28     25                     28 / 31 = 0.903   not run     not run
32     29                     1.0               31,554      4,216
48     45                     1.0               36,041      4,860
=====  =====================  ================  ==========  ===============

The target is 0.9 lines a cycle at L = 28, so 28 entries meet it with no margin and 32 give
three cycles of slack. The depth was then set from the first synthesis count, as the
requirements direct. The cells and cell area above are from the ASAP7 synthesis of
``flow/ipf/synth.tcl`` at the slow corner, before scan insertion, the clock tree and the port
and hold buffers, and without the SRAMs, so they are estimates. Between the two depths the block
grows by (36,041 - 31,554) / 16 = 280 cells and (4,860 - 4,216) / 16 = 40 um2 an entry. The
block would reach 50,000 cells only at about 32 + (50,000 - 31,554) / 280 = 98 entries, so 48,
the top of the accepted range, is the accepted depth nearest 50,000 cells.

Each entry beyond 32 buys one more cycle of L2 round trip at one line a cycle, so 48 entries hold
that rate up to a fill latency of about 45 cycles. An entry costs about 40 um2 of cell area in
each copy, or 2,600 um2 over the 64 copies, and its 71 flops (a 64-bit log entry, a 6-bit row and
the valid bit) become scan flops on top of that. The 16 entries beyond 32 cost about 640 um2 a
copy and 41,000 um2 over the chip (estimates from synthesis). The bound on outstanding reads plays the
role that "UltraSPARC-II(TM): The Advancement of UltraComputing", section 4.0 "Multiple-outstanding
read requests", gives to its three outstanding block reads.


Reorder occupancy
~~~~~~~~~~~~~~~~~

A row is allocated with its tracker entry in cycle 6 and leaves when the head read takes it, five
cycles after the fill. At L = 28 that is 6 + 1 + 28 + 5 = 40, a stay of 34 cycles, so about 34
rows are in use at one line a cycle. The remaining 30 rows absorb fills that return out of order
and a stalled BTB channel. At L = 45, the longest round trip that 48 entries cover at full rate,
a row stays 51 cycles, still inside 64. Issue stops when all 64 rows are allocated.

Intake rate
~~~~~~~~~~~

Each miss needs one index read and one write-back of the whole row. The two index macros are
single-port, so write-backs wait in a two-row buffer and drain into whichever macro is not being
read. Sequential lines alternate macros, so every write-back drains at once and the block takes
one miss a cycle. For lines in random sets, two write-backs sometimes wait for the macro being
read, the buffer fills and ``miss_ready`` drops. The block then takes about three misses in four
cycles.

A write-back whose set already waits in the buffer replaces that row. Any other write-back takes
a free row, and a miss is taken only when its write-back will find one. With both rows full and a
write-back due, a lookup is therefore taken only if a row waits for the other macro, and that row
drains during the lookup. When both rows wait for the same macro, the older row drains first. The
row left behind holds the newest write-back, which is the one that a miss soon after is most
likely to update in place.

For example, misses to sets 8, 10, 10 (another line), 9, 12, 11 and 13, offered in consecutive
cycles to an empty buffer, are taken without a break. If the row of set 10 drained first instead,
the second update of set 10 would refill that row while set 8 kept the other. Both rows would
still wait for macro 0 when set 12 is looked up, and ``miss_ready`` would drop for a cycle.

Every lookup is compared against the write-backs that had not reached the macro when it was
read, including the one computed in the same cycle. A lookup therefore always sees the newest
contents of its set.

Core area
~~~~~~~~~

=======================  ======  =================  ===========
Macro                    Count   Size (um)          Area (um2)
=======================  ======  =================  ===========
``fakeram_256x64``       16      16.72 x 42.0       11,236
``fakeram_256x128``      2       16.72 x 84.0       2,809
``fakeregfile_64x64``    4       8.36 x 28.0        936
Total                    22                         14,981
=======================  ======  =================  ===========

The macro sizes are those of the abstract SRAM models, and every area in this section is an
estimate. The first synthesis gives 4,860 um2 of cells at depth 48. With 440 um2 more for the scan
flops, 190 um2 of taps and about 500 um2 for the clock tree, hold buffers and repair, the cells come
to about 5,950 um2, and at a starting utilization of 53% the core needs (14,981 + 5,950) / 0.53 =
39,500 um2. A 4:3 rectangle of that area is 229.5 x 172 um, which still clears the four stacked log
banks (168 um), so the core is set to 229.5 x 171.99 um (39,472 um2) inside a die of 233.82 x 176.31 um.
The placed design starts at 52.1% of the core. The first clock tree added 5,119 hold buffers, and
the core was 54.5% full after global routing.


Memories and timing
-------------------

The SRAM models are typical-only, so their figures are estimates. Sign-off derates a
typical-only macro by 10%.

Log read
~~~~~~~~

A log bank reads in 218 ps, which becomes 240 ps with the derate. The cycle is 1,111 ps and the
setup uncertainty 33 ps. The read data still has to pass the 16-way bank select and cross the
bank array to the candidate queue, so the log read gets a stage of its own and the cycle after
it is kept whole for the select and the wire. With the SRAM clock 60 ps early (see below), the
data leaves the macro 180 ps after the register clock edge, which leaves about 1,111 - 33 - 180
= 898 ps, less the flop setup, for the select and the wire.

Early SRAM clock and hold
~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro input needs 50 ps of hold. A scan flop's clock-to-QN at the FF corner is about 44 ps,
which is less than the hold plus the 8 ps hold uncertainty, so with balanced clocks every macro
input would need a chain of hold buffers. The 22 macros have about 1,800 inputs (address, data
and enables), which would cost several thousand buffers.

The SRAM clock pins are therefore taken from a level of the tree about 60 ps before the flops
that drive them, and those flops are placed beside the macros. Data launched at the flop edge
then reaches the macro 60 + 44 = 104 ps after the macro's own edge, against a requirement of
58 ps plus derate. The write side loses the same 60 ps of setup, so the address, data and enable
flops sit next to the macro pins with no logic between them and the macro. The read side gains
the 60 ps.

The four reorder macros have separate read and write clock pins, and both are tied to ``clk``.
The platform's behavioural model of ``fakeregfile_64x64`` does not match its ports, so the
project keeps its own model in ``models/``.

Port budgets
~~~~~~~~~~~~

The external delays are set by the neighbours at each edge. The budget inside the block is the
period minus the external delay and the 33 ps setup uncertainty.

================================  =============  ==============  ====================================
Ports                             External       Inside          Used for
================================  =============  ==============  ====================================
misses, ``btb_*``                 450 ps         628 ps          pin to capture flop, flop to pin
fills                             610 ps         468 ps          pin to capture flop and clock gates
``prefetch_*``                    560 ps         518 ps          flop to pin, ``prefetch_ready`` to skid
register port                     560 ps         518 ps          pin to flop, flop to pin
================================  =============  ==============  ====================================

Every input goes straight into a flop, and every output comes straight from one. Three inputs
are exceptions. ``prefetch_ready`` and ``btb_ready`` drive only the load enables of their
channel's two-entry output skid, whose first entry is the output register. A registered ready
would learn of a handshake a cycle late and either offer the same request twice or halve the
channel rate. ``fill_valid`` also enables the fill capture clock gates, which is why they are
small gates at the leaves beside the south edge rather than one gate high in the tree.

The targets give no budget for the reset and scan ports, nor for any port in scan shift, so the
block sets its own:

=====  ================================  ========  ========  ==============================================
Mode   Ports                             External  Inside    Reason
=====  ================================  ========  ========  ==============================================
func   ``rst_n``                         560 ps    518 ps    comes from the core's reset logic beside the
                                                             register port and meets only the first reset
                                                             register, so it gets the register port's budget
func   ``scan_in``, ``scan_out``         560 ps    518 ps    carry nothing in this mode, and the register
                                                             port's budget keeps the chain ends at the west
                                                             edge
func   ``scan_en``                       0 ps      1,078 ps  held at 0 for analysis but left free to buffer,
                                                             so its fanout tree gets the whole period from a
                                                             register at the clock edge
shift  ``scan_in``, ``scan_out``         5,000 ps  4,967 ps  the tester drives and samples the chain ends at
                                                             100 MHz over long traces, so half the period is
                                                             outside, and hold is what this mode must close
shift  every other port                  5,000 ps  4,967 ps  held still during shift, and the chain ends'
                                                             budget keeps them constrained without tightening
                                                             any path
=====  ================================  ========  ========  ==============================================


Floorplan
---------

The core is a rectangle of 229.5 x 172 um. The miss and fill flows run north to south side
by side and cross only at the tracker::

            north: btb_* (west half)                 miss_* (east half)
       +--------------------------------------------------------------+
     w | release, BTB skid       | miss_in, logger      | log banks   |
     e |                         | index macro pair     | 4 x 4, two  |
     s | registers  [ROB][ROB]   | replay streams       | face-to-face|
     t |            [ROB][ROB]   |                      | column pairs|
       | predecoder              | tracker              | with the    |
       |                         |                      | read select |
       |                         |                      | in the      |
       |                         |                      | channel     |
       +--------------------------------------------------------------+
            south: fill_* (west and centre)           prefetch_* (centre east)

Misses enter at the north east, are logged into the bank array on the east side and leave as
prefetches at the south. Fills enter at the south west, pass the predecoder and the reorder
buffer and leave as records at the north west, so the 512-bit fill bus never crosses the log
banks. The macros have their pins on one edge (M4), so each pair of bank columns faces its pins
into a shared channel that also holds the bank select. The bank array sits against the east
edge. A row beside a macro is either at least 14 um wide or blocked, because narrower rows get
no tap cells.

Signals are routed on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M5 straps over
every macro to reach its M4 supply pins, and M7 straps that carry the block's supply pins. The
chip is expected to feed the block from M8 straps on a 20 um pitch, and the IR analysis takes
those points as its sources. With 2 mW for each ``fakeram_256x64`` and 3.5 mW for each other
macro, the drop must stay within 3% of the supply on each rail.


Clocking
--------

The clock has one root near the centre of the logic. Most of the idle power is in the clock
tree, so the clock gates sit high in the tree. Each unit and each replay stream has its own
gate, an ``ICGx1`` cell behind the ``clock_gate`` wrapper whose test enable is ``scan_en``. A
gate's enable is an OR of flops that are set a cycle ahead of the unit's work and of a reset
signal, so every gated flop is clocked in every cycle of reset and none stays unknown after it.
Counters count events only, and nothing toggles while the block is idle. The miss word and the
register request fields are captured only with a transfer, so data that the neighbours change
between transfers clocks nothing. Only the reset pipeline, ``miss_ready`` and the skid's valid
flags, the register request flag, the fill capture valid and the enable flops themselves run on
the free clock. The idle target is standard-cell power with logging enabled
and no traffic of at most 15% of full load.

=====================================  ============================================================
Gate                                   Enable
=====================================  ============================================================
``miss_in`` capture                    ``miss_valid`` at the pin with ``miss_ready``, ``reset``
``miss_in`` second entry               capture valid, ``reset``
``logger``                             entry valid, ``reset``
``miss_index``                         entry valid, busy flop (lookup, compare, pending write-back
                                       or clear), ``reset``
``miss_log``                           entry valid, replay busy flop, ``reset``
``replay``                             busy flop, registered index hit, ``reset``
``replay``, one for each stream        stream valid, registered index hit, ``reset``
``tracker``                            busy flop, candidate valid, fill capture valid,
                                       ``port_reset``
``reorder``                            row in use, candidate valid, ``reset``
``predecoder``                         busy flop set from ``fill_valid`` at the pin and from its
                                       own stages, ``reset``
``fill_capture``, eight gates          ``fill_valid`` at the pin, ``reset``
``record_release``                     busy flop (own stages or a row in use), ``port_reset``
``registers``                          busy flop (request or event), accepted request,
                                       ``port_reset``
``registers`` request fields           ``reg_req`` at the pin, ``reset``
=====================================  ============================================================

The tracker, release and register gates take ``port_reset`` (either reset stage) in place of
``reset``, because their flops include a port handshake (``prefetch_valid``, ``btb_valid`` and
``reg_ack``) that must be cleared in the second cycle of reset, while only the first reset stage
is set. A fill gives no warning, so the fill capture gates take ``fill_valid`` straight from
the pin with 610 ps of the period gone, which is why they are small gates at the leaves. The
predecoder's busy flop is set from the same pin, so its gate is open in fill cycle 1 when the
decode register loads. The miss capture and register field gates also take their pins directly,
but ``miss_valid`` and ``reg_req`` arrive 450 and 560 ps into the period, which leaves the time to
reach the root, so these two stand there with the other unit gates.

A gate that opens in a cycle in which nothing under it changes costs power and changes no port.
The reorder gate is an example. Its flops change only on an allocation, which needs a candidate,
or on a record write or head read, which need a row in use, so the block behaves the same at
every port if the candidate term is held high. The testbench checks the block at its ports and
never looks inside it, so no bench run can tell such an enable from the right one.

The rule for idle is therefore set on the enables themselves. The idle case of the power target
begins when the index clear after reset ends, with logging enabled and with ``miss_valid``,
``fill_valid`` and ``reg_req`` low, while the miss word, the fill tag and data and the register
request fields may change in every cycle. In that case the enable of every gate in the table
above must stay low. The four-state check (``make xcheck``) reads the enables inside the design through 300
such cycles.

Clock tree
~~~~~~~~~~

The tree is planned for a mean insertion delay, from the ``clk`` pin to the register clock pins
on extracted wires, of at most 340 ps at SS, 255 ps at TT and 210 ps at FF, with every port
register within 5% of the period (55.6 ps) of that mean. The pin is on the west edge and the root
at the registers' centre, about 75 um away, so a buffer beside the pin drives the wire to the
root. The unit gates stand beside the root and take their clock from a buffer of their own, fed
from the pin buffer, so that a unit gate sees its clock two buffers after the pin. The deepest
branches pass a unit gate and then one of the gates that synthesis adds for groups of registers
with a common enable, and these set the insertion delay. The fill capture gates hang from a
buffer of their own beside the root, apart from the ungated registers' branches. The ungated
registers, the fill capture gates and the SRAM branches are padded with delay buffers to meet
the mean, and every branch is centred on the mean within 10 ps at SS.

A shorter tree is worth having because every gate enable loses the time between the gate's own
clock and the registers' clock, and because 5% of on-chip variation acts on the whole unshared
part of the tree. ``make clock-insertion`` checks the mean at each corner against the figures
above.

The scan shift clock is 100 MHz on the same ``clk`` port. There is no other clock.


Reset
-----

``rst_n`` is synchronous and active low. It is registered twice at the west edge. The first
stage holds the port handshake flops (``miss_ready``, ``reg_ack``, ``prefetch_valid`` and
``btb_valid``) in reset, and the second stage resets the logic behind them. The handshake flops
stay in reset until the second stage releases the logic, so no port accepts a transfer in a
cycle in which the logic behind it is in reset.

After reset the index is cleared one row of each macro a cycle, which takes 256 cycles, and
``miss_ready`` stays low until the clear ends. The log contents are kept but the head returns to
0, so no stream can reach an entry written before reset. The tracker is empty after reset, and
any fill of a request made before it names a free entry and is dropped. The timing at each edge
and the L2's bound on late fills are given in interface.rst.

Only control flops (valids, pointers, counters and state) are reset. Wide data flops are not.


Scan
----

The block has full scan on eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), stitched by
placement after the floorplan. ASAP7 scan flops (``SDFH*``) have only an inverted output and no
asynchronous reset, so the chains invert and every reset is synchronous. Yosys maps flops to
``DFFHQx4``, which has no scan equivalent, so that cell is excluded from mapping and a project
script replaces the flops with scan flops after the floorplan. While ``scan_en`` is high every
SRAM enable is held low, so a shift writes no memory.


Power intent
------------

The block has one supply and one always-on domain. There is no power gating and no retention.
Idle power is reduced by clock gating alone, as described under `Clocking`_. No more than 32%
of the cells may be SLVT.


Reference model
---------------

``model/ipf_model.py`` states the rules of this document as executable code. It is the model
against which the testbench checks the prefetch requests, the records and their order, and the
counters. Run ``python3 model/ipf_model.py --selftest`` to run its hand-written cases, the
overlapping streams case among them. The predecoder vectors in ``tests/cases/`` are written by
``model/make_vectors.py`` from the same model.


Protocol model decisions
------------------------

The tracker and reorder protocol was model-checked in Murphi before its RTL was written. The
models, what they check, what they leave out and the full counterexample traces are in
`protocol_model.rst <protocol_model.rst>`_. The models pass with the rules below, and the first
three rules were found by the models, which fail without them:

#. The block issues no request until the L2 has returned every fill of a request made before
   reset, including one handed over in the first two cycles with ``rst_n`` low, while
   ``prefetch_valid`` is still high. Without this quiet time a late fill reaches a reused tag and
   the new request's record carries the old line's data. The index clear and the L2's bound of
   256 cycles in interface.rst provide it.
#. ``rob_room`` is registered from the row count after the allocation and release of its cycle.
   Taken from the count at the start of the cycle, the flag still shows room in the cycle after
   the last row is allocated, and one row too many is allocated.
#. The bypass into the head row register needs, besides the filled row being the head, that no
   read row waits at the macro output. Otherwise the bypass and the waiting row load the head
   row register in one cycle and a record is lost.
#. The reorder macro holds its read data between reads. The head row is read when the macro
   output is empty or moves into the head row register in the same cycle, so a read row can
   wait at the macro output while the head row register is full, and with ``btb_ready`` high one
   record still leaves a cycle.
#. An entry freed by a fill lookup can be allocated from the next cycle. In the lookup cycle it
   still matches, so a candidate for its line is dropped as a duplicate.
#. A record whose BTB handshake happens before ``btb_valid`` drops at reset is delivered. Every
   other record not yet handed over is lost, and the BTB never sees a record of a request made
   before the reset.


References
----------

* "UltraSPARC-II(TM): The Advancement of UltraComputing", section 3.0 "Data prefetch" (the
  64-byte block, and a prefetch that retires whether it hits or misses) and section 4.0
  "Multiple-outstanding read requests" (a fixed bound on outstanding block reads).
* "UltraSparc-3 Aims at MP Servers", section "Deep Fetch Pipeline Avoids Long Wires" (short
  partial tags that accept a false match).
