Late change as an ECO
=====================

The context filter goes into the signed-off database as a netlist change made by
``make late-eco``. Its logic is written once more as a small module,
``eco/context_filter.v``, whose ports are nets of the signed-off design: the QN pins of
the registers it reads, the two skid load enables, the D pins of the valid flags, the
register unit's active flag and ``reg_rdata[31:16]``, the reset and ``btb_ready`` trees
and the three clocks. Yosys maps it with the frozen design's cells and script
(``flow/ipf/late_delta.tcl``), and ``scripts/delta_cells.py`` lists its cells, naming each
of its 18 flops as the patched RTL's own synthesis names the register. The logic takes
no constant, so no tie cell is needed.

``flow/ipf/late_eco.tcl`` finds every attachment by query: registers by name, the skid
enables as the enables of the gates that clock ``btb_record`` and ``spare_q``, the
request as the enable of the gate that clocks ``reg_rdata``, and the clock of each new
flop as the leaf nearest it below its own unit's gate (the free clock for the drop
sample). It places the new cells at the middle of what they connect to, legalizes them
with every signed-off cell locked, splices the flops into the scan chains, and repairs
slew, setup and hold with every untouched net held. It then takes up every wire and
routes the design again in detail from its guides, which were kept for every untouched
net (trial 5 below shows why not only the changed nets). The final stage's script then
fills, writes the netlist, traces the chains and times the extracted database, as for
the frozen design.


Trials
------

The script was first run on the final database of the fifth whole run while the sixth
ran its flow, then on the sixth run's, which came out the same file (sha256
``2999362350122701``).

===========  ===============================================================================
Trial        Result
===========  ===============================================================================
1            stopped in hold repair (RSZ-3009): with every signed-off cell held, the repair
             could not buffer the new scan hop in front of a held flop. The cells are free
             since, and only the untouched nets are held.
2            188 cells and 16 hold buffers placed (largest move 4.5 um in legalization), all
             18 flops in chain 6; global routing took up the wires of the changed nets, and
             333 nets were left to route. Detailed routing was stopped in its first pass:
             it held 22 GB beside the sixth run's routing, with 3 GB of memory left.
3            the same script up to global routing, saved unrouted: signoff's ``equiv``,
             ``rtl``, ``gatesim``, ``structure`` and ``frozen`` (outline, pins, pin order,
             placement and clock tree, with the 18 flops as its only new sinks) pass on it
             with the patched RTL and bench
4            on the sixth run's database, with every net estimated from placement before
             the SPEF was read, so that repair would estimate the new nets too: stopped at
             repair with EST-0104 (inconsistent parasitics state). The estimate was taken
             out again.
5            as trial 2 on the sixth run's database, 204 cells placed and 336 nets to route:
             the detailed router stopped after 28 minutes, in its third pass, on a pin of
             an untouched net without an access point (DRT-1231,
             ``predecoder.target_low_q[207]$_DFF_P_/SI``), after 1,343 and 764 markers in
             its first two passes. The markers were not read. A likely cause is wires of
             other nets over the rows that the fill left to the new cells, which the router
             then tears up without the access points of their pins.
6            every wire taken up and the whole design routed again from its guides, as the
             frozen design's ECO stage does: 0 router markers in the seventh pass, 45 minutes
             and 25.6 GB for the whole ECO session on 12 threads. This is the ECO of record.
===========  ===============================================================================

From ``signoff run --only equiv,frozen,structure`` and ``--only gatesim,rtl`` on trial 3:

::

    PASS  structure    7 of 7 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  gatesim      24 of 24 items passed, 214 s
    PASS  rtl          6 of 6 items passed, 285 s
    PASS  frozen       6 of 6 items passed, 79 s
            note: clock_tree: frozen.except allows 18 changes


The ECO of record
-----------------

