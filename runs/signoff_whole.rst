Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of the project,
with an empty build folder, from synthesis to GDS and then through the whole
``signoff run signoff/ipf.toml`` in both modes (func, shift) at SS, TT and FF,
and the project's own checks. The clones of the first three runs lay outside
the workspace that holds the locked limits, so ``lock`` read N/A there. The
fourth run's clone lies beside them, and ``lock`` passes.

First whole run (commit 146236b)
--------------------------------

The first attempt, at commit 02f9888, went through synthesis, floorplan,
placement, the tree, global and detailed route and the ECO stage, and
stopped in the final stage: the scan chain tracer followed only BUF and INV
cells, and hold repair had put HB delay cells on the links. With that fixed
(146236b) the same checkout went on from the saved ECO database.

Verdict: ``SIGNOFF FAIL``, only because the pending list still carried the
rows of the first routed database:

================  =======  ===============================================
check             result   figure or first failing item
================  =======  ===============================================
slack             FAIL     every item passes: setup +21.5 ps at SS (a clock
                           gate enable, ``hit_pointer[0]`` to ``_61754_/ENA``),
                           hold +6.2 ps at FF, +14.2 ps at TT, +20.6 ps at
                           SS, in both modes; the five pending rows of the
                           first database matched nothing
routing           FAIL     0 router markers, no open or short; the pending
                           row for the 12 M4 markers matched nothing
clocks            OPEN     clock pin slew 61.6 ps at TT against 60 on 2 of
                           7,339 pins (``miss_in.hold_q[43]``, ``[50]``, 40 um
                           across a log bank from their leaf buffer); port
                           registers within 53.9 ps of the mean at SS
                           (limit 55.6), 43.4 at TT, 37.9 at FF
drc, lvs, ir      PASS     0 DRC markers beyond the 15 stock-block classes;
                           IR drop 2.52% (limit 3%)
power             PASS     130.4 mW on the workload window, 114.2 mW of it
                           the SRAMs' assumed power (estimate)
every other       PASS     design, bench, coverage (100% lines and branches),
                           mutants (96.7%, 95.0% control), gatesim, size,
                           equiv, rtl, structure, crossings, placement,
                           macros, grid, corners, parasitics, electrical,
                           sdc, constrained, exceptions, goals
N/A               n/a      lock (see above), frozen, antenna, rebuilt,
                           levels, faults, record (first figures written)
================  =======  ===============================================

