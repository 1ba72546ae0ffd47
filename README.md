# Voltri-IPF

Voltri-IPF is the miss-history instruction and BTB prefetch engine of one core of a 64-core server CPU. It logs
every instruction-fetch and BTB miss in a 4,096-entry circular log, looks each miss up in an index of earlier
misses, and on a hit replays the lines that followed it last time as prefetch requests to the L2. Each prefetched
line comes back as a fill, is predecoded, and leaves as a BTB prefill record in miss-log order. It is a flat ASAP7
block of 22 SRAMs at 900 MHz, with 35,980 synthesized cells at `TRACKER_DEPTH` 48 (the top of its range) and
43,148 placed cells on release 1.0's final database. The plan's estimate of about 50,000 cells was corrected from the
first synthesis.

The block is signed off in two forms, each built by the committed flow from a clean checkout:

- the frozen design, `signoff run signoff/ipf.toml`: the RTL of freeze on its routed database;
- the late change, `signoff run signoff/ipf_eco.toml`: a context filter at record release, counted in
  `STATUS[31:16]`, put into the frozen design's signed-off database as an ECO of 204 cells
  (eco/README.rst), with the outline, pins, pin order, macros and every signed-off cell where they were.

**Release 1.0** is the build of commit `3a3e271`: one `make signoff SIGNOFF_ARGS=--record` from a clean checkout
read `SIGNOFF PASS` for `ipf` and for `ipf_eco`, with every own check passing on both and the views of both
written, and `signoff run --release` passed for both on the same build (runs/signoff_whole.rst, seventh run).
Commits after `7cc9625` change the flow for release 1.1, so release 1.0 is built from its own commit:
`git checkout 3a3e271` (or `7cc9625`, which adds only records and documents), then `make signoff`.

**Release 1.1** is the build of commit `1cb48c9`: one `make signoff SIGNOFF_ARGS=--record` from a clean checkout
beside the locked limits read `SIGNOFF PASS` for `ipf` and for `ipf_eco`, with every own check passing on both and
the views of both written, and `signoff run --release` passed for both on the same build (runs/release11_signoff.rst).
Release 1.1 is a new implementation of the frozen RTL, not an ECO of 1.0, and its views replace 1.0's; the late
change is applied again as an ECO on its database. The RTL, testbench, constraints, outline, pins, pin order, macro
placement, power grid and limits are release 1.0's. New are the clock tree, built from the placement by the flow's own
procedures without dummy loads (runs/cts_fourth.rst), the scan chains ordered again on that tree, leaf by leaf
(runs/scan_order.rst), an ECO stage that routes only the nets it changes and repairs hold again on them
(runs/eco_incremental.rst), and a final stage that times each corner in a session of its own (runs/final_timer.rst).
The builds that led to it are in runs/release11_build.rst. Release 1.0 stays buildable from its own commit, as above.

**Release 1.2** is the build of commit `2cc0c5f`: one `make signoff SIGNOFF_ARGS=--record` from a clean checkout
beside the locked limits read `SIGNOFF PASS` for `ipf` and for `ipf_eco`, with every own check passing on both and
the views of both written, and `signoff run --release` passed for both on the same build (runs/release12_signoff.rst).
It changes the RTL after freeze, for two failing tests. Replay now reads every stream from one request register, so a
new stream reads in the cycle after its start whenever the candidate queue has room, and the miss word and the
register request fields load only with a transfer, so the idle case holds with the data buses moving. The frozen
design is built again from synthesis, with a clock tree that stands the two new capture gates beside the root and
gives the fill gates a buffer of their own (runs/release12_build.rst), and the late change is applied again as an
ECO on its database, its patch carried onto the repaired files. The outline, pins, pin order, macro placement,
power grid, constraints and limits are those of releases 1.0 and 1.1. Release 1.1 stays buildable from `1cb48c9`
(or `9267bd1`, which adds only records and documents), and its views are replaced by 1.2's.

**Release 1.3** is the build of commit `1fb59fd`: one `make signoff SIGNOFF_ARGS=--record` from a clean checkout
beside the locked limits read `SIGNOFF PASS` for `ipf` and for `ipf_eco`, with every own check passing on both and the
views of both written, and `signoff run --release` passed for both on the same build (runs/release13_signoff.rst). It changes the RTL after freeze, for failing
latency cases: replay loads no read into the bank of the next cycle's log write, and orders first reads by their wait
and by the bank of the write after the next, so a new stream's first prefetch comes at most 9 cycles after its miss
while at most four streams start as first reads wait (runs/release13_build.rst). The frozen design is built again from
synthesis with release 1.2's flow, and the late change is applied again as an ECO on its database, its patch carried
onto the new files. The outline, pins, pin order, macro placement, power grid, constraints and limits are those of
the earlier releases. Release 1.2 stays buildable from `2cc0c5f` (or `0a8d09c`, which adds only records and
documents), and its views are replaced by 1.3's. No ECO script or patch of release 1.2 became unused, so none is
kept aside.

**Release 1.4** is not signed off. It changes the RTL after freeze, for failing latency cases: a log write that meets
a replay read in its bank waits in a one-entry write buffer, so a new stream reads first in the cycle after its start
and its first prefetch comes 7 cycles after its miss, or 9 after a miss that waited two cycles in `miss_in`
(runs/release14_build.rst). `make signoff SIGNOFF_ARGS=--record` at commit `afa954f` read `SIGNOFF PASS` for `ipf`,
but `SIGNOFF FAIL` for `ipf_eco`, and the own clock-tree check failed on both (runs/release14_signoff.rst). The items
stand in signoff/pending. Release 1.3 stays buildable from `1fb59fd` (or `f98e51f`, which adds only records), and
remains the signed-off release; no ECO script or patch of release 1.3 became unused.

