Design review
=============

The plan was reviewed against the requirements before design work began. Every finding below
was shown with a failing case, and the specification now carries its fix. The last finding came
from working the overlapping-streams case through the replay rules.

Every bench run named below exists, and ``signoff run signoff/ipf.toml --only design,bench``
passes all eleven. The workload run measures 1.0 lines a cycle at a fill latency of 28 cycles,
and the latency run 6 cycles from fill to record and at most 9 cycles from miss to prefetch. Only
finding 10 is still open, because the clock tree does not yet take the log bank clocks early
enough.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With ``prefetch_ready`` registered and held high, the request register sees the handshake
       a cycle late and offers line A with tag 3 twice. Holding valid back instead halves both
       output channels.
     - high
     - Both ready inputs drive only the load enables of a two-entry output skid whose first entry
       is the output register.
     - ``+test=workload``, ``+test=random +seed=N``
   * - 2
     - After reset, misses L, M, L start a stream at entry 1 that reads on into unwritten
       entries. In steady state a stream replays entries a lap old after newer ones.
     - high
     - The stream count is clamped to the distance to the head, and a log write on the read
       pointer ends the stream. Miss-log order across streams is defined in interface.rst.
     - ``+test=reset``, ``+test=lap``
   * - 3
     - Sequential lines all land in one index macro, so intake falls to one miss in two cycles.
       Two misses to one set in consecutive cycles lose the first update.
     - high
     - Set bit 0 selects the macro, write-backs wait in a two-row buffer that drains into the
       idle macro, and every lookup is compared against pending write-backs.
     - ``+test=workload``, ``+test=review``
   * - 4
     - A unit whose clock gate is shut through reset keeps its tracker entries valid, and their
       lines are filtered for ever. Enable flops stay unknown from power-on.
     - high
     - The registered reset is ORed into every clock gate enable.
     - ``+test=reset``, and ``make xcheck``, a four-state Icarus run from power-on, which found
       faults in the register and release gates and led to their fix
   * - 5
     - After a reset, tag 5 goes to line B and the late fill of line A arrives with tag 5, so B's
       record carries A's branches and B is requested again. A tag at or above the depth indexes
       past the tracker.
     - high
     - Fills with a free or out-of-range tag are dropped and counted. The block issues nothing
       for a quiet time after reset, and the L2 must return earlier fills within 256 cycles.
     - ``+test=reset``, ``+test=review``
   * - 6
     - Three streams replay and the round robin has just passed the fourth when a hit starts
       it, so the first prefetch comes in cycle 10, or 11 with a bank conflict.
     - medium
     - A new stream's first read goes ahead of the round robin, and a log write that meets a
       read waits in a one-entry write buffer, so each stream reads first in the cycle after its
       start (7 cycles from miss to prefetch, 9 after two cycles in ``miss_in``). A read is held
       back only after 15 reads of one log bank in consecutive cycles.
     - ``+test=latency`` (four starts in consecutive cycles, first reads that meet log writes
       of every second cycle, two first reads in the bank of one write, a write that meets three
       waiting first reads, random bursts, one-entry streams started in runs of five to sixteen
       and in random bursts, hits held in ``miss_in``), ``make first-reads``,
       ``make bench-depth28`` (0.9 lines a cycle at ``TRACKER_DEPTH`` 28)
   * - 7
     - The record leaves in cycle 8 with no room for any extra stage.
     - medium
     - When the filled row is the head and the release path is empty, the head row register
       loads from the branch selection register (6 cycles).
     - ``+test=latency``
   * - 8
     - With one reset flop, ``miss_ready`` is still high in the cycle after ``rst_n`` falls, so
       a miss is taken and lost. ``reg_ack`` and the end of reset behave the same way.
     - medium
     - The reset is registered twice, and port handshake flops are held in reset from the first
       stage until the second releases the logic behind them.
     - ``+test=reset``, ``+test=registers``
   * - 9
     - Reaching 50,000 cells from a 40,000 to 45,000 estimate takes the tracker to 48 entries,
       about 4,300 cells and 1,100 scan flops a copy, while 32 entries already cover the round
       trip. Scan, the clock tree and buffers add about 10,000 cells on top.
     - medium
     - The depth is set from the first synthesis count, and each entry beyond 32 is stated with
       the round-trip cycle it buys and its area. The core area includes scan, tree and buffers.
     - runs/synth_count.rst (280 cells an entry, depth 48)
   * - 10
     - About 1,800 SRAM inputs see 44 ps of clock-to-output against 50 ps of hold plus
       uncertainty, so balanced clocks need thousands of hold buffers.
     - medium
     - The SRAM clock pins are taken about 60 ps early and their driving flops are placed beside
       the macros.
     - runs/cts.rst and runs/cts_third.rst: still open. The first tree took the log bank clocks
       only 12 to 36 ps early at SS and about on time at FF, and 5,119 hold buffers went in. The
       second tree, aimed at FF, took the index and reorder clocks 52 to 55 ps before their
       drivers at FF and the log bank clocks 16 to 37 ps, with 2,843 hold cells after the tree.
       The third tree is 54 ps shorter at SS, and the log banks' branch, which takes about
       117 ps at FF from its feed on the west edge, did not get shorter with it: the index and
       reorder clocks lead by 47 to 55 ps, the log bank clocks by 15 ps to -6 ps. Its best
       figure is that of the second tree. Hold cells: 2,593 after the tree and 2,874 after
       global route in the fourth and fifth whole runs, 3,828 and 4,463 after their ECO stages
   * - 11
     - The log holds A to G from entry 100, and the core misses A, B, C and D in consecutive
       cycles, each an index hit. Four streams start at entries 101 to 104 and only a quarter of
       the reads find a new line, a quarter of the required rate.
     - high
     - A start that falls inside an active stream is merged into it, moving its pointer forward
       and extending its end, so every read is a new line.
     - ``+test=overlap``, reference model self-test

