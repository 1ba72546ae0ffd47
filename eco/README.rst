Late change: context filter
===========================

A BTB record whose context no longer matches the ``CONTEXT`` register is dropped at release and
counted in ``STATUS[31:16]``. The change sits in the release logic beside the reorder buffer
macros and in the status read. The frozen files stay as they are, and the change is kept as one
patch against them, ``late_change.patch``. It touches ``rtl/``, ``tb/``, ``model/``, the
specification, the interface document, the protocol model document, the design review and the
bench of the four-state check.

The rules are in the patched interface document, section "Context filter", and the way the
block applies them in the patched specification, section "Context filter" under "Normal
operation". In short, for a ``CONTEXT`` write sampled in cycle r and acknowledged in cycle
r + 2:

* A record first offered in cycle t carries the value of the last write acknowledged in cycle
  t - 1 or earlier.
* With no further write, a record filled in cycle r - 3 or later is offered only if it carries
  the new value. An earlier record of the old value is first offered by cycle r + 2 or dropped.
* Every compare uses the value of its own cycle, and the block makes at most one compare a
  cycle, so writes in consecutive cycles let at most one record of the middle value through.
* Every request since the last reset ends in one record or one drop, in request order. The drop
  count is 16 bits, holds at 65,535, is cleared by a write to ``STATUS`` (which loses the drop of
  the cycle before, as any counter write does) and is never cleared by a read.
* ``CONTEXT`` is 0 after reset, so software must write it before it wants records.
* A dropped record never appears on ``btb_record``, not even with ``btb_valid`` low.

The design at RTL freeze has no filter: there ``CONTEXT`` selects nothing, ``STATUS[31:16]``
reads 0 and a write to ``STATUS`` is ignored.


Building the patched source
---------------------------

Run ``make eco-source``. It copies ``rtl/``, ``tb/``, ``model/``, ``doc/`` and ``tests/`` to
``build/late/src/`` and applies the patch with ``patch -p1``. The target fails if any hunk
needs an offset or fuzz, so a patch that has drifted from the frozen files is never applied
by guesswork. ``make test-eco-source`` shows that a copy with one changed frozen line is
refused.

To change the patch, edit a patched copy and write the patch again with ``git diff`` against
the frozen files.


Checking it
-----------

``signoff/ipf_eco.toml`` includes the locked limits of the frozen design and reads the design
from ``eco/design.json``, which names the patched copy. Its function checks run alone with:

===========================  =============================================================
Command                      What it does
===========================  =============================================================
``make eco-function``        ``signoff run signoff/ipf_eco.toml --only lock,design,bench,``
                             ``coverage,mutants``, reports in ``build/late/signoff/``
``make eco-xcheck``          the four-state reset and idle check on the patched RTL and bench
``make eco-xcheck-fault``    the same check on a copy whose drop pulse is held once set
                             (``xcheck_drop_pulse_held.patch``), which must fail
``make eco-model``           both Murphi models of the patched copy and every rejected rule,
                             the two of the context filter included, in ``build/late/model/``
===========================  =============================================================

The reference model's self-test, with its context cases, is
``python3 build/late/src/model/ipf_model.py --selftest``.

The bench keeps its eleven runs and gains ``+test=context``, its twelfth and last. Every run
checks each record in the first cycle it is offered against ``CONTEXT`` of the cycle before,
takes a request without a record as a drop only if it met another ``CONTEXT`` after its fill,
and compares the drop count with its own at every counter check. The bench writes ``CONTEXT``
after every reset. The context run holds these directed cases:

==============================  ===============================================================
Case                            Check
==============================  ===============================================================
drop through the bypass         a lone record dropped in fill cycle 5, counted by a read sampled
                                in fill cycle 7 and not by one in cycle 6
drop at the head                the head row, read from the macro with fills in reverse order,
                                dropped between two offered rows
drop while btb_ready is low     a record dropped at the skid behind an offered one, and counted
                                before ``btb_ready`` rises
back-to-back drops              eight drops, one a cycle, between offered records
CONTEXT write at a release      records leave one a cycle, the last old one is offered in cycle
                                r + 2 and none after
full output skid                ``btb_ready`` low 20 cycles across the write: the offered record
                                leaves, the spare entry is dropped at that transfer and the head
                                row a cycle later, read in cycles h + 2 and h + 3
write swept across one record   a write from A to B sampled in each of nine cycles against one
                                record of A and one of B, through the bypass, through a macro
                                read and behind a full skid (54 cases), each record checked
                                against the port rules