![Routed Voltri-IPF, signed-off final database of the frozen design: log banks (blue) flush east with gaps between stacked banks, index pair (orange) north, reorder buffer (green) centre west, cells shaded by density, pins in red](runs/layout_final.png)
![The same with the late change, signed-off ECO database: the ECO's 188 cells in magenta north-west of the reorder macros](runs/layout_eco.png)

The frozen design (first picture) and the late change (second), both from the seventh whole run.

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the protocol models
in doc/protocol_model.rst, and doc/design_review.rst keeps the review of the plan. The late change's documents are
the same files with eco/late_change.patch applied (`make eco-source`). What chip integration needs is in
doc/integration.rst.

## Targets and results

### Release 1.0

Figures come from the seventh whole run (runs/signoff_whole.rst): one `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit `3a3e271`, beside the locked limits, and the two release runs on the same build. The frozen
design's final database is bit for bit that of the fifth and sixth runs (sha256 `2999362350122701`). The RTL of the
frozen design is that of freeze (`95abb4d`); the late change's is the same with eco/late_change.patch. runs/signoff.csv
holds both records. Paths through the SRAMs, power, IR drop and every area rest on the abstract SRAM models, so those
figures are estimates.

| target | limit | frozen design (`ipf`) | late change (`ipf_eco`) | check |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | PASS, 28 checks; release run PASS, 30 checks, faults 6 of 6 caught | PASS, 29 checks; release run PASS, 31 checks, faults 3 of 3 caught | `make signoff`, `signoff run --release` |
| core clock, setup | 1.111 ns at SS, 5% OCV, 33 ps uncertainty | +24.5 ps (a synthesized gate's enable) | +3.7 ps (`btb_ready` to the output register's gate) | signoff slack |
| hold at SS, TT and FF, both modes | no negative slack | +11.2, +12.6, +4.6 ps | +11.2, +12.2, +4.1 ps | signoff slack |
| ECO size | under 2% of instances changed | n/a | 0.47%: 204 added, 0 removed, resized or moved | signoff goals (`eco_changed_pct`), frozen |
| outline, pins, pin order, macros and cells kept | no change | n/a | 0 changes; the clock tree's only new sinks are the 18 flops | signoff frozen |
| replay throughput at 28-cycle fill latency | at least 0.9 lines a cycle | 0.999 | 0.999 | bench `+test=workload` |
| fill to BTB record, nothing outstanding | at most 8 cycles | 6 | 6 | bench `+test=latency` |
| miss to first prefetch on an index hit | at most 9 cycles | 7 (three other streams replaying) | 7 | bench `+test=latency` |
| synthesized cells | at most 72,000 (1.5 x 48,000 planned) | 35,980 at `TRACKER_DEPTH` 48; 43,148 placed | 35,853 (patched RTL); 43,352 placed | signoff size |
| die area (outline of RTL freeze) | at most 41,225 um2 | 41,225 um2 (233.82 x 176.31 um) | the same | signoff placement, goals |
| utilization | 53% at the start | 52.1% at floorplan, 54.58% final | 54.64% | signoff placement, `make utilization-check` |
| SLVT share | at most 32% of cells | 7.62% of logic cells | 7.74% | `make vt-check` |
| port register skew | 5% of the period (55.6 ps) from the mean | 37.6 ps at SS | 37.4 ps at SS | signoff clocks, `make port-skew` |
| clock insertion delay (planned) | mean at most 340, 255 and 210 ps at SS, TT and FF | 321.5, 239.2 and 194.0 ps | 321.8, 239.4 and 194.2 ps | signoff clocks, `make clock-insertion` |
| clock pin slew at TT | at most 60 ps (ASAP7) | 36.1 ps | 34.7 ps | signoff clocks |
| scan shift through all eight chains | every bit out right | 0 errors, chains of 917 and 918 flops | 0 errors, chain 6 of 935 flops | `make scan-check` on the final netlist |
| four-state reset and idle check | no control output unknown, every unit gate shut while idle | XCHECK PASS in 907 cycles, 22 of 22 gates shut | XCHECK PASS in 1,274 cycles, 22 of 22 shut after reset and after five drops | `make xcheck`, `make eco-xcheck` |
| static IR drop | at most 3% per rail | 2.52% (VSS), 2.22% (VDD), with 2 mW and 3.5 mW a macro | 2.52% (VSS), 2.22% (VDD) | signoff ir |
| idle power against full load | at most 15% of standard-cell power | 6.82% (final netlist, typical corner, extracted wires) | 6.81% | `make idle-power` |
| routing | no marker | 0 markers, no open or short | 0 | signoff routing |
| LVS | clean | PASS | PASS | signoff lvs |
| DRC | clean | PASS (the flow's KLayout deck) | PASS | signoff drc |
| equivalence, RTL match, gate simulation, structure, crossings | pass | PASS | PASS (against the patched RTL resynthesized) | signoff |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 100%, 95.0% | 100%, 100%; 100%, 100% | signoff |
| power on the workload | for the record | 130.3 mW, 114.2 mW of it the SRAMs' assumed power, 5.7 mW the clock (estimate) | 130.4 mW (estimate) | signoff power |
| hand-off views | every view written and read back | PASS, build/handoff/ipf | PASS, build/handoff/ipf_eco | `make handoff` |

Closure aims of the project, not limits:

| aim | frozen design | late change | run |
|---|---|---|---|
| hold at FF, both modes, at least +5 ps | +4.6 ps, not met: the frozen design's ECO stage repairs hold on the routed wires and then routes every wire again, which takes about 5 ps from the worst scan hops (`miss_in.hold_q`); a 10 ps margin in place of 8 added 644 hold cells for 0.3 ps | +4.1 ps, not met, for the same reason | signoff, run 7 |
| clock pin slew at TT, at most 55 ps | 36.1 ps, met once far registers got a leaf of their own (59.9 ps in run 4) | 34.7 ps, met | signoff, run 7 |

### Release 1.1

Figures come from the whole run of commit `1cb48c9` (runs/release11_signoff.rst): one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout beside the locked limits, and the two release runs on the same build.
runs/signoff.csv holds both records. Release 1.0's figures stand beside them. The bars are those of the release's
plan, beside the locked limits. Paths through the SRAMs, power, IR drop and every area rest on the abstract SRAM
models, so those figures are estimates.

| target | bar | release 1.0 | release 1.1, frozen design (`ipf`) | release 1.1, late change (`ipf_eco`) | check |
|---|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | PASS, both | PASS, 28 checks; release run PASS, 30 checks, faults 7 of 7 caught | PASS, 29 checks; release run PASS, 31 checks, faults 3 of 3 caught | `make signoff`, `signoff run --release` |
| clock buffers, delay buffers included | at most 600 | 1,218 | 599 | 599 | `make clock-tree` |
| dummy loads | none | 657 | 0 | 0 | `make clock-tree` |
| levels from `clk` to the deepest register | for the record | 14 | 13 | 13 | `make clock-tree` |
| clock power on the workload | at least 30% below 5.7 mW | 5.66 mW | 2.64 mW (-53%, estimate) | 2.64 mW | signoff power |
| mean insertion delay at SS, TT, FF | at most 340, 255, 210 ps | 321.5, 239.2, 194.0 ps | 332.3, 245.1, 196.4 ps | 332.4, 245.2, 196.5 ps | `make clock-insertion` |
| port register skew | 55.6 ps | 37.6 ps | 31.4 ps | 31.5 ps | signoff clocks, `make port-skew` |
| register clock pin slew at TT | at most 55 ps (60 the limit) | 36.1 ps | 53.3 ps | 53.2 ps | signoff clocks |
| SRAM clock lead over its drivers at FF, tree stage | at least 40 ps for all 22 | -6.1 ps (log banks) | 62.7 to 74.3 ps | the frozen design's | runs/release11_signoff.rst |
| hold at FF, TT, SS, both modes | at least +5 ps at FF | +4.6, +12.6, +11.2 ps | +8.0, +12.8, +17.0 ps | +8.0, +12.8, +17.0 ps | signoff slack |
| setup at SS | at least +20 ps | +24.5 ps | +35.2 ps (`candidate_entry[57]` to `tracker.valid_q[38]`) | +35.3 ps (the same path); `btb_ready` to `_61751_/ENA` +196.2 ps by the flow's timer (+3.7 ps in 1.0) | signoff slack |
| hold cells on the final database | at most 1,500 | 4,463 | 1,462 | 1,487 | `make clock-tree` |
| placed cells | for the record | 43,148 | 38,870 | 39,083 | signoff placement |
| standard-cell area, one copy and 64 | for the record | 6,370.7 um2, 407,725 um2 | 5,762.5 um2, 368,799 um2 | 5,788.8 um2 | signoff placement |
| idle power against full load | at most 15% | 6.82% | 4.84% | 4.85% | `make idle-power` |
| total power on the workload | for the record | 130.3 mW | 127.29 mW (estimate) | 127.34 mW | signoff power |
| static IR drop | at most 3% | 2.52% | 2.51% | 2.51% | signoff ir |
| nets routed again by the late change | at most 2% of the nets (831) | 21,318 | n/a | 378; 206 cells added, none removed, resized or moved (0.55%) | signoff goals, frozen (`ipf_eco`) |
| scan shift, four-state check | every bit out right; PASS | PASS | 0 errors; XCHECK PASS in 907 cycles | 0 errors; XCHECK PASS in 1,274 cycles | `make scan-check`, `make xcheck` |
| SLVT share, utilization | at most 32%; for the record | 7.62%, 54.58% | 7.84%, 53.04% | 7.97%, 53.10% | `make vt-check`, `make utilization-check` |
| hand-off views | every view written and read back | PASS | PASS, build/handoff/ipf | PASS, build/handoff/ipf_eco | `make handoff` |

The outline is fixed at RTL freeze: die 233.82 x 176.31 um (41,225 um2), core 229.50 x 171.99 um (39,472 um2),
starting utilization 52.1%. Release 1.1 keeps it, with the pins, pin order and macros: `scripts/pin_table.py` on
release 1.1's final database writes the pin and strap tables of doc/integration.rst exactly as they stood for release
1.0, but for the line that names the source database and its hash.

![Release 1.1: the frozen design's final database of the whole run, drawn as release 1.0's above](runs/layout_release11.png)
![Its clock tree: pin and root buffers black, gates purple, branch buffers blue, SRAM branches teal, delay buffers orange, leaf buffers green with thin lines to their registers](runs/clock_tree_release11.png)

### Release 1.2

Figures come from the whole run of commit `2cc0c5f` (runs/release12_signoff.rst): one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout beside the locked limits, and the two release runs on the same build.
runs/signoff.csv holds both records. The bars are the requirements' limits and, for the clock tree and closure, the
bars of release 1.1's plan, kept for this release. Paths through the SRAMs, power, IR drop and every area rest on
the abstract SRAM models, so those figures are estimates.

| target | bar | release 1.1 | release 1.2, frozen design (`ipf`) | release 1.2, late change (`ipf_eco`) | check |
|---|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | PASS, both | PASS, 28 checks; release run PASS, 30 checks, faults 7 of 7 caught | PASS, 29 checks; release run PASS, 31 checks, faults 3 of 3 caught | `make signoff`, `signoff run --release` |
| miss to first prefetch on an index hit | at most 9 cycles | 7 on the cases of its time; 11 on the cases of this release | 8: 7 for four streams started in consecutive cycles and with three other streams replaying, 8 for every stream when log writes meet first reads | 8 | bench `+test=latency` |
| replay throughput at 28-cycle fill latency | at least 0.9 lines a cycle | 0.999; 0.902 at `TRACKER_DEPTH` 28 | 0.999; 0.902 at `TRACKER_DEPTH` 28 | 0.999 | bench `+test=workload`, `make bench-depth28` |
| fill to BTB record, nothing outstanding | at most 8 cycles | 6 | 6 | 6 | bench `+test=latency` |
| idle power against full load, data buses moving between transfers | at most 15% | not measured so (4.84% with the buses held at zero) | 7.62% (1.072 against 14.060 mW) | 7.63% | `make idle-power` |
| setup at SS | at least +20 ps (limit 0) | +35.2 ps | +26.4 ps (`hit_pointer` to a stream pointer through a new stream's launch) | +26.4 ps | signoff slack |
| hold at FF, TT, SS, both modes | at least +5 ps at FF (limit 0) | +8.0, +12.8, +17.0 ps | +8.1, +13.8, +21.3 ps | +8.1, +13.8, +21.3 ps | signoff slack, final stage |
| clock buffers, delay buffers included | at most 600 | 599 | 590 | 590 | `make clock-tree` |
| dummy loads | none | 0 | 0 | 0 | `make clock-tree` |
| hold cells on the final database | at most 1,500 | 1,462 | 1,294 | 1,304 | `make clock-tree` |
| mean insertion delay at SS, TT, FF | at most 340, 255, 210 ps | 332.3, 245.1, 196.4 ps | 318.9, 233.6, 186.2 ps | 319.0, 233.7, 186.3 ps | `make clock-insertion` |
| port register skew | 55.6 ps | 31.4 ps | 26.8 ps | 26.9 ps | signoff clocks, `make port-skew` |
| register clock pin slew at TT | at most 55 ps (60 the limit) | 53.3 ps | 53.8 ps | 53.8 ps | signoff clocks |
| SRAM clock lead over its drivers at FF, tree stage | at least 40 ps for all 22 | 62.7 to 74.3 ps | 57.8 to 72.3 ps | the frozen design's | runs/release12_signoff.rst |
| clock power on the workload | for the record | 2.64 mW | 2.51 mW (the tree's 687 buffers and gates, estimate) | n/a | signoff power |
| total power on the workload | for the record | 127.29 mW | 126.63 mW (estimate) | 126.68 mW | signoff power |
| static IR drop | at most 3% | 2.51% | 2.52% | 2.52% | signoff ir |
| synthesized cells | at most 72,000 | 35,980 | 36,004 | 35,827 (patched RTL) | signoff size |
| placed cells, standard-cell area | for the record | 38,870, 5,762.5 um2 | 38,690, 5,735.9 um2 (367,098 um2 for 64 copies) | 38,888, 5,760.6 um2 | signoff placement |
| late change | under 2% of cells changed, at most 831 nets rerouted | 206 cells added, 378 nets | n/a | 198 cells added (188 of the change, 10 hold cells), none removed, resized or moved (0.51%), 359 nets rerouted | signoff goals, frozen |
| scan shift, four-state check | every bit out right; PASS | PASS | 0 errors; XCHECK PASS in 907 cycles, 24 of 24 gates shut | 0 errors; XCHECK PASS in 1,274 cycles | `make scan-check`, `make xcheck` |
| SLVT share, utilization | at most 32%; for the record | 7.84%, 53.04% | 8.41%, 52.97% | 8.54%, 53.03% | `make vt-check`, `make utilization-check` |
| hand-off views | every view written and read back | PASS | PASS, build/handoff/ipf | PASS, build/handoff/ipf_eco | `make handoff` |

The 0.902 lines a cycle at `TRACKER_DEPTH` 28 is the depth's own bound, 28 / 31 = 0.903, and release 1.1's RTL
reads the same on this case. The depth-28 case does not tell the two releases apart.

![Release 1.2: the frozen design's final database of the whole run, drawn as release 1.0's above](runs/layout_release12.png)
![Its clock tree, coloured by role as release 1.1's: the fill gates now hang from a buffer of their own beside the root](runs/clock_tree_release12.png)

### Release 1.3

Figures come from the whole run of commit `1fb59fd` (runs/release13_signoff.rst): one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout beside the locked limits, and the two release runs on the same build.
runs/signoff.csv holds both records. The bars are the requirements' limits and, for the clock tree and closure, the
bars of release 1.1's plan. Paths through the SRAMs, power, IR drop and every area rest on the abstract SRAM models,
so those figures are estimates.

| target | bar | release 1.2 | release 1.3, frozen design (`ipf`) | release 1.3, late change (`ipf_eco`) | check |
|---|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | PASS, both | PASS, 28 checks; release run PASS, 30 checks, faults 7 of 7 caught | PASS, 29 checks; release run PASS, 31 checks, faults 3 of 3 caught | `make signoff`, `signoff run --release` |
| miss to first prefetch on an index hit | at most 9 cycles | 8 on the cases of its time; 11 on the cases of this release | 9: 7 for four streams started in consecutive cycles, at most 9 for every stream when log writes meet first reads (five cases and 32 random bursts) | 9 | bench `+test=latency`, `make first-reads` |
| replay throughput at 28-cycle fill latency | at least 0.9 lines a cycle | 0.999; 0.902 at `TRACKER_DEPTH` 28 | 0.999; 0.902 at `TRACKER_DEPTH` 28 | 0.999 | bench `+test=workload`, `make bench-depth28` |
| fill to BTB record, nothing outstanding | at most 8 cycles | 6 | 6 | 6 | bench `+test=latency` |
| idle power against full load, data buses moving between transfers | at most 15% | 7.62% | 7.45% (1.053 against 14.130 mW) | 7.46% | `make idle-power` |
| setup at SS | at least +20 ps (limit 0) | +26.4 ps | +8.0 ps (`fill_capture.fill_q_tag[0]` to `predecoder.decode_entry_q[31]`, the tracker read by tag) | +8.0 ps | signoff slack |
| hold at FF, TT, SS, both modes | at least +5 ps at FF (limit 0) | +8.1, +13.8, +21.3 ps | +8.0, +13.5, +15.6 ps | +8.0, +13.5, +14.8 ps | signoff slack, final stage |
| clock buffers, delay buffers included | at most 600 | 590 | 560 | 560 | `make clock-tree` |
| dummy loads | none | 0 | 0 | 0 | `make clock-tree` |
| hold cells on the final database | at most 1,500 | 1,294 | 1,106 | 1,113 | `make clock-tree` |
| mean insertion delay at SS, TT, FF | at most 340, 255, 210 ps | 318.9, 233.6, 186.2 ps | 313.9, 229.9, 183.3 ps | 314.0, 230.0, 183.4 ps | `make clock-insertion` |
| port register skew | 55.6 ps | 26.8 ps | 28.9 ps | 28.7 ps | signoff clocks, `make port-skew` |
| register clock pin slew at TT | at most 55 ps (60 the limit) | 53.8 ps | 51.8 ps | 51.8 ps | signoff clocks |
| SRAM clock lead over its drivers at FF, tree stage | at least 40 ps for all 22 | 57.8 to 72.3 ps | 44.0 to 59.4 ps | the frozen design's | runs/release13_signoff.rst |
| clock power on the workload | for the record | 2.51 mW | 2.53 mW (estimate) | n/a | signoff power |
| total power on the workload | for the record | 126.63 mW | 126.68 mW (estimate) | 126.72 mW | signoff power |
| static IR drop | at most 3% | 2.52% | 2.52% | 2.52% | signoff ir |
| synthesized cells | at most 72,000 | 36,004 | 35,931 | 35,875 (patched RTL) | signoff size |
| placed cells, standard-cell area | for the record | 38,690, 5,735.9 um2 | 38,279, 5,704.3 um2 (365,075 um2 for 64 copies) | 38,474, 5,728.7 um2 | signoff placement |
| late change | under 2% of cells changed, at most 831 nets rerouted | 198 cells added, 359 nets | n/a | 195 cells added (188 of the change, 7 hold cells), none removed, resized or moved (0.51%), 355 nets rerouted | signoff goals, frozen |
| scan shift, four-state check | every bit out right; PASS | 0 errors; XCHECK PASS | 0 errors; XCHECK PASS in 907 cycles | 0 errors; XCHECK PASS in 1,274 cycles | `make scan-check`, `make xcheck` |
| SLVT share, utilization | at most 32%; for the record | 8.41%, 52.97% | 7.99%, 52.89% | 8.12%, 52.95% | `make vt-check`, `make utilization-check` |
| hand-off views | every view written and read back | PASS | PASS, build/handoff/ipf | PASS, build/handoff/ipf_eco | `make handoff` |

![Release 1.3: the frozen design's final database of the whole run, drawn as release 1.0's above](runs/layout_release13.png)
![Its clock tree, coloured by role as release 1.1's](runs/clock_tree_release13.png)

### Release 1.4

Figures come from `make signoff SIGNOFF_ARGS=--record` at commit `afa954f`, which reused the frozen design's stages
of a development build with the same flow inputs (runs/release14_signoff.rst), and from the release run of the frozen
design on the same build. runs/signoff.csv holds its records. Paths through the SRAMs, power, IR drop and every area
rest on the abstract SRAM models, so those figures are estimates.

| target | bar | release 1.3 | release 1.4, frozen design (`ipf`) | release 1.4, late change (`ipf_eco`) | check |
|---|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | PASS, both | PASS, 27 checks; release run FAIL on faults (5 of 7) | FAIL: bench, coverage, mutants, gatesim, slack | `make signoff`, `signoff run --release` |
| miss to first prefetch on an index hit | at most 9 cycles | 9 on its cases; 10 to 12 on one-entry streams and held hits | 9: 7 for every start case and random burst, 9 for a hit held two cycles in `miss_in` | not judged (bench fails) | bench `+test=latency`, `make first-reads` |
| replay throughput at 28-cycle fill latency | at least 0.9 lines a cycle | 0.999 | 1.000 | not judged | bench `+test=workload` |
| fill to BTB record, nothing outstanding | at most 8 cycles | 6 | 6 | 6 | bench `+test=latency` |
| idle power against full load | at most 15% | 7.45% | 7.58% | 7.57% | `make idle-power` |
| setup at SS | at least +20 ps (limit 0) | +8.0 ps | +21.8 ps | -0.7 ps (`btb_ready` to the `btb_record` clock gate) | signoff slack |
| hold at FF, TT, SS | at least +5 ps at FF (limit 0) | +8.0, +13.5, +15.6 ps | +7.6, +12.1, +15.8 ps | +7.6 ps at FF | signoff slack |
| clock buffers | at most 600 | 560 | 630 (check fails) | 630 (check fails) | `make clock-tree` |
| hold cells on the final database | at most 1,500 | 1,106 | 1,284 | 1,299 | `make clock-tree` |
| mean insertion delay at SS, TT, FF | at most 340, 255, 210 ps | 313.9, 229.9, 183.3 ps | 327.1, 240.1, 191.8 ps | 327.2, 240.2, 191.9 ps | `make clock-insertion` |
| port register skew | 55.6 ps | 28.9 ps | 25.9 ps | 26.1 ps | `make port-skew` |
| static IR drop | at most 3% | 2.52% | 2.52% | 2.52% | signoff ir |
| synthesized cells, placed cells | at most 72,000; for the record | 35,931; 38,279 | 36,367; 38,871 | 36,029; 39,074 | signoff size, placement |
| late change | under 2% of cells changed | 195 cells, 355 nets | n/a | 203 cells added (0.52%), 357 nets rerouted | signoff goals |
| scan shift, four-state check | every bit out right; PASS | 0 errors; PASS | 0 errors; PASS in 907 cycles | 0 errors; PASS in 1,274 cycles | `make scan-check`, `make xcheck` |
| SLVT share, utilization | at most 32%; for the record | 7.99%, 52.89% | 9.11%, 53.09% | 9.24%, 53.15% | `make vt-check`, `make utilization-check` |
| hand-off views | every view written | PASS | PASS | PASS | `make handoff` |

![Release 1.4: the frozen design's final database of this run, drawn as release 1.0's above](runs/layout_release14.png)

No clock tree picture of release 1.4 was drawn.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/ipf.toml` signs the frozen design off, and only `SIGNOFF PASS` from
`signoff run signoff/ipf_eco.toml` the late change. It also needs Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, GNU patch, the OpenROAD flow scripts' ASAP7 platform at
`$FLOW_HOME`, and Rumur for `make model` and `make eco-model` (Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench at `TRACKER_DEPTH` 28 (`make bench-depth28`), function checks in signoff (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the four-state check with its two fault cases |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the frozen design's flow stages, each saving its database under build/ipf/ and rerun only when the content of its inputs changes; `cts` builds the tree, orders the scan chains again on it and repairs setup and hold, `eco` repairs the routed database on its extracted wires and routes only the nets it changed, then repairs hold once more on the new wires, and `final` times the extracted final database one corner a session, as sign-off does |
| `make late-eco` | the late change as an ECO on the frozen design's final database, into build/late/ipf/: the patched RTL synthesized as the reference, the change mapped, inserted by query, placed with every signed-off cell locked, spliced into the scan chains, repaired and routed, then the final stage and the GDS (eco/README.rst) |
| `make signoff` | both designs from the committed files, then `signoff run` of each, the project's own checks on each and the hand-off views of each, with a summary in build/signoff/summary.txt; `SIGNOFF_ARGS=--record` renews runs/signoff.csv. A release run is apart: `signoff run signoff/ipf.toml --release` and the same with `signoff/ipf_eco.toml` |
| `make handoff` | the views that chip integration needs, for both designs, into build/handoff/ipf/ and build/handoff/ipf_eco/: GDS, abstract, Liberty models, netlists, SPEF and stand-alone SDC for each corner, timing and IR drop reports (doc/integration.rst); `handoff-frozen` and `handoff-eco` write one each, and `make handoff-sdc-fault` and `make handoff-views-fault` show its checks failing on bad views |
| `make own-checks`, `make eco-own-checks` | scan shift through every chain (which also fails on a flip-flop without scan), idle power, SLVT share, utilization, port register skew, clock insertion delay, and clock buffers, dummy loads and hold cells (`make clock-tree`), on the frozen design's or the late change's final database |
| `make bench-depth28` | the testbench built with `TRACKER_DEPTH` 28, the bottom of its range, and with the RTL's assertions on, running `+test=depth28`: sustained replay at a fill latency of exactly 28 cycles must give at least 0.9 lines a cycle; sign-off's bench instantiates the design as it stands, at 48, and builds without assertions |
| `make own-checks-faults` | each own check run on its bad input in tests/cases/, which it must fail; the sign-off configurations list the same as `[[fault]]`s for release runs |
| `make xcheck`, `make eco-xcheck` | four-state Icarus run from power-on: no control output unknown after reset, and every unit gate shut while the block is idle, on the frozen or the patched RTL |
| `make clock-picture` | the clock tree of build/ipf/cts/ipf.odb drawn into build/ipf/cts/clock_tree.png over the faint outline and macros: each clock buffer and gate is a dot coloured by its level below `clk` (`CLOCK_COLOUR=kind` colours it by role instead), leaf nets are thin lines to the register and SRAM clock pins, upper nets thick ones, and dummy loads are crosses; `make clock-picture-fault` shows it refusing the placed database, which holds no tree |
| `make model` | the two Murphi models of the tracker and reorder protocol, and `make first-reads`, an exhaustive search of the log write buffer over every pattern of log writes and read banks, which must never need a second entry and must hold a read back only after 15 log writes behind the buffered one, and must be seen to fail without that hold (outside CI) |
| `make eco-source`, `eco-function`, `eco-model` | the late change's patch applied to a copy under build/late/src, its function checks in signoff with signoff/ipf_eco.toml, and its pipeline model (eco/README.rst) |

`make ci` takes about 11 minutes on 15 cores. `make signoff` took 4 hours 11 minutes from a clean checkout in release
1.0's seventh run: 1 hour 55 minutes to the frozen design's GDS, 1 hour 18 minutes for the late change's ECO (beside a
release run), and 1 hour for the two sign-off runs, the own checks and the views. Release 1.1's whole run took
1 hour 49 minutes from an empty build folder to the end of `make signoff`, and its release runs about 15 minutes each.
Release 1.2's took 1 hour 58 minutes, and its two release runs 45 minutes side by side. Release 1.3's took
2 hours 14 minutes, and each release run started as soon as its design's own sign-off run had ended.

## Status

RTL freeze is declared at commit `95abb4d`. From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The late change is not an RTL change of the frozen design: it is a patch in eco/
that `make eco-source` applies to a copy. Release 1.2's RTL change (commit `f34ee95`) names the latency run's
failing cases and the idle run with moving data as its reasons. Release 1.3's RTL changes (commits `0846b5e` and
`9344a89`) name the failing latency cases of log writes that meet first reads. Release 1.4's RTL changes (commits `81fb981`
and `639d7be`) name the failing latency cases of one-entry streams and held hits, and the global route report of
the first version's write path.