The predecoder rules are covered by ``+test=vectors`` and the idle-power activity by
``+test=idle``. Neither answers a finding, so they have no row.


Release 1.1: clock and hold recovery
------------------------------------

Release 1.1 builds the frozen RTL again with a new clock tree, scan chains ordered on that tree,
and an ECO stage that routes only what it changes. Its plan was reviewed once more against the
requirements, the plan and release 1.0's run records. Each finding below was shown with a
failing case, and the flow now carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 16
     - At FF the log banks' branch reaches its copy of the log gate 110 ps after 189 um of wire
       from the west edge, and the SRAM pins at 227 ps against drivers at 221 to 242 ps. A head
       buffer for each bank column removes at most the 42 ps of the head net, and a shorter
       register tree moves the drivers earlier still.
     - high
     - The log banks take a feed of their own from a buffer beside the clock pin, with a
       repeater every 100 um, a copy of the log gate, a head buffer for each bank column and a
       leaf for each pair of banks. Where that lead is still short, the bank driver registers
       that are not port registers take a copy of their leaf behind delay buffers.
     - runs/cts_fourth.rst, with the clock lead of all 22 SRAMs at FF and the hold cells of the
       tree stage
   * - 17
     - Nearly every register passes one or two gates and the tracker's a further fan-out level,
       so the ungated port registers would sit about 70 ps early against the 55.6 ps limit.
     - high
     - Early branches, the ungated port registers among them, are padded with delay buffers
       toward the register arrivals, and the delay buffers count within the 600.
     - the tree stage's port register skew (runs/cts_fourth.rst) and ``make port-skew`` in the
       whole run
   * - 18
     - With the old wires kept, the detailed router stopped on a pin without an access point
       (DRT-1231) on a net that the ECO had not touched, so no final database was written.
       Taking up every wire instead rerouted 48% of the nets.
     - high
     - Each routing attempt of the ECO runs in a session of its own. After a stop on DRT-1231
       the nets of the pins it names are taken up too and routed again, and counted. Hold is
       then repaired once more on the new wires, and that change is routed the same way. The
       late change uses the same routing and the same second hold repair.
     - runs/eco_incremental.rst, with the nets routed again, the router's passes and markers
   * - 19
     - Against release 1.0's database, release 1.1 adds and removes thousands of clock, dummy and
       hold cells and rewires every scan link, far beyond 2% of instances.
     - medium
     - Release 1.1 is a new implementation of the frozen RTL, whose views replace 1.0's, with
       outline, pins, pin order and macro placement unchanged. The late change is applied
       again as an ECO on 1.1's database. Release 1.0 stays buildable from its commit.
     - README, the regenerated pin and strap tables, and ``signoff run
       signoff/ipf_eco.toml`` on release 1.1
   * - 20
     - Ordering the chains by clock arrival alone makes hops of about 77 um, 49,000 um in all,
       each loading a functional QN net with about 13 fF.
     - medium
     - Chains are ordered by placement, with the hold skew of a hop between two leaves costed
       against its length, a hop over 20 um counted ten times, and a hop from a flop with
       little setup slack costed by its length alone.
     - runs/scan_order.rst, with the hop length before and after, setup at SS and the scan shift
       check
