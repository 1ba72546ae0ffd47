Release 1.4: the log write buffer and its development build
===========================================================

Release 1.4 adds a one-entry write buffer to the miss log, so that a log write never keeps a
replay read out of its bank, and builds the frozen design again from synthesis. This record
covers the cases that showed the fault, the search of the buffer, and the two development builds
of the new RTL. The release run is in runs/release14_signoff.rst. Timing, power and areas rest on
the abstract SRAM models and are estimates.

The fault
---------

In release 1.3 no read was loaded into the bank of the next cycle's log write. Two kinds of input
still took more than 9 cycles from miss to first prefetch. A hit that waits in ``miss_in`` while
the index write-back buffer is full enters pipeline cycle 1 two cycles late, and a log write in
its first entry's bank then adds a tenth cycle. One-entry streams (``replay_length`` 1) started in
consecutive cycles free their streams two cycles after each first read, so starts kept coming
while earlier first reads waited for banks that log writes took. The testbench's new cases in
``+test=latency`` read, from miss to first prefetch:

===================================================  ==========================  ==============
case                                                 release 1.3 (``f98e51f``)   release 1.4
===================================================  ==========================  ==============
five one-entry streams, two first entries in a bank  9, 7, 9, 9, 10              all 7
seven one-entry streams                              9, 7, 9, 9, 9, 11, 9        all 7
eight one-entry streams, three in one bank           9, 7, 9, 9, 9, 12, 9, 9     all 7
sixteen one-entry streams in consecutive cycles      worst 12                    all 7
hit held in ``miss_in``, alone                       10                          9
held hit with three streams replaying                7, 7, 7, 10                 7, 7, 7, 9
held hit after two starts on log-write banks         8, 9, 10                    7, 8, 9
seven random bursts of 8 to 12 one-entry hits        worst 10                    all 7
===================================================  ==========================  ==============

No order of reads alone can mend the second kind, because a single-port bank that a log write
takes is lost to the read in that cycle.

The write buffer
----------------

A log write that meets the read in its bank now waits in a one-entry buffer in ``miss_log`` and is
made in the next cycle whose read lies elsewhere, with the new write parked behind it when both
are due. A read of the buffered entry is served from the buffer. The read order is then waiting
first reads, a new stream, and the round robin, and a new stream reads in the cycle after its
start. A read is held back only from the bank of a buffered write that the next log write
reaches, which needs 15 log writes behind it with its bank read in every cycle. ``make
first-reads`` searches the buffer over every pattern of log writes and read banks::

  first reads: 5694 states, 80 holding transitions
  first reads: a read is held back only after at least 15 log writes behind the buffered one
  first reads: two held-back cycles are at least 16 cycles apart
  FIRST READS PASS

Without the hold the search fails, as it must::

  first reads: the buffered write and the new one meet the same read (578 states)
  FIRST READS FAIL

Development builds
------------------

The first version (commit ``81fb981``) chose the write bus between the buffer and the new write
from a compare of the read's bank in the same cycle. Global route read -7.1 ps at SS after repair,
on the log write data::

  Startpoint: miss_log.park_pointer_q[0]$_DFF_P_
  Endpoint: miss_log.banks[15].bank.ram
       116  109.5  121.2   84.4  823.1 v place4809/Y (BUFx10_ASAP7_75t_L)
                             1297.7   data arrival time
                               -7.1   slack (VIOLATED)

The log banks are clocked about 215 ps ahead of the logic, so the write data has little time
after its flops. Commit ``639d7be`` decides the drain a cycle ahead, from the read that replay
loads, and registers it, so the data select comes from a flop. Its global route read -12.6 ps
after repair, now on the tracker match into the replay queue (``candidate_entry[22]`` to
``replay.queue_q[0][127]``, 22 levels), a path the RTL change does not touch. Detailed routing
left no violation, and the ECO stage's extracted repair read +22.0 ps.

==========================  =============  =============  ===============  ==============
stage                       setup at SS    hold at FF     cells            overflow, DRC
==========================  =============  =============  ===============  ==============
global route, ``81fb981``   -7.1 ps        +2.1 ps        45,505           0, not run
global route, ``639d7be``   -12.6 ps       +1.5 ps        45,252           0, not run
final, ``639d7be``          +21.8 ps       +7.6 ps        see the record   0, 0
==========================  =============  =============  ===============  ==============

The run of runs/release14_signoff.rst continued from this build's final database, since the
flow inputs of commit ``639d7be`` and of the release commit are the same.