Release 1.0, closed:

- `SIGNOFF PASS ipf` and `SIGNOFF PASS ipf_eco` from one `make signoff SIGNOFF_ARGS=--record` in a clean checkout
  beside the locked limits, with `lock` read in place, signoff/pending empty, every own check passing on both and
  every hand-off view written for both (runs/signoff_whole.rst, seventh run), and `signoff run --release` passing
  for both on the same build.
- The late change: specified, reviewed (twelve findings, each with its test, in the patched design review), passing
  its function checks as a patch in eco/, and put into the signed-off database as an ECO of 204 cells (0.47%) that
  keeps the outline, pins, pin order, macros and every signed-off cell in place, with its 18 flops on scan chain 6
  (eco/README.rst, runs/late_eco.rst).
- The whole RTL at full size, with all 22 macros, passes the testbench's eleven runs (twelve with the late change),
  100% line and branch coverage and the mutant bars in signoff, gate simulation of both netlists, and the four-state
  check.
- `TRACKER_DEPTH` is 48, set from the first synthesis count (runs/synth_count.rst).
- The floorplan of the specification, with 0.96 um between stacked log banks (runs/route_second.rst).
- The third clock tree (runs/cts_third.rst): insertion delay 322 ps at SS, port register skew 37.6 ps, and the
  clock pin slew aim met once far registers got a leaf of their own.