``make late-eco`` in the clean checkout of the sixth whole run, at commit ``07b9d8c``, on the
signed-off database (sha256 ``2999362350122701``). Later commits change none of its scripts
and only the document hunks of the patch. The seventh whole run (runs/signoff_whole.rst) built
it again from a clean checkout at commit ``3a3e271`` on a new machine, on the same database,
and repeated every step below and the same layout picture; its ECO session took 4,065 s and
24.9 GB beside a release run of the frozen design.

======================================  ===================================================
Step                                    Result
======================================  ===================================================
patched RTL synthesized                 35,875 cells by Yosys's count (36,002 for the frozen
                                        RTL), 7,357 flops, 18 more than the frozen netlist
change mapped                           188 cells, 18 of them flops, 21.97 um2, no constant
attached and placed                     188 cells and 188 nets; largest legalization move
                                        4.5 um, no signed-off cell moved
scan splice                             all 18 flops into chain 6 (917 to 935 flops), the
                                        drop pulse before ``record_release.spare_q[76]``,
                                        the 17 register flops among ``registers.count_q``
repair                                  no setup violation; 16 hold buffers on the new scan
                                        hops and enables; no signed-off cell resized
routing                                 44,538 wires taken up, 336 nets changed; markers
                                        13,539, 1,673, 960, 32, 6, 6, 0 over seven passes
final stage                             chains of 917, 917, 918, 917, 917, 918, 935 and 918
                                        flops traced; 204 cells more than the start
======================================  ===================================================

The flow's timing of the extracted database (final stage, SS and FF loaded):

=============================  =====================  =====================
Figure                         frozen design (run 6)  late change
=============================  =====================  =====================
setup at SS                    +24.5 ps               +7.4 ps
hold at SS                     +11.2 ps               +11.2 ps
hold at FF                     +4.6 ps                +4.1 ps
worst setup path               ``hit_pointer[0]`` to  ``btb_ready`` to the
                               ``_61754_/ENA``        output register's gate
                                                      enable ``_61751_/ENA``
=============================  =====================  =====================

The new worst path runs from ``btb_ready`` through the frozen enable logic and the ECO's AND
gate to the gate of the 256 ``btb_record`` flops. Five levels, +7.4 ps; the spare entry's gate
enable follows at +11.8 ps. The compare itself reads only flops and is ready early.


Sign-off of the ECO
-------------------

``signoff run signoff/ipf_eco.toml`` in the seventh whole run, on the ECO database of that
run: ``SIGNOFF PASS ipf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``. The release run on the same build is recorded in runs/signoff_whole.rst.

=====================================  ======================================================
Item                                   Sign-off's figure
=====================================  ======================================================
``frozen``                             outline, pins, pin order, placement and clock tree: 0
                                       changes each, with the 18 new flops as the clock tree's
                                       only allowed changes
cells added, removed, resized, moved   204, 0, 0, 0
``eco_changed_pct``                    0.47% of the 43,148 placed cells of the signed-off
                                       database (at most 2%)
nets whose wires changed               21,318, since every wire was taken up and routed again;
                                       336 nets changed their connections
setup at SS                            +3.7 ps, ``btb_ready`` to ``_61751_/ENA``
hold at FF                             +4.1 ps, ``miss_in.hold_q[38]`` to ``[37]/SI``, the
                                       frozen design's worst hop (+4.6 ps there)
equivalence with the patched RTL       PASS, resynthesized by the frozen synthesis script
bench, coverage, mutants               12 runs; 100% lines and branches; 100% of mutants,
                                       100% in control logic
=====================================  ======================================================

Sign-off times the new worst path 3.7 ps below the flow's final stage (+7.4 ps). The two
reports of the path (the final stage's ``setup_slow.txt`` and sign-off's ``setup.rpt`` of
func at SS) have the same cells and delays from ``btb_ready`` to ``_61751_/ENA`` (387.7 ps after
the input delay) and the same capture clock. They differ only in the register from which the
input delay counts: the final stage took ``predecoder.decode_offset_q[125]``, clocked at
346.6 ps, and sign-off ``tracker.entry_q[21][63]``, clocked at 350.3 ps. Why the two picks
differ on this database was not traced.