Main figures: setup slack +21.45 ps, hold slack +6.18 ps, 35,980 synthesised
cells (33,189 logic cells, 7,339 registers), 43,371 placed cells (signoff's count),
cell area 6,397 um2, utilization 54.6%, 382,465 um of signal wire and
447,485 vias, clock latency 367.0 ps at SS, clock skew 98.2 ps.

Second whole run (commit 9cea8a0)
---------------------------------

The pending list was emptied, and the ECO stage was rerun on the same
routed database with two changes: late port registers got twin leaf buffers
from 35 ps after the mean (45 before), and every register more than 30 um
from its leaf buffer got one too (28 twins for 89 registers). Only the ECO
stage and those after it ran again.

Verdict: ``SIGNOFF FAIL`` on two checks, both caused by the twins:

================  =======  ===============================================
check             result   figure or first failing item
================  =======  ===============================================
clocks            FAIL     port registers up to 67.8 ps after the mean at
                           SS (``entry_valid``), 31 of 967 over 55.6; the
                           clock slew fell to 36.4 ps at TT
slack             FAIL     hold -13.7 ps at FF on 6 endpoints in both modes
                           (``reg_rdata[30]`` to ``registers.wdata_q[8]/SI``,
                           a scan hop); setup +11.8 ps at SS
every other       PASS     as in the first run; routing 0 markers, IR drop
                           2.52%, 130.5 mW
================  =======  ===============================================

A twin hangs on the net above the leaf, so the twinned registers gained a
buffer and a longer wire there: ``registers.address_q[2]`` went from 53.9 to
60.7 ps after the mean, and the ``registers.wdata_q`` group to 62 ps. The ECO
timed the new nets without wires (it had no estimate for them), which is
also why hold repair missed the six scan hops beside them.

Third whole run (commit f7dbac7), the one recorded
--------------------------------------------------

The ECO stage went back to twins at 45 ps for late port registers only
(three groups, as in the first run), and the seven leaf buffers with a
register more than 30 um away became BUFx16f instead. ``make signoff
SIGNOFF_ARGS=--record`` redid the ECO stage and all after it on the same
routed database. Its ECO changed, added or moved 1,621 cells, and the
router went from 13,424 markers after the first pass to 1,557, 895, 10 and
0.

Verdict of that run: ``SIGNOFF FAIL`` on one item, with the pending list
empty. The item was then listed (commit 38b646f) and ``signoff run
signoff/ipf.toml --record`` ran again, whole, on the same files
(runs/signoff.csv is that run's).

================  =======  ===============================================
check             result   figure or first failing item
================  =======  ===============================================
clocks            FAIL     port registers at SS up to 57.2 ps after the
                           mean (``registers.address_q[2]``), 10 of 967 over
                           55.6 ps; 46.4 ps at TT and 40.8 ps at FF pass.
                           Clock slew 59.2 ps at TT, under the 60 ps limit
slack             PASS     setup +21.1 ps at SS (``hit_pointer[0]`` to a
                           clock gate enable); hold +2.5 ps at FF, +14.0 at
                           TT, +20.7 at SS, in both modes
routing           PASS     0 router markers; 382,456 um, 446,718 vias
drc, lvs          PASS     0 DRC markers beyond the 15 stock-block classes
ir                PASS     2.52% (limit 3%)
power             PASS     130.4 mW, of it 114.2 mW the SRAMs' assumed power
                           and 2.9 mW leakage (estimate)
coverage          PASS     100% of lines and branches
mutants           PASS     96.7%, 95.0% of control mutants; two survivors
every other       PASS     design, bench, gatesim, size, equiv, rtl,
                           structure, crossings, placement, macros, grid,
                           corners, parasitics, electrical, sdc,
                           constrained, exceptions, goals
================  =======  ===============================================

The BUFx16f leaf that fixed the slew of the far ``miss_in.hold_q``
registers also went onto the leaf of the ``registers.address_q`` group,
which moved them from 53.9 ps after the mean in the first run to 57.2 ps.
These port registers sit on the ungated register tree, which has 51
registers spread over the core, 45 um from their leaf buffer. The fix
belongs in the clock tree: a leaf of their own beside them, built with the
tree rather than added by the ECO.

The whole ``signoff run signoff/ipf.toml --record`` on the same build, with
that pending row, read ``SIGNOFF OPEN ipf (not signed off): 26 passed; open:
clocks``, with every figure as above. The summary that ``make signoff`` wrote
names commit 38b646f, since the pending commit was pulled into the checkout
while the run went on; the flow and the build are those of f7dbac7.

The project's own checks (make targets) in the same ``make signoff`` run, on
the final netlist and database:

=====================  ==========================================  ========
check                  figure                                      limit
=====================  ==========================================  ========
xcheck                 XCHECK PASS 607 cycles                      no
                                                                   unknown
scan-check             0 errors over eight chains of 917 and 918   0
                       flops (1,218 shift cycles)
idle-power             6.88% of the workload's standard-cell       15%
                       power, typical corner, wires estimated
vt-check               7.56% of logic cells SLVT                   32%
utilization-check      54.65% of the core                          53% at
                                                                   the start
port-skew              worst port register 58.8 ps from the mean   signoff's
=====================  ==========================================  ========

Fourth whole run (commit 3c4d178)
---------------------------------

The fourth run built the third clock tree (runs/cts_third.rst), with the flow's
timing on extracted wires made to agree with sign-off (runs/timer_compare.rst)
and the ECO stage without its twin and strong-leaf rules. It ran in a clean
clone beside the locked limits, from synthesis to GDS in 2 hours and then the
whole sign-off in 14 minutes. The ECO stage read setup +20.1 ps at SS and hold
-6.9 ps at FF on its extracted wires, changed or added 954 cells (all of them
hold cells), and the router went to 0 markers in its fourth pass.

Verdict: ``SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with signoff/pending empty.
runs/signoff.csv is this run's record.

================  =======  ===============================================
check             result   figure or first failing item
================  =======  ===============================================
lock              PASS     the locked limits file unchanged and included
clocks            PASS     port registers within 37.8 ps of the mean at SS
                           (``fill_capture.fill_q_data[502]``), 30.6 ps at
                           TT, 26.4 ps at FF; clock pin slew 59.9 ps at TT
                           (``entries_used[5]``, 64 um from its leaf)
slack             PASS     setup +28.0 ps at SS (``candidate_entry[37]`` to
                           ``_61691_/ENA``, a synthesized gate's enable);
                           hold +4.3 ps at FF, +8.8 at TT, +8.4 at SS, in
                           both modes, on the scan hop
                           ``logger.write_entry[2]`` to ``miss_in.hold_q[39]``
routing           PASS     0 router markers; 380,830 um, 442,509 vias
drc, lvs          PASS     0 DRC markers beyond the stock-block classes
ir                PASS     2.52% on VSS, 2.22% on VDD (limit 3%)
power             PASS     130.2 mW on the workload, of it 114.2 mW the
                           SRAMs' assumed power and 5.6 mW the clock
                           (estimate)
size, goals       PASS     35,980 synthesized cells (33,189 logic cells, at
                           most 72,000); die 41,225 um2 (at most 41,225)
coverage          PASS     100% of lines and branches
mutants           PASS     100% (30 of 30), 95.0% of control mutants; the
                           reorder gate's candidate term survives here and
                           is caught by ``make xcheck``
every other       PASS     design, bench, gatesim, structure, crossings,
                           equiv, rtl, placement, macros, grid, corners,
                           parasitics, electrical, sdc, constrained,
                           exceptions
================  =======  ===============================================

Figures against the third run:

===================================  =========  =========
figure                               run 3      run 4
===================================  =========  =========
mean clock arrival at SS             367 ps     322 ps
mean clock arrival at TT             270 ps     240 ps
mean clock arrival at FF             217 ps     195 ps
worst port register skew at SS       57.2 ps    37.8 ps
clock pin slew at TT                 59.2 ps    59.9 ps
setup at SS                          +21.1 ps   +28.0 ps
hold at FF                           +2.5 ps    +4.3 ps
cells changed by the ECO stage       1,621      954
placed cells (sign-off's count)      43,374     42,504
cell area                            6,398 um2  6,303 um2
clock power on the workload          5.72 mW    5.63 mW
===================================  =========  =========

The project's own checks in the same ``make signoff`` run, on the final netlist
and database, all passed:

=====================  ==========================================  ==========
check                  figure                                      limit
=====================  ==========================================  ==========
xcheck                 XCHECK PASS in 907 cycles, 22 of 22 unit    no unknown,
                       gates shut through 300 idle cycles          gates shut
scan-check             0 errors over eight chains of 917 and 918   0
                       flops (1,218 shift cycles)
idle-power             6.72% of the workload's standard-cell       15%
                       power, typical corner, extracted wires
vt-check               7.74% of logic cells SLVT                   32%
utilization-check      54.41% of the core                          53% at
                                                                   the start
port-skew              worst port register 37.8 ps from the mean   signoff's
clock-insertion        mean 322.3, 239.9 and 194.6 ps at SS, TT    340, 255,
                       and FF                                      210 ps
=====================  ==========================================  ==========

The closure aims of the project missed by this run: hold at FF is 0.7 ps short
of +5 ps, because the ECO repaired hold to an 8 ps margin and routing every
wire again took 4 ps on the worst scan hop; and the clock pin slew at TT is
4.9 ps over 55 ps, on six ``entries_used`` registers of the tracker's gated branch, 60 to 64 um from a leaf buffer that
the tree stage had already made ``BUFx16f``. 27 registers on 7 leaves lie more than 40
um from their leaf buffer.

Fifth run (commit d695a74): far registers and the hold margin
--------------------------------------------------------------

The ECO stage then gave every register more than 40 um from its leaf buffer a
copy of that buffer among them (9 leaves for 27 registers), and repaired hold
at a 10 ps margin instead of 8. ``make signoff SIGNOFF_ARGS=--record`` ran in
a copy of the fourth run's checkout with that commit pulled, and redid the ECO
stage and all after it on the same routed database. The ECO changed or added
1,598 cells (1,589 of them hold cells), and the router went to 0 markers.

Verdict: ``SIGNOFF PASS ipf: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. runs/signoff.csv is this run's record.

===================================  ==========  ==========
figure                               run 4       run 5
===================================  ==========  ==========
setup at SS                          +28.0 ps    +24.5 ps
hold at FF                           +4.3 ps     +4.6 ps
hold at TT                           +8.8 ps     +12.6 ps
hold at SS                           +8.4 ps     +11.2 ps
clock pin slew at TT                 59.9 ps     36.1 ps
worst port register skew at SS       37.8 ps     37.6 ps
mean clock arrival at SS, TT, FF     322, 240,   322, 239,
                                     195 ps      194 ps
hold cells on the final database     3,828       4,463
placed cells (sign-off's count)      42,504      43,148
utilization                          54.41%      54.58%
clock power on the workload          5.63 mW     5.66 mW
total power on the workload          130.2 mW    130.3 mW
IR drop (VSS, VDD)                   2.52, 2.22  2.52, 2.22
===================================  ==========  ==========

The far-register leaves met the slew aim: the worst clock pin is now
``tracker.second_line_q[30]`` at 36.1 ps. The wider hold margin bought 644
more hold cells and 0.3 ps at FF, where the worst hold path is again a scan
hop in ``miss_in.hold_q`` (``[38]`` to ``[37]/SI``, +4.6 ps in both modes).
The ECO repairs hold on the routed wires and then routes every wire again, and
that reroute takes about 5 ps from such hops, so a wider margin pads many
paths to gain little on these. A hold repair of the few hops after the
reroute, or a reroute that keeps the untouched wires, is the fix to try.

The project's own checks in the same run all passed: XCHECK PASS in 907
cycles, 0 scan shift errors, idle power 6.82%, SLVT 7.62%, utilization
54.58%, worst port register 37.6 ps from the mean, and mean insertion delay
321.5, 239.2 and 194.0 ps at SS, TT and FF.

Sixth run (build of commit 49a27c0): the release build of the frozen design
---------------------------------------------------------------------------

``make gds`` ran in a fresh clone at commit 49a27c0, with an empty build folder
and the same thread counts. Its final database came out bit for bit the file of
the fifth run (sha256 ``2999362350122701``), so its figures are the fifth run's.
``signoff run signoff/ipf.toml -j 8 --release`` then ran on it, with the
configuration of commit 3e33357 (the same limits and checks; the later commits
add the late change's files beside it).

Verdict: ``SIGNOFF PASS ipf: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``. ``faults`` ran the six own checks on their bad inputs (the
four-state check with the reset and the gate faults, the scan check with crossed
and cut chains and with a plain flip-flop, idle power with every gate open and
clock insertion with a delayed root) and each failed as it must (6 of 6, 1,083 s),
and ``record`` matched all 22 figures of runs/signoff.csv.

The ``make signoff SIGNOFF_ARGS=--record`` run of both designs that followed, at
commit f5d706a, was cut off in its sign-off step when the machine stopped, and
its logs were lost with the build folder. The seventh run below repeats it from
a clean checkout.

Seventh run (build of commit 3a3e271): both designs, the release build
----------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit 3a3e271
on a new machine, with an empty build folder, beside the locked limits. It built
the frozen design to GDS (1 hour 55 minutes), then the late change's ECO on its
final database (``make late-eco``, 1 hour 18 minutes, slowed by the release run
below), then ran ``signoff run`` on each, the own checks of each and the
hand-off views of each. ``signoff run signoff/ipf.toml --release`` ran beside
the late change's ECO, on the same build, once its final database was written,
and ``signoff run signoff/ipf_eco.toml --release`` once the recorded run had
written the late change's rows into runs/signoff.csv, which were then committed
as they stood.

The frozen design's final database came out bit for bit that of the fifth and
sixth runs (sha256 ``2999362350122701``), and the late change's ECO repeated
the ECO of record of runs/late_eco.rst step for step: 188 cells and 16 hold
buffers, the same moves, the same splice, 0 router markers in the seventh pass,
and the same layout picture.

=========================================  =========================  =========================
figure (sign-off's)                        frozen design              late change
=========================================  =========================  =========================
verdict of ``make signoff``                ``SIGNOFF PASS ipf``: 28   ``SIGNOFF PASS ipf_eco``:
                                           passed; N/A frozen,        29 passed; N/A antenna,
                                           antenna, rebuilt, levels,  rebuilt, levels, faults,
                                           faults, record             record
verdict of the release run                 ``SIGNOFF PASS ipf``: 30   ``SIGNOFF PASS ipf_eco``:
                                           passed; N/A frozen,        31 passed; N/A antenna,
                                           antenna, rebuilt, levels   rebuilt, levels
faults in the release run                  6 of 6 caught, 1,623 s     3 of 3 caught, 392 s
record in the release run                  22 of 22 figures matched   23 of 23 figures matched
setup at SS                                +24.5 ps                   +3.7 ps (``btb_ready`` to
                                                                      ``_61751_/ENA``)
hold at FF, TT, SS (both modes)            +4.6, +12.6, +11.2 ps      +4.1, +12.2, +11.2 ps
placed cells (sign-off's count)            43,148                     43,352
cells added, removed, resized, moved       n/a                        204, 0, 0, 0
``eco_changed_pct``                        n/a                        0.47% (at most 2%)
``[frozen]`` outline, pins, pin order,     n/a                        0 changes each; clock
placement, clock tree                                                 tree: the 18 new flops
                                                                      under ``except``
nets whose wires changed                   n/a                        21,318 (every wire was
                                                                      taken up and routed again)
utilization                                54.58%                     54.64%
synthesized cells                          35,980                     35,853 (patched RTL)
clock pin slew at TT                       36.1 ps                    34.7 ps
worst port register skew at SS             37.6 ps                    37.4 ps
mean clock arrival at SS, TT, FF           321.5, 239.2, 194.0 ps     321.8, 239.4, 194.2 ps
power on the workload                      130.3 mW                   130.4 mW
IR drop (VSS)                              2.52%                      2.52%
wire length                                381,320 um                 383,100 um
=========================================  =========================  =========================

The own checks in the same run passed on both:

=====================  ==================================  ==================================
check                  frozen design                       late change
=====================  ==================================  ==================================
xcheck                 XCHECK PASS in 907 cycles, 22 of    XCHECK PASS in 1,274 cycles, 22 of
                       22 unit gates shut through 300      22 shut through 300 idle cycles
                       idle cycles                         after reset and again after five
                                                           drops, count 5 before and after
scan-check             0 errors, chains of 917 and 918     0 errors, chain 6 of 935 flops,
                       flops                               the others 917 and 918
idle-power             6.82%                               6.81%
vt-check               7.62% of logic cells SLVT           7.74%
utilization-check      54.58%                              54.64%
port-skew              37.6 ps                             37.4 ps
clock-insertion        321.5, 239.2, 194.0 ps              321.8, 239.4, 194.2 ps
=====================  ==================================  ==================================

Sign-off's setup slack of the late change, +3.7 ps, is 3.7 ps below the flow's
own reading of the same path (+7.4 ps in the final stage). The path is the
one that the specification names: ``btb_ready`` through the frozen enable logic
and the ECO's AND gate to the clock gate of the 256 ``btb_record`` flops. Hold at
FF lost 0.5 ps on the same scan hop as the frozen design (``miss_in.hold_q[38]``
to ``[37]/SI``), since every wire was routed again.