- The flow times its extracted final database as sign-off does, within 0.5 ps at SS and FF on the frozen design
  (runs/timer_compare.rst).
- Hand-off views for both designs (doc/integration.rst): GDS, abstract, Liberty at SS, TT and FF written one corner
  a session without port drivers, netlists, SPEF, stand-alone SDC for each mode and corner timed alike with the
  committed one, timing and IR drop reports.

Release 1.0, open:

- Design review finding 10: the index and reorder clocks lead their drivers by 47 to 55 ps at FF, but the log
  bank clocks come 15 ps before to 6 ps after their drivers, because their branch takes about 117 ps at FF from
  its feed on the west edge (runs/cts_third.rst). Hold cells on the final database: 4,463. Release 1.1 answers it.
- The hold aim at FF (+5 ps) is not met: +4.6 ps on the frozen design and +4.1 ps on the late change, both on the
  scan hop `miss_in.hold_q[38]` to `[37]/SI`, after routing every wire again. Release 1.1's ECO stage routes only
  what it changes.
- The abstract and the Liberty models have been read back by OpenROAD only; no chip-level flow has used them.
- Sign-off's mutant check counts one survivor in the frozen design's control logic (`reorder.candidate_valid`
  stuck at 1), which the project's four-state check catches (runs/mutants_survivors.rst).

