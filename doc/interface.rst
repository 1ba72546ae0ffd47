Voltri-IPF interface
====================

Voltri-IPF takes the instruction-fetch and BTB misses of one core, sends prefetch requests for
the lines that followed the same miss in the past to the L2, and returns a BTB prefill record
for each prefetched line. All ports are synchronous to the rising edge of ``clk`` (900 MHz,
1.111 ns). The top module is ``ipf`` with one parameter, ``TRACKER_DEPTH`` (48).

A transfer on a valid/ready channel happens in every cycle in which valid and ready are both
high at the rising edge. Cycle numbers in this document count rising edges, and "cycle 0" is
the cycle of the event named.


Ports
-----

The budget is the external delay of the port. The block meets its timing with that much of the
cycle used outside.

=====================  ====  =====  =====  =======  ==============================================
Port                   Dir   Width  Edge   Budget   Meaning
=====================  ====  =====  =====  =======  ==============================================
``clk``                in    1      west   n/a      core clock, 900 MHz, 100 MHz in scan shift
``rst_n``              in    1      west   own      synchronous reset, active low
``scan_en``            in    1      west   own      scan shift enable
``scan_in``            in    8      west   own      scan chain inputs
``scan_out``           out   8      west   own      scan chain outputs
``miss_valid``         in    1      north  450 ps   a miss is offered
``miss_ready``         out   1      north  450 ps   the block can take a miss
``miss_kind``          in    2      north  450 ps   01 I-cache, 10 BTB, 11 both (00 is logged as is)
``miss_line``          in    42     north  450 ps   virtual address bits 47:6 of the missed line
``miss_slot``          in    4      north  450 ps   instruction slot of the miss in its line
``miss_context``       in    16     north  450 ps   context of the miss
``btb_valid``          out   1      north  450 ps   a record is offered
``btb_ready``          in    1      north  450 ps   the BTB takes the record
``btb_record``         out   256    north  450 ps   BTB prefill record
``fill_valid``         in    1      south  610 ps   a fill line is on the bus
``fill_tag``           in    6      south  610 ps   tag of the request being filled
``fill_data``          in    512    south  610 ps   the 64-byte line, instruction i at [32i+31:32i]
``prefetch_valid``     out   1      south  560 ps   a prefetch request is offered
``prefetch_ready``     in    1      south  560 ps   the L2 takes the request
``prefetch_line``      out   42     south  560 ps   virtual address bits 47:6 of the line
``prefetch_tag``       out   6      south  560 ps   tag that the fill must return
``reg_req``            in    1      west   560 ps   register request
``reg_write``          in    1      west   560 ps   1 write, 0 read
``reg_addr``           in    12     west   560 ps   byte address, bits 1:0 ignored
``reg_wdata``          in    32     west   560 ps   write data
``reg_ack``            out   1      west   560 ps   request done, one cycle
``reg_rdata``          out   32     west   560 ps   read data, valid with ``reg_ack``
=====================  ====  =====  =====  =======  ==============================================

Keep ``scan_en`` low in functional operation. ``scan_out`` is 0 in the RTL because the chains
are stitched after placement. The budgets marked "own" are set by the block and given in the
specification, as are all budgets in scan shift.


Formats
-------

Miss word and log entry
~~~~~~~~~~~~~~~~~~~~~~~

The miss word is 64 bits. It is logged unchanged, and the same 64 bits head every record.

=========  ==========  ========================================
Bits       Field       Source
=========  ==========  ========================================
[63:62]    kind        ``miss_kind``
[61:20]    line        ``miss_line``
[19:16]    slot        ``miss_slot``
[15:0]     context     ``miss_context``
=========  ==========  ========================================

A line is 64 bytes, the block size of "UltraSPARC-II(TM): The Advancement of UltraComputing",
section 3.0 "Data prefetch". The core runs RV64 without the C extension, so a line holds
sixteen 32-bit instructions and the slot numbers them 0 to 15.

Prefetch request and fill
~~~~~~~~~~~~~~~~~~~~~~~~~

A request is the line of a logged miss (``prefetch_line``) and a tag (``prefetch_tag``) that is
the number of a tracker entry, 0 to 47. The L2 must return exactly one
fill for every request it has taken, whether its own lookup hit or missed, as with the prefetch
that retires on hit or miss in the section cited above. The fill carries the request's tag.

BTB record
~~~~~~~~~~