writes in consecutive cycles    40 records one a cycle: A to B to A offers one record, in cycle
                                r + 3, and A to B to C offers that one and then only records of C
quiet after a drop              one drop, then ``STATUS`` reads a count of 1 at drop + 10 and at
                                drop + 300
drop beside a bypass            the head row dropped in the cycle in which the next row is
                                bypassed (offered 6 cycles after its fill), and again with a read
                                row waiting at the macro and the last row written behind it
STATUS access                   the count read twice as 3, a write acknowledged with 3, then 0
same line from two contexts     one request, ``DUPLICATES`` 1, one drop and no record
clear in traffic                a clear sampled in cycle q keeps the drops from q on, loses
                                q - 1, and no other write clears the count
reset in mid-traffic            drops before the reset, requests in cycles N and N + 1 ignored,
                                ``STATUS`` reads 0x0000_0001 in the first acknowledged cycle
CONTEXT 0 after reset           every record dropped until ``CONTEXT`` is written
count at its top                a long run of about 90,000 cycles: an exact count at 64,000 or
                                more, 65,535 after more than 66,000 drops, then a clear and a
                                count from 0
==============================  ===============================================================

The top of the count is reached by a long run, not by a preload, because the design has no way
to load the count and the run takes under a second.

The four-state check reads ``STATUS`` around the end of reset, checks that the drop pulse is
known from cycle 3 and the count is 0 after the index clear, and after its traffic replays one
history under another ``CONTEXT``. Every record of that replay is dropped, and the check then
watches every gate enable through a second idle period of 300 cycles, with the count read
before and after it.


Results
-------

From ``make eco-function`` on commit ``dbc5d5f``:

==========  ==========================================================================
Check       Result
==========  ==========================================================================
lock        PASS
design      PASS
bench       PASS, 12 runs, 0.999 lines a cycle, 6 cycles fill to record, 7 cycles miss
            to prefetch
coverage    PASS, 639 of 639 lines and 265 of 265 branches
mutants     PASS, 30 of 30 caught over all modules, 20 of 20 in control logic
==========  ==========================================================================

``make eco-xcheck`` passes on the same commit: 12 records, 22 of 22 unit gates shut through
300 idle cycles after reset, then 5 drops and 22 of 22 shut through 300 idle cycles after them,
with a count of 5 before and after. ``make eco-xcheck-fault`` fails the check as it must: with
the pulse held, the register gate stays open through all 300 cycles and the count runs from 169
to 475. ``make test-eco-source`` refuses the changed copy.

``make eco-model`` on the same commit: the message model passes (541,376 states), the pipeline
model with both context compares passes (718,500 states, 190 s of the 300 s limit), and all six
rejected rules give counterexamples, among them two drops in one cycle when the head row
register may move into a spare entry that empties in the same cycle, and an offer after a drop
when a failed record stays in the head row register.

Each new check of the bench was seen to fail on a changed copy of the patched RTL, run by hand
with ``signoff run --only bench`` and, for the last two, with the bench's error limit raised so
that every case runs:

=========================================  ====================================================
Change to the copy                         Checks that fail
=========================================  ====================================================
no second compare at the spare entry       the offer check in ``+test=context`` and both random
                                           runs, the full skid case and the sweep
``STATUS`` read clears the count           the count checks in three runs and the access case
drop pulse held once set                   the count checks in four runs and both reads of the
                                           quiet case
compare against ``CONTEXT`` a cycle late   the offer check, the drop check, the write at a
                                           release, the sweep on all three paths and both
                                           cases of writes in consecutive cycles
=========================================  ====================================================

The RTL did not change for the review of the late change's rules. Both faults that it named (a
drop pulse left set under a shut gate, and a compare on unreset record flops) were absent, as
the design review records.

The RTL's own function checks above were run before the ECO existed. Its physical checks are in
the next section.


The ECO on the signed-off database
----------------------------------

The frozen RTL, flow and database stay as they are, and ``make late-eco`` builds the change on
top of the final database of the frozen design (``build/ipf/final/``) into ``build/late/ipf/``:

================================  =================================================================
Step                              What it does
================================  =================================================================
``build/late/ipf/synth/``         the patched RTL synthesized by the frozen synthesis script, the
                                  reference for equivalence (``files.synth`` of the ECO)
``build/late/ipf/delta/``         ``context_filter.v`` mapped with the same cells and script
                                  settings, and its cell list with each flop named as the
                                  patched netlist names its register
``build/late/ipf/eco/``           ``flow/ipf/late_eco.tcl``: the change inserted, placed, spliced
                                  into the scan chains and repaired; ``scripts/eco_route.py``
                                  then routes the nets whose pins changed or moved