Release 1.1, closed (runs/release11_signoff.rst):

- `SIGNOFF PASS ipf` and `SIGNOFF PASS ipf_eco` from one `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
  `1cb48c9` beside the locked limits, with signoff/pending empty, every own check passing on both and every hand-off
  view written for both, and `signoff run --release` passing for both on the same build (faults 7 of 7 and 3 of 3).
- The clock tree, built from the placement (runs/cts_fourth.rst, with why release 1.0's took 1,218 buffers): 599
  clock buffers, no dummy load, 13 levels, clock power 2.64 mW against 5.66 mW, insertion delay 332.3, 245.1 and
  196.4 ps at SS, TT and FF, port register skew 31.4 ps, register clock pin slew 53.3 ps at TT. A clock driver far
  from its loads reaches them through a buffer half way, and the ECO splits any leaf whose registers read over
  60 ps of slew at SS on the extracted wires (none in this run).
- Every SRAM clock leads its drivers by 62.7 to 74.3 ps at FF at the tree stage (design review findings 10 and 16).
- Scan chains ordered again on the tree, leaf by leaf, with chain ends within 25 ps of the mean clock
  (runs/scan_order.rst): 1,462 hold cells on the frozen design's final database against 4,463 in release 1.0.
- The ECO stage routes only the nets it changes and repairs hold again on their extracted wires; the late change
  does the same and routed 378 nets again, against 21,318 in release 1.0. Hold at FF +8.0 ps, setup at SS +35.2 ps.
- The final stage times each corner in a session of its own (runs/final_timer.rst), which accounts for release
  1.0's 3.7 ps gap on the late change.
- Design review findings 16 to 20, each with its run, in doc/design_review.rst.
- The pin and strap tables of doc/integration.rst come out unchanged from release 1.1's final database.

Release 1.1, open:

- doc/integration.rst: its pin and strap tables are written from release 1.1's final database, but the figures of
  its text (view sizes, instance counts, slack, insertion delay, IR drop and the late change's section) are still
  those of release 1.0's seventh run; the views themselves are release 1.1's (build/handoff/).
- The SRAM clock leads are measured at the tree stage only, on estimated wires; no check reads them on the
  extracted final database.
- The DRT-1231 rounds of the ECO router have not met a real stop in any release 1.1 build.
- Clock buffers (599 against 600) and hold cells (1,462 and 1,487 against 1,500) meet their bars with little room.
- `mk/late_eco.mk` repeats the ECO stage's extraction, hold pass and route lines from the Makefile.

Release 1.2, closed (runs/release12_signoff.rst):

- `SIGNOFF PASS ipf` and `SIGNOFF PASS ipf_eco` from one `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
  `2cc0c5f` beside the locked limits, with signoff/pending empty, every own check passing on both and every hand-off
  view written for both, and `signoff run --release` passing for both on the same build (faults 7 of 7 and 3 of 3).