==================  ===========================================
Bits                Field
==================  ===========================================
[63:0]              the log entry of the line
[64+48k+47:64+48k]  branch field k, k = 0 to 3
==================  ===========================================

A branch field is 48 bits:

=========  ======  ================================================
Bits       Field   Values
=========  ======  ================================================
[47:46]    type    0 none, 1 conditional, 2 jump, 3 call
[45:42]    slot    slot of the branch in the line
[41:0]     target  target address bits 43:2
=========  ======  ================================================

A field that holds no branch is all zero. Target bits 47:44 are always those of the line, and
target bits 1:0 are 0.

Predecode rules
~~~~~~~~~~~~~~~

Instruction i of the fill is ``fill_data[32i+31:32i]`` and its address is
``{line, i[3:0], 2'b00}`` (48 bits). Each instruction is classified by its opcode (bits 6:0):

* JAL (``1101111``) is a call if rd (bits 11:7) is 1 or 5, and a jump otherwise. Its offset is
  ``sext({inst[31], inst[19:12], inst[20], inst[30:21], 1'b0})``.
* BRANCH (``1100011``) with funct3 (bits 14:12) other than ``010`` and ``011`` is conditional.
  Its offset is ``sext({inst[31], inst[7], inst[30:25], inst[11:8], 1'b0})``. BRANCH with funct3
  ``010`` or ``011`` is not a branch.
* Every other instruction, JALR included, is not a branch.

The target is the instruction's address plus the offset, modulo 2^48. A branch is recorded only
if the target lies in the same 16 TiB region as the instruction (equal bits 47:44) and target
bit 1 is 0. The record holds the first four recorded branches whose slot is at or above the
logged slot, in ascending slot order. Branches before the logged slot are never recorded.

The vectors in ``tests/cases/predecode_vectors.hex`` give the expected branch fields for 64
lines, as described in the README beside them.


Handshakes
----------

Miss channel
~~~~~~~~~~~~

``miss_ready`` comes from a flop, and the block takes the miss word in every cycle with
``miss_valid`` and ``miss_ready`` high. The sender may change or drop ``miss_valid`` and the
miss word in any cycle, since the block only looks at cycles with both signals high. The block
can take one miss a cycle. Sequential lines are taken at one a cycle without a break. Misses to
random index sets are taken at about three in four cycles, because the index write-backs
sometimes fill their buffer, and ``miss_ready`` then drops for a cycle.

Prefetch and BTB channels
~~~~~~~~~~~~~~~~~~~~~~~~~

Once ``prefetch_valid`` (``btb_valid``) is high, the block holds it and the request (record)
unchanged until the transfer. The ready inputs may be driven freely, and each cycle with valid
and ready high transfers exactly one request (record). With ready held high, either channel can
transfer one a cycle. A low ready never loses a request or record. The block holds the request
and stops issuing new ones when its internal buffers are full.

Fill bus
~~~~~~~~

The fill bus has no back-pressure. The L2 may drive one fill a cycle, in any order, from the
cycle after the request's transfer onward. The block drops a fill, and counts it in
``DROPPED_FILLS``, when its tag is 48 to 63 or names a tracker entry that holds no outstanding
request. The L2 must not send a fill for a request that it has not yet taken. If it does, and
the request has been allocated, the fill is taken as that request's fill and the record carries
its data, while the request is still offered and transferred. This holds from the cycle before
the request is first offered, and also for a request waiting behind the one on the channel.

Register port
~~~~~~~~~~~~~

The request fields are captured in each cycle with ``reg_req`` high, and a request is taken in
every such cycle. The fields may change in any cycle with ``reg_req`` low. Requests may be sent in consecutive cycles. Each request is acknowledged exactly
two cycles after it is sampled, with ``reg_ack`` high for one cycle. A write takes effect at the
end of the cycle after the request, so the logic sees the new value two cycles after the
request. A read returns the value held in the cycle after the request. With the acknowledge of a
write, ``reg_rdata`` carries the value that the register held before the write, as a read of that
address would return. Requests sampled while the port is held in reset are ignored and get no
acknowledge (see `Reset`_).

Every counted event reaches the counters as a one-cycle pulse inside the block, and is added at
the end of the cycle after its pulse. A read therefore includes every pulse up to the cycle
before its request. A write to a counter clears it at the end of the cycle after the request and
wins over the pulse of the request cycle, which is lost. Every pulse from the cycle after the
request on is counted.


Registers
---------

Addresses are byte addresses. Bits 1:0 of ``reg_addr`` are ignored. Every request is
acknowledged, including those to unused addresses, which read 0 and ignore writes. Writes to
read-only registers are ignored.

=======  =================  ======  =======================================================
Address  Name               Access  Fields
=======  =================  ======  =======================================================
0x000    ``CONTROL``        rw      [0] log_enable (reset 1), [1] replay_enable (reset 1),
                                    [14:8] replay_length (reset 32), other bits read 0
0x004    ``CONTEXT``        rw      [15:0] current context (reset 0), other bits read 0
0x008    ``STATUS``         ro      [0] index clear in progress, [7:4] stream active,
                                    [13:8] tracker entries in use at the start of the
                                    request cycle, [31:16] spare (reads 0)
0x00C    ``DROPPED_FILLS``  rc      fills dropped for a free or out-of-range tag
0x010    ``MISSES``         rc      misses logged
0x014    ``HITS``           rc      index hits
0x018    ``STREAMS``        rc      replay streams started (merges not counted)
0x01C    ``PREFETCHES``     rc      prefetch requests allocated
0x020    ``DUPLICATES``     rc      candidates dropped because the line was outstanding
0x024    ``RECORDS``        rc      BTB records released
=======  =================  ======  =======================================================

The counters are 32 bits, reset to 0 and wrap. Writing any value to a counter clears it.
``CONTROL`` reads 0x0000_2003 after reset.

With ``log_enable`` at 0, misses are still taken at the port but are neither logged nor looked
up, and ``MISSES`` does not count them. With ``replay_enable`` at 0, index hits are counted but
start no stream. ``replay_length`` is the number of log entries a stream replays, and 0 starts
no stream. ``CONTEXT`` has no effect on the records.

``PREFETCHES`` counts a request when its tracker entry is allocated, with its pulse in the cycle
after the allocation. ``RECORDS`` counts a record at its BTB transfer, with its pulse in the cycle
after the transfer. A read sampled in cycle r therefore counts every record transferred up to
cycle r - 2, and every request allocated up to cycle r - 2. When ``prefetch_valid`` is low in
cycle r - 1, those are exactly the requests transferred up to cycle r - 2.


Ordering
--------

Records leave in issue order, which is the order in which replay read their log entries from the
log. Within one stream that is log order. Streams interleave in the order of their reads, and
the reads form a single sequence because the log is read once a cycle. A candidate dropped as a
duplicate is not requested and gets no record.

Every transferred request gets exactly one record, and the records leave in the order in which
their requests were transferred on the prefetch channel. The record's log entry is the one whose
line was requested, so you can check the record order against the request order without
knowing the read order. The request order itself follows from the misses, the index and the
stream rules in the specification, and the reference model (``model/ipf_model.py``) computes it
from a miss sequence and the order of the replay reads.

No line is requested a second time while an earlier request for it is outstanding. A request is
outstanding from the cycle its tracker entry is allocated until its fill has been taken.


Reset
-----

``rst_n`` is registered twice inside the block. Let ``rst_n`` be low in cycle 0 for the first
time and high in cycle N for the first time after that.

=====================  ==============================================  ===============================================
Port                   Falling edge (cycle 0)                          Rising edge (cycle N)
=====================  ==============================================  ===============================================
``miss_ready``         may be high in cycles 0 and 1, low from cycle   low until the index clear ends, first high in
                       2. A miss taken in cycle 0 or 1 is lost.        cycle N + 259
``prefetch_valid``     a request transferred in cycle 0 or 1 is a      low until cycle N + 3 at least, and no request
                       real request. Low from cycle 2.                 can be offered before the index has been
                                                                       cleared and a line has missed twice
``btb_valid``          a record transferred in cycle 0 or 1 is valid.  can first be high in cycle N + 3, in practice
                       Low from cycle 2. Records not yet released      only after new requests have been filled
                       are lost.
``fill_*``             a fill in cycle 0 is looked up. An entry it     fills from cycle 1 to N + 1 are ignored and not
                       names is freed and its record is lost, and a    counted. From cycle N + 2 a fill is looked up
                       dropped fill is not counted. Fills from cycle   and, its entry being free, dropped and counted
                       1 on are ignored.
``reg_ack``            a request sampled before cycle 0 is acked as    requests sampled up to cycle N + 1 are ignored.
                       normal. A request sampled in cycle 0 gets no    A request sampled in cycle N + 2 is acked in
                       acknowledge, and the reset undoes a write.      cycle N + 4
                       Requests from cycle 1 on are ignored.
=====================  ==============================================  ===============================================

Reset clears every register to its reset value, the counters, the index, the streams, the
tracker and the reorder buffer. It returns the log head to 0 but leaves the log contents in
place, and no stream can read them. The index is cleared in cycles N + 2 to N + 257, so
``STATUS[0]`` reads 1 for requests sampled up to cycle N + 256 and 0 from cycle N + 257.

The L2 must return the fill of every request made before reset within 256 cycles after
``rst_n`` rises, that is by cycle N + 255. The first new request can be offered no earlier than
cycle N + 267 (a miss in cycle N + 259 and its repeat in the next cycle), so a fill within the
bound can never carry the tag of a new request. A fill that arrives
later than the bound but before the tag is reused is dropped and counted.


Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as follows.

Same line from two streams
    The first read to reach the tracker is requested. The other is dropped as a duplicate and
    counted in ``DUPLICATES``, provided the first is still outstanding. If the first request's
    fill has already been taken, the line is requested again and gets its own record.

Candidate and fill on one line in one cycle
    The tracker entry being freed by the fill still matches, so the candidate is dropped as a
    duplicate and no second request is made.

Fill and allocation on one tag in one cycle
    The entry freed by a fill becomes free at the end of that cycle. An allocation in the same
    cycle takes the lowest entry that was free at its start, so the freed tag can be reused from
    the next cycle on.

Log write and replay read on one bank
    The read is made and the write waits in the log's write buffer, as given under Replay
    streams in the specification. A read of the entry that the write overwrites returns the
    entry as it was before the write, and a later read returns the new entry.

Index lookup and pending write-back on one set
    The lookup sees every earlier miss's update of the set, including write-backs still in the
    buffer. The result is the same as if each miss updated the index before the next one looked
    it up, whatever the spacing of the misses.

Register write while traffic runs
    A write takes effect two cycles after its request. Misses taken from cycle r - 3 to cycle r,
    where r is the request cycle, may obey either value, field by field. Earlier misses obey the
    old value and later ones the new value.
    Streams that have already started keep their count when ``replay_enable`` or
    ``replay_length`` changes. The order of a register write and traffic is otherwise free.

Counter write in the cycle of an event
    The write wins over the event pulse of its request cycle, as given under `Register port`_.

Transfers around both reset edges
    See the reset table above.

Hit whose history overlaps an active stream
    If the hit's start entry lies between an active stream's base and its end, no new stream
    starts. The lowest such stream moves its read pointer forward to the start entry (if that is
    ahead) and extends its end to cover the new hit's count. Every entry is then read once, and
    ``STREAMS`` is not counted. A start entry behind the stream's base starts a new stream.

Hit with all four streams busy
    The hit is counted in ``HITS`` and updates the index, but starts nothing.

Log head passing a stream
    A stream's length is clamped at start to the entries already logged, so a stream never
    reads at or past the head. If the head laps a stalled stream, the log write that lands on its
    read pointer ends the stream.

Back-pressure on both outputs
    Requests and records wait in their channels. When the reorder buffer holds 64 rows or the
    tracker is full, replay stops reading, and it resumes when a row or an entry frees. Nothing
    is lost. With ``btb_ready`` low, issue stops once 68 requests wait for their records.


Performance
-----------

======================================  =============================================  ===========
Figure                                  Conditions                                     Target
======================================  =============================================  ===========
lines a cycle on the prefetch channel   sustained replay, fill latency 28 cycles,      at least
                                        both ready inputs high                         0.9
fill to record                          cycles from ``fill_valid`` to ``btb_valid``,   at most 8
                                        nothing earlier outstanding
miss to first prefetch                  cycles from the miss handshake to              at most 9
                                        ``prefetch_valid`` on an index hit, with
                                        three other streams replaying
======================================  =============================================  ===========

The fill latency is counted from the cycle of the prefetch transfer to the cycle of
``fill_valid``. The design gives 6 cycles from fill to record when the filled row is the
oldest and the output is free, 8 otherwise. From miss to prefetch it gives 7 cycles, and 9 for
a miss that waits two cycles in ``miss_in`` while the index write-back buffer is full. More is
possible only after at least 15 reads of one log bank in consecutive cycles, as given under
Pipeline in the specification.