``build/late/ipf/final/``         the frozen design's final script: fill, netlist, chains,
                                  extraction and timing, then the GDS
================================  =================================================================

``context_filter.v`` is the change in gates: the two context compares, the gating of the two
skid enables and of the two valid flags, the drop pulse, its sample, the register unit's active
flag and the 16-bit count with its read path into ``reg_rdata[31:16]``. Its ports are nets of the
signed-off database. Registers are read from their ``QN`` pins, and each new output takes over
one pin of a signed-off cell, whose old net then feeds the matching input. ``late_eco.tcl`` finds
every net by query and stops if any is missing or ambiguous. The 18 flops become ``SDFH`` scan
flops and are spliced into the chain that passes nearest to their unit, each before that chain's
flop nearest to it. Repair may change only the nets that the change adds or touches. Every
signed-off cell stays locked while the new cells are legalized. Only the nets whose pins changed
or moved lose their wires, and the detailed router routes them from new global routes while every
other wire stays. Each attempt runs in a session of its own from the saved database, because the
router can stop on a pin of an untouched net that it gives no access point (DRT-1231, trial 5 in
runs/late_eco.rst). The net on each such pin then loses its wires too, and the route starts
again, four attempts at most. runs/eco_incremental.rst has the runs.

``signoff/ipf_eco.toml`` includes the same locked limits and shared settings as
``signoff/ipf.toml``, reads the patched RTL and bench through ``eco/design.json``, and has a
``[frozen]`` table against the signed-off final database. It keeps the outline, the pins, the pin
order, the placement of every signed-off cell (macros included) and the clock tree. Its only
exceptions are the 18 new flops (``event_context_drop*`` and ``registers.drop_*``), which are new
sinks of the tree's leaf nets, and the table says so as its reason. Its goal ``eco_changed_pct``
bounds the cells added, removed, resized and moved at 2% of the placed cells of the signed-off
database. ``make signoff`` runs it after the frozen design's sign-off, with the own checks of both
designs (``make eco-own-checks`` for this one) and both sets of hand-off views beside the two runs.


Results of the ECO
------------------

From the seventh whole run (runs/signoff_whole.rst), a ``make signoff`` from a clean checkout at
commit ``3a3e271``; the steps and trials are in runs/late_eco.rst.

===========================  ====================================================================
Item                         Result
===========================  ====================================================================
sign-off                     ``SIGNOFF PASS ipf_eco: 29 passed``; the release run on the same
                             build ``SIGNOFF PASS ipf_eco: 31 passed``, each of its three faults
                             caught (the four-state check with an open gate, the scan check with
                             crossed and cut chains and with a plain flip-flop)
change                       204 cells added (188 of the change, 18 of them scan flops, and 16
                             hold buffers), none removed, resized or moved: 0.47% of the
                             signed-off database's 43,148 placed cells
frozen                       outline, pins, pin order, placement and clock tree unchanged, the
                             18 flops being the tree's only new sinks
timing                       setup +3.7 ps at SS (``btb_ready`` to the output register's gate),
                             hold +4.1 ps at FF, both modes
scan                         0 shift errors over eight chains; chain 6 has 935 flops
own checks                   XCHECK PASS in 1,274 cycles with 22 of 22 gates shut after five
                             drops, idle power 6.81%, SLVT 7.74%, utilization 54.64%, port
                             register skew 37.4 ps, insertion 321.8, 239.4 and 194.2 ps
hand-off views               every view written into ``build/handoff/ipf_eco/``
                             (doc/integration.rst, section "Late change")
===========================  ====================================================================

Release 1.2 applies the same change to the frozen design of the repaired RTL, with the patch carried onto the
repaired files (runs/release12_signoff.rst): 198 cells added (188 of the change, 18 of them scan flops, and 10
hold cells), none removed, resized or moved, 0.51% of the signed-off database's 38,690 placed cells, 359 nets
routed again, setup +26.4 ps at SS and hold +8.1 ps at FF, and ``SIGNOFF PASS ipf_eco: 29 passed``.

Release 1.3 applies it to the frozen design of the new replay read order, with the patch carried onto the new
files (runs/release13_signoff.rst): 195 cells added (188 of the change, 18 of them scan flops, and 7 hold cells),
none removed, resized or moved, 0.51% of the signed-off database's 38,279 placed cells, 355 nets routed again,
setup +8.0 ps at SS and hold +8.0 ps at FF, and ``SIGNOFF PASS ipf_eco: 29 passed``.