- RTL change after freeze, for two failing tests of the testbench. A new stream reads in the cycle after its start
  whenever the candidate queue has room: four streams started in consecutive cycles read 7 cycles from miss to
  prefetch (8 before), and streams whose first reads meet log writes read 8 (up to 11 before). The miss word and the
  register request fields load only with a transfer, and idle power reads 7.62% with the data buses moving between
  transfers, which the idle run now does.
- The testbench times new streams started back to back and against log writes in `+test=latency`, and runs at
  `TRACKER_DEPTH` 28 in `make bench-depth28`, which `make ci` runs.
- The clock tree keeps the two new capture gates beside the root and gives the fill gates a buffer of their own
  (runs/release12_build.rst): 590 clock buffers, 1,294 hold cells, port register skew 26.8 ps.
- The ECO router met DRT-1231 in this run and routed on its second attempt with the stopped pin's net taken up.
- The late change's patch is carried onto the repaired RTL, testbench and documents, and applies with no offset or
  fuzz.

Release 1.2, open:

- doc/integration.rst: as for release 1.1, the figures of its text are still those of release 1.0's seventh run;
  the views themselves are release 1.2's (build/handoff/).
- The SRAM clock leads are measured at the tree stage only (57.8 ps at least), on estimated wires.
- Setup at SS is +26.4 ps, against +35.2 in release 1.1, on the launch of a new stream (`hit_pointer` to a stream
  pointer); the first build of the repaired RTL read +7.4 ps on the same logic from `log_head`.
- The depth-28 case reads 0.902 lines a cycle on release 1.1's RTL too, so it does not fail on the RTL before the
  repair, as the other two new cases do.
- `mk/late_eco.mk` repeats the ECO stage's extraction, hold pass and route lines from the Makefile.

Release 1.3, closed (runs/release13_signoff.rst):

- `SIGNOFF PASS ipf` and `SIGNOFF PASS ipf_eco` from one `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
  `1fb59fd` beside the locked limits, with signoff/pending empty, every own check passing on both and every hand-off
  view written for both, and `signoff run --release` passing for both on the same build (faults 7 of 7 and 3 of 3).
- RTL change after freeze, for failing latency cases. Replay loads no read into the bank of the next cycle's log
  write and orders first reads by their wait and by the bank of the write after the next, so no read is refused.
  Every new stream's first prefetch comes 7 to 9 cycles after its miss in the testbench's five start cases and 32
  random bursts (up to 11 before), and `make first-reads` shows the bound of three cycles from start to first read
  for every pattern of log writes, starts and merges while at most four streams start as first reads wait.
- The testbench times first reads against log writes of every second cycle, two first reads in the bank of one
  write, a write that meets three waiting first reads, and random bursts. These cases found a fault in the first
  version of the change (waiting flags cleared on the choice, not the grant), fixed before the release build
  (runs/release13_build.rst).
- An RTL assertion checks that no log read meets a log write; `make bench-depth28` builds with assertions on, and
  the assertion was seen to stop the latency run with the bank check taken out of the read choice.
- doc/integration.rst: every figure of its text and tables is renewed from this run's views and sign-off
  reports, and `scripts/pin_table.py` on the final database writes its pin and strap tables unchanged.
- The comment above the register request fields no longer places their clock gate; the flow places it beside the
  root.
- The late change's patch is carried onto the new files and applies with no offset or fuzz.

Release 1.3, open:

- Setup at SS is +8.0 ps, against +26.4 in release 1.2 and the +20 ps bar of release 1.1's plan (limit 0), on the
  tracker's read by fill tag; the development build of the first version read +23.7 ps.
- A fifth stream that starts while first reads still wait, which needs a stream that ends soon after its first
  read, can read first four cycles after its start (10 cycles from miss to prefetch), as `make first-reads` shows.
  The testbench has no case of it.
- A hit that merges ahead into a stream in the cycle in which the stream's first read is loaded leaves its entries
  to the round robin, so its first prefetch has no bound of its own. This was found by reading the RTL and is not
  simulated.
- Sign-off's bench builds without assertions, so the check that no read meets a write runs only in
  `make bench-depth28`.
- The SRAM clock leads are measured at the tree stage only (44.0 ps at least), on estimated wires.
- The depth-28 case reads 0.902 lines a cycle on the RTL of release 1.1 too, so it does not fail on the RTL before
  release 1.2's repair.
- `mk/late_eco.mk` repeats the ECO stage's extraction, hold pass and route lines from the Makefile.
- doc/design_review.rst still says in its opening paragraph that finding 10 is open, which release 1.1 answered.

Release 1.4, closed:

- RTL change after freeze: the log write buffer. In the testbench's new cases every new stream reads 7 cycles from
  miss to first prefetch, or 9 for a hit held two cycles in `miss_in` (10 to 12 before), and `make first-reads`
  shows that the buffer never needs a second entry and that a read is held back only after 15 log writes behind a
  buffered one.
- The testbench times one-entry streams started in runs of five to sixteen and in random bursts, and hits held in
  `miss_in`, each case failing on release 1.3's RTL.
- `SIGNOFF PASS ipf` on the frozen design, setup +21.8 ps at SS and hold +7.6 ps at FF.
- doc/integration.rst: every figure renewed from this run; the pin and strap tables come out unchanged.
- The late change's patch is carried onto the new files and applies with no offset or fuzz.

Release 1.4, open (signoff/pending):

- The late change fails sign-off: its random test loses records with seeds 1 and 2 on the patched RTL and both
  netlists, and setup at SS misses by 0.7 ps on `btb_ready`. Release 1.3's patched RTL passes the same bench, and
  the log reads were seen to return the logged entries, so the cause is not yet found.
- The clock tree has 630 buffers against the bar of 600 and is 13 levels deep where release 1.3's had 10, so the
  own clock-tree check fails and the release run cannot judge its fault case. The cause was not looked for.
- The release run's `idle_gates_open` fault exited with status 2 and was not examined. The late change's release run
  was not made.
- The run reused the frozen design's stages of a development build instead of starting from an empty build folder.
- A run of at least 15 reads of one log bank in consecutive cycles holds a read back, and a hit held in `miss_in`
  can then take 10 cycles; longer runs of starts in one bank add a cycle each 16 cycles. The testbench has no such
  case.
- The items of release 1.3's open list on merges in the cycle of a first read, the SRAM clock leads, the depth-28
  case, `mk/late_eco.mk` and the design review's opening paragraph still stand.

The block is flat, so the flat timing check across a hierarchy does not apply.
