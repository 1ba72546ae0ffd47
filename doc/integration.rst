Voltri-IPF chip integration
===========================

Voltri-IPF is delivered as a flat hard block of 233.82 x 176.31 um, and the chip places one copy
for each core. Every signal pin is on the north, south or west edge, the supply comes in from the
chip's M8 straps, and one clock drives the whole block. The ports and their protocols are given in
"Voltri-IPF interface", and the block's design in "Voltri-IPF specification".

The views are written by ``make handoff`` from the final database into ``build/handoff/ipf/``, and
those of the late change from its ECO database into ``build/handoff/ipf_eco/``. ``make signoff``
writes both, and so does ``make handoff`` after it, so that the drop report is sign-off's own. The target fails if a view
can't be written or read back, and ``handoff.txt`` in the same folder lists every file with its
size, the worst slack of each mode and corner, the insertion delay without a driver and the IR drop.
The abstract and the models have been read back by OpenROAD only, and no chip-level flow has used
them yet.

The views and figures in this guide are release 1.4's. They were written by ``make signoff`` in
release 1.4's whole run, on the build of commit afa954f recorded in "Release 1.4 sign-off".
Sign-off read ``SIGNOFF PASS`` on the frozen design, and the late change did not pass on this
build (section "Late change"). The frozen design's final database has sha256 ``7a6273d65eed``, and
the hand-off sessions time it as sign-off did. Its worst setup slack is +21.8 ps at SS, +202.5 ps at
TT and +274.1 ps at FF in the functional mode, and its worst hold slack is +15.8, +12.1 and +7.6 ps
at the same corners in both modes.


Views
-----

==========================  =============  ===========================================================
File                        Size           Contents
==========================  =============  ===========================================================
``ipf.gds``                 92 MB          layout, with the SRAMs as empty cells
``ipf.lef``                 155 kB         abstract: pins, supply straps, obstructions on M1 to M7
``ipf.v``                   4.8 MB         netlist without taps and fill (38,893 instances)
``ipf_physical.v``          40 MB          netlist of every cell with its supply pins (565,642
                                           instances, 526,749 of them taps and fill)
``liberty/ipf_SS.lib``      0.74 MB        timing model at SS, and the same at TT and FF
``spef/ipf_SS.spef``        79 MB          parasitics, and the same at TT and FF
``sdc/ipf_func_SS.sdc``     4.7 kB         constraints of the functional mode at SS, and for each
                                           other mode and corner
``scan_chains.txt``         0.3 MB         flops of each scan chain in shift order
``reports/``                               worst setup and hold path for each mode and corner, and
                                           the static IR drop
==========================  =============  ===========================================================

The SPEF is one extraction, written under each corner's name. ASAP7 has one set of extraction
rules, so sign-off also reads the same parasitics at SS, TT and FF.


Placing a copy
--------------

The abstract is a ``CLASS BLOCK`` macro with one obstruction on each layer from M1 to M7. Each covers
the block from its west edge to the east edge of its last ``VSS`` strap (x = 231.932 um), so a strip
1.9 um wide along the east edge is open on M1 to M7. The layout has no shape in that strip. M8 and
M9 are free for the chip's own routing and its supply straps. Signal pins are 0.3 um deep at the die
edge, on M5 along the north and south edges and on M4 along the west edge. Nothing connects on the
east edge. The pin table at the end of this guide lists every pin in order.

The pins sit on the block's tracks, which start 0.012 um from its lower left corner with a pitch of
0.048 um on both M4 and M5. Place each copy so that the chip's M4 and M5 tracks pass through the pin
centres. Mirroring a copy moves its pins off that phase, so shift a mirrored copy's origin until
the pin centres are back on the tracks.


Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power gating. Both come up as
straps on M7 that run the full height of the core:

.. begin generated supplies

.. Written by scripts/pin_table.py from build/ipf/final/ipf.odb (sha256 7a6273d65eed); run it again rather than edit.

===  =====  ======  ============  ===========  ==========  ==========  ================
Net  Layer  Straps  First x (um)  Last x (um)  Pitch (um)  Width (um)  y (um)
===  =====  ======  ============  ===========  ==========  ==========  ================
VDD  M7     21      5.948         221.948      10.800      0.544       2.151 to 174.159
VSS  M7     22      4.860         231.660      10.800      0.544       2.151 to 174.159
===  =====  ======  ============  ===========  ==========  ==========  ================

.. end generated supplies

Feed them from M8 straps that run east to west on a 20 um pitch, ``VDD`` at 5, 25, 45 ... um and
``VSS`` at 15, 35, 55 ... um above the block's south edge, with a via stack at every crossing. The
IR drop in the hand-off rests on exactly those feed points and treats the chip's grid above them as
ideal.

The drop is static, at TT. Each ``fakeram_256x64`` draws 2 mW and each other macro 3.5 mW on top of
its Liberty power, as sign-off assumes. When sign-off has run on the same database, its report is
copied, and the cells then draw the power of the workload run. Otherwise the flow's own analysis
runs, with the cells at the timer's default activity.

On the database named above the drop is sign-off's, against its limit of 3%:

=======  ========  =========  ===========================
Net      Drop (%)  Drop (mV)  Worst at
=======  ========  =========  ===========================
``VDD``  2.21      15.5       ``reorder.bank[2].ram.ram``
``VSS``  2.52      17.6       ``reorder.bank[3].ram.ram``
=======  ========  =========  ===========================

The block draws 126.8 mW on the workload, 114.2 mW of it in the macros.


Clock
-----

``clk`` enters on the west edge and drives one tree. The clock reaches the flops this long after
the ``clk`` pin, in the functional mode with no driver on the pin:

======  =========  =====  ========  =========================
Corner  Mean (ps)  Least  Greatest  Mean with a BUFx4 driver
======  =========  =====  ========  =========================
SS      300.3      272.6  393.5     327.1
TT      223.4      201.9  292.9     240.1
FF      179.9      161.4  234.5     191.8
======  =========  =====  ========  =========================

These are the sessions that wrote the timing models, on the database named above. The last column
comes from the sessions with the sign-off constraints, which put a ``BUFx4_ASAP7_75t_R`` on every
input. Deliver the clock to the block's pin early by the mean insertion delay, so that its flops
are clocked with the neighbours' registers. The pin loads the chip's clock net with 8.7 fF at SS
and 9.6 fF at FF, as the timing models give it.


Timing views
------------

The Liberty models are written by ``write_timing_model``, in one session for each corner, on the
extracted parasitics and with the clock propagated. The insertion delay above is therefore inside
every arc, which makes the hold constraints at the inputs large (up to 213 ps at SS). The models
hold the functional mode with ``scan_en`` at 0, so ``scan_en`` has no arcs. They carry no derate,
because the tool writes them without one, so derate the block as a cell at the top. No driving
cell was set on the ports, since the tool would count its delay into every arc.

The constraints are written for each mode and corner from the committed SDC files. Sign-off builds
the shift mode from ``constraints/shift.sdc`` and the functional mode from ``constraints/func.sdc``,
and both count their port budgets from the register whose clock arrives nearest the mean of all
flops. The committed files find that register as the layout is read, with a procedure that comes with
the sign-off tools (``/opt/signoff/sdc.tcl``). The hand-off files
need no such procedure, because they name the register that it picks on this database at that
corner, and they propagate the clock. Use each file only with its own corner. ``make handoff``
times each mode and corner with both files and stops if a worst slack differs by more than 0.05 ps,
overall or on the paths from the inputs or to the outputs.
``make handoff-sdc-fault`` shows that this comparison fails when the budgets count from the latest
flop instead.

If you time the shift mode in OpenSTA with the kit's own Liberty, the flops behind the clock gates
lose their clock. With ``scan_en`` at 1 the timer finds the condition on the gate's falling clock arc
true and turns off the rising arc beside it. The hand-off sessions read run-time copies of the
kit's sequential libraries without that condition, so that every flop is clocked in both modes.


Port budgets
------------

An external delay is the time that the chip takes outside the block, counted from the mean clock
arrival at the block's flops. The block has the rest of the 1,111 ps cycle, less 33 ps of setup
uncertainty. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every
output drives 4 fF.

=====  =======================================  ========  ========
Mode   Ports                                    External  Inside
=====  =======================================  ========  ========
func   ``miss_*``, ``btb_*``                    450 ps    628 ps
func   ``fill_*``                               610 ps    468 ps
func   ``prefetch_*``                           560 ps    518 ps
func   ``reg_*``                                560 ps    518 ps
func   ``rst_n``, ``scan_in``, ``scan_out``     560 ps    518 ps
func   ``scan_en``                              0 ps      1,078 ps
shift  every port                               5,000 ps  4,967 ps
=====  =======================================  ========  ========

The least external delay is 0 on every port. Data at a port may change at the mean clock edge of
the block's flops and no earlier, so the chip must not launch it before that edge.


Reset and scan
--------------

``rst_n`` is synchronous and active low. Drive it from the core's reset logic beside the register
port, from a register on ``clk``. The block registers it twice, and the first register sits 4 um
in from the west edge. What the ports do around both edges of the reset is given in "Voltri-IPF
interface", section "Reset".

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` through 924 or 925 flops each, in
the order of ``scan_chains.txt``. Every scan flop passes its bit on inverted, because ASAP7 scan
flops have only an inverted output. Shift at 100 MHz on ``clk`` with ``scan_en`` high, which also
holds every SRAM enable low, and hold ``scan_en`` low in functional operation. The timing models give
``scan_en`` no arcs, so time its net at the chip as a static signal within the shift budget. The
chain ends sit on the west edge with 5,000 ps outside in shift, which leaves room for long wires to
the chip's scan pins.


Late change
-----------

The late change (a context filter at record release, counted in ``STATUS[31:16]``) is built as an
ECO on the frozen design's signed-off database, and it has a sign-off of its own
(``signoff run signoff/ipf_eco.toml``). It does not pass that sign-off on this build. The
testbench's random test loses a record whose context matched ``CONTEXT`` with seeds 1 and 2, in RTL
and in gate-level simulation, and setup at SS misses by 0.7 ps on the path given under "Timing"
below. Its views are in ``build/handoff/ipf_eco/``, with the same files and names as the frozen
design's. They come from the same run as the figures above, on the ECO database with sha256
``85ea80db478f``. Sign-off's ``frozen`` check found no change to the outline, the pins, the pin
order, the placement of any signed-off cell or the clock tree other than the 18 new flops on its
leaves, and ``scripts/pin_table.py`` writes the pin and strap tables of this guide unchanged from
it. So a copy of either design places, connects and is fed alike, and the abstracts differ in no
pin.

What differs for chip integration:

* Function. ``STATUS[31:16]`` counts the records dropped because their context did not match
  ``CONTEXT``, and software must write ``CONTEXT`` after every reset before it wants records, since
  the register is 0 after reset. The rules are in the late change's interface document (``make
  eco-source`` writes it to ``build/late/src/doc/interface.rst``), section "Context filter".
* Scan. Chain 6 has 943 flops (925 in the frozen design), so shifting it takes 18 more cycles.
  The other seven chains are unchanged. ``scan_chains.txt`` of the late change gives the order.
  Chain 6 still passes its bit on inverted.
* Timing. ``btb_ready`` now also reaches the clock gates of ``btb_record`` and the output skid's
  spare entry through one more gate. The path to the enable of the ``btb_record`` clock gate is
  the late change's worst setup path at SS and TT, and at SS it misses by 0.7 ps. That gate is
  clocked 168.5 ps before the budget reference and needs 56.6 ps of setup, which leaves 402.9 ps
  of the 628 ps that the budget gives the ``btb_*`` ports, and the path takes 403.6 ps. The worst
  slack of each mode and corner with the hand-off SDC:

  =====  ======  ==========  =======  =================================
  Mode   Corner  Setup       Hold     Budget reference
  =====  ======  ==========  =======  =================================
  func   SS      -0.7 ps     15.8 ps  ``tracker.entry_q[12][54]``
  func   TT      197.8 ps    12.1 ps  ``replay.queue_q[1][17]``
  func   FF      273.9 ps    7.6 ps   ``predecoder.target_low_q[271]``
  shift  SS      4,338.3 ps  15.8 ps  as func
  shift  TT      4,536.8 ps  12.1 ps  as func
  shift  FF      4,646.8 ps  7.6 ps   as func
  =====  ======  ==========  =======  =================================

* Clock. Insertion delay without a port driver is 300.4, 223.5 and 180.1 ps at SS, TT and FF
  (least 272.6, 201.9 and 161.4, greatest 393.5, 292.9 and 234.5 ps, over 7,415 flops), within
  0.2 ps of the frozen design's. With a ``BUFx4`` driver sign-off reads 327.2, 240.2 and 191.9 ps.
* Supply. Sign-off's static drop is 2.21% on ``VDD`` and 2.52% on ``VSS``, at the same macros, on
  126.9 mW of workload power, 114.2 mW of it in the macros.
* Size of the views. The netlist without taps and fill has 39,096 instances, the one with them
  564,995. The GDS is 92.4 MB and each SPEF 80 MB.

The late change's views rest on the same abstract SRAM models as the frozen design's, and are
estimates in the same places (section "Estimates").


Estimates
---------

The SRAM macros are abstract models with a typical Liberty view only, so these views are estimates:

* the Liberty models and the timing reports, in every path through an SRAM. Sign-off derates those
  paths by 10%, and the models carry no derate at all.
* the IR drop, which rests on the assumed macro power.
* the GDS, in which the SRAMs are empty cells.
* the abstract, as far as the SRAMs go. Their own abstracts occupy M1 to M4, under the block's
  obstructions on M1 to M7, so the abstract holds only as long as a real SRAM stays below M8.

The netlists, the SPEF of the block's own wires and the pin positions do not rest on the SRAM
models.


Pin table
---------

The signal pins are listed edge by edge, north, east, south and west, each from its lower
coordinate up. Positions are pin centres from the block's lower left corner.

.. begin generated pins

.. Written by scripts/pin_table.py from build/ipf/final/ipf.odb (sha256 7a6273d65eed); run it again rather than edit.

=================  =========  =====  =====  =======  =======
Pin                Direction  Edge   Layer  x (um)   y (um)
=================  =========  =====  =====  =======  =======
btb_ready          input      north  M5     4.188    176.160
btb_record[0]      output     north  M5     4.620    176.160
btb_record[1]      output     north  M5     5.052    176.160
btb_record[2]      output     north  M5     5.484    176.160
btb_record[3]      output     north  M5     5.916    176.160
btb_record[4]      output     north  M5     6.348    176.160
btb_record[5]      output     north  M5     6.780    176.160
btb_record[6]      output     north  M5     7.212    176.160
btb_record[7]      output     north  M5     7.644    176.160
btb_record[8]      output     north  M5     8.076    176.160
btb_record[9]      output     north  M5     8.508    176.160
btb_record[10]     output     north  M5     8.940    176.160
btb_record[11]     output     north  M5     9.372    176.160
btb_record[12]     output     north  M5     9.756    176.160
btb_record[13]     output     north  M5     10.188   176.160
btb_record[14]     output     north  M5     10.620   176.160
btb_record[15]     output     north  M5     11.052   176.160
btb_record[16]     output     north  M5     11.484   176.160
btb_record[17]     output     north  M5     11.916   176.160
btb_record[18]     output     north  M5     12.348   176.160
btb_record[19]     output     north  M5     12.780   176.160
btb_record[20]     output     north  M5     13.212   176.160
btb_record[21]     output     north  M5     13.644   176.160
btb_record[22]     output     north  M5     14.076   176.160
btb_record[23]     output     north  M5     14.508   176.160
btb_record[24]     output     north  M5     14.940   176.160
btb_record[25]     output     north  M5     15.372   176.160
btb_record[26]     output     north  M5     15.804   176.160
btb_record[27]     output     north  M5     16.236   176.160
btb_record[28]     output     north  M5     16.668   176.160
btb_record[29]     output     north  M5     17.100   176.160
btb_record[30]     output     north  M5     17.532   176.160
btb_record[31]     output     north  M5     17.964   176.160
btb_record[32]     output     north  M5     18.396   176.160
btb_record[33]     output     north  M5     18.828   176.160
btb_record[34]     output     north  M5     19.260   176.160
btb_record[35]     output     north  M5     19.644   176.160
btb_record[36]     output     north  M5     20.076   176.160
btb_record[37]     output     north  M5     20.508   176.160
btb_record[38]     output     north  M5     20.940   176.160
btb_record[39]     output     north  M5     21.372   176.160
btb_record[40]     output     north  M5     21.804   176.160
btb_record[41]     output     north  M5     22.236   176.160
btb_record[42]     output     north  M5     22.668   176.160
btb_record[43]     output     north  M5     23.100   176.160
btb_record[44]     output     north  M5     23.532   176.160
btb_record[45]     output     north  M5     23.964   176.160
btb_record[46]     output     north  M5     24.396   176.160
btb_record[47]     output     north  M5     24.828   176.160
btb_record[48]     output     north  M5     25.260   176.160
btb_record[49]     output     north  M5     25.692   176.160
btb_record[50]     output     north  M5     26.124   176.160
btb_record[51]     output     north  M5     26.556   176.160
btb_record[52]     output     north  M5     26.988   176.160
btb_record[53]     output     north  M5     27.420   176.160
btb_record[54]     output     north  M5     27.852   176.160
btb_record[55]     output     north  M5     28.284   176.160
btb_record[56]     output     north  M5     28.716   176.160
btb_record[57]     output     north  M5     29.148   176.160
btb_record[58]     output     north  M5     29.532   176.160
btb_record[59]     output     north  M5     29.964   176.160
btb_record[60]     output     north  M5     30.396   176.160
btb_record[61]     output     north  M5     30.828   176.160
btb_record[62]     output     north  M5     31.260   176.160
btb_record[63]     output     north  M5     31.692   176.160
btb_record[64]     output     north  M5     32.124   176.160
btb_record[65]     output     north  M5     32.556   176.160
btb_record[66]     output     north  M5     32.988   176.160
btb_record[67]     output     north  M5     33.420   176.160
btb_record[68]     output     north  M5     33.852   176.160
btb_record[69]     output     north  M5     34.284   176.160
btb_record[70]     output     north  M5     34.716   176.160
btb_record[71]     output     north  M5     35.148   176.160
btb_record[72]     output     north  M5     35.580   176.160
btb_record[73]     output     north  M5     36.012   176.160
btb_record[74]     output     north  M5     36.444   176.160
btb_record[75]     output     north  M5     36.876   176.160
btb_record[76]     output     north  M5     37.308   176.160
btb_record[77]     output     north  M5     37.740   176.160
btb_record[78]     output     north  M5     38.172   176.160
btb_record[79]     output     north  M5     38.604   176.160
btb_record[80]     output     north  M5     39.036   176.160
btb_record[81]     output     north  M5     39.420   176.160
btb_record[82]     output     north  M5     39.852   176.160
btb_record[83]     output     north  M5     40.284   176.160
btb_record[84]     output     north  M5     40.716   176.160
btb_record[85]     output     north  M5     41.148   176.160
btb_record[86]     output     north  M5     41.580   176.160
btb_record[87]     output     north  M5     42.012   176.160
btb_record[88]     output     north  M5     42.444   176.160
btb_record[89]     output     north  M5     42.876   176.160
btb_record[90]     output     north  M5     43.308   176.160
btb_record[91]     output     north  M5     43.740   176.160
btb_record[92]     output     north  M5     44.172   176.160
btb_record[93]     output     north  M5     44.604   176.160
btb_record[94]     output     north  M5     45.036   176.160
btb_record[95]     output     north  M5     45.468   176.160
btb_record[96]     output     north  M5     45.900   176.160
btb_record[97]     output     north  M5     46.332   176.160
btb_record[98]     output     north  M5     46.764   176.160
btb_record[99]     output     north  M5     47.196   176.160
btb_record[100]    output     north  M5     47.628   176.160
btb_record[101]    output     north  M5     48.060   176.160
btb_record[102]    output     north  M5     48.492   176.160
btb_record[103]    output     north  M5     48.876   176.160
btb_record[104]    output     north  M5     49.308   176.160
btb_record[105]    output     north  M5     49.740   176.160
btb_record[106]    output     north  M5     50.172   176.160
btb_record[107]    output     north  M5     50.604   176.160
btb_record[108]    output     north  M5     51.036   176.160
btb_record[109]    output     north  M5     51.468   176.160
btb_record[110]    output     north  M5     51.900   176.160
btb_record[111]    output     north  M5     52.332   176.160
btb_record[112]    output     north  M5     52.764   176.160
btb_record[113]    output     north  M5     53.196   176.160
btb_record[114]    output     north  M5     53.628   176.160
btb_record[115]    output     north  M5     54.060   176.160
btb_record[116]    output     north  M5     54.492   176.160
btb_record[117]    output     north  M5     54.924   176.160
btb_record[118]    output     north  M5     55.356   176.160
btb_record[119]    output     north  M5     55.788   176.160
btb_record[120]    output     north  M5     56.220   176.160
btb_record[121]    output     north  M5     56.652   176.160
btb_record[122]    output     north  M5     57.084   176.160
btb_record[123]    output     north  M5     57.516   176.160
btb_record[124]    output     north  M5     57.948   176.160
btb_record[125]    output     north  M5     58.380   176.160
btb_record[126]    output     north  M5     58.764   176.160
btb_record[127]    output     north  M5     59.196   176.160
btb_record[128]    output     north  M5     59.628   176.160
btb_record[129]    output     north  M5     60.060   176.160
btb_record[130]    output     north  M5     60.492   176.160
btb_record[131]    output     north  M5     60.924   176.160
btb_record[132]    output     north  M5     61.356   176.160
btb_record[133]    output     north  M5     61.788   176.160
btb_record[134]    output     north  M5     62.220   176.160
btb_record[135]    output     north  M5     62.652   176.160
btb_record[136]    output     north  M5     63.084   176.160
btb_record[137]    output     north  M5     63.516   176.160
btb_record[138]    output     north  M5     63.948   176.160
btb_record[139]    output     north  M5     64.380   176.160
btb_record[140]    output     north  M5     64.812   176.160
btb_record[141]    output     north  M5     65.244   176.160
btb_record[142]    output     north  M5     65.676   176.160
btb_record[143]    output     north  M5     66.108   176.160
btb_record[144]    output     north  M5     66.540   176.160
btb_record[145]    output     north  M5     66.972   176.160
btb_record[146]    output     north  M5     67.404   176.160
btb_record[147]    output     north  M5     67.836   176.160
btb_record[148]    output     north  M5     68.268   176.160
btb_record[149]    output     north  M5     68.652   176.160
btb_record[150]    output     north  M5     69.084   176.160
btb_record[151]    output     north  M5     69.516   176.160
btb_record[152]    output     north  M5     69.948   176.160
btb_record[153]    output     north  M5     70.380   176.160
btb_record[154]    output     north  M5     70.812   176.160
btb_record[155]    output     north  M5     71.244   176.160
btb_record[156]    output     north  M5     71.676   176.160
btb_record[157]    output     north  M5     72.108   176.160
btb_record[158]    output     north  M5     72.540   176.160
btb_record[159]    output     north  M5     72.972   176.160
btb_record[160]    output     north  M5     73.404   176.160
btb_record[161]    output     north  M5     73.836   176.160
btb_record[162]    output     north  M5     74.268   176.160
btb_record[163]    output     north  M5     74.700   176.160
btb_record[164]    output     north  M5     75.132   176.160
btb_record[165]    output     north  M5     75.564   176.160
btb_record[166]    output     north  M5     75.996   176.160
btb_record[167]    output     north  M5     76.428   176.160
btb_record[168]    output     north  M5     76.860   176.160
btb_record[169]    output     north  M5     77.292   176.160
btb_record[170]    output     north  M5     77.724   176.160
btb_record[171]    output     north  M5     78.108   176.160
btb_record[172]    output     north  M5     78.540   176.160
btb_record[173]    output     north  M5     78.972   176.160
btb_record[174]    output     north  M5     79.404   176.160
btb_record[175]    output     north  M5     79.836   176.160
btb_record[176]    output     north  M5     80.268   176.160
btb_record[177]    output     north  M5     80.700   176.160
btb_record[178]    output     north  M5     81.132   176.160
btb_record[179]    output     north  M5     81.564   176.160
btb_record[180]    output     north  M5     81.996   176.160
btb_record[181]    output     north  M5     82.428   176.160
btb_record[182]    output     north  M5     82.860   176.160
btb_record[183]    output     north  M5     83.292   176.160
btb_record[184]    output     north  M5     83.724   176.160
btb_record[185]    output     north  M5     84.156   176.160
btb_record[186]    output     north  M5     84.588   176.160
btb_record[187]    output     north  M5     85.020   176.160
btb_record[188]    output     north  M5     85.452   176.160
btb_record[189]    output     north  M5     85.884   176.160
btb_record[190]    output     north  M5     86.316   176.160
btb_record[191]    output     north  M5     86.748   176.160
btb_record[192]    output     north  M5     87.180   176.160
btb_record[193]    output     north  M5     87.612   176.160
btb_record[194]    output     north  M5     87.996   176.160
btb_record[195]    output     north  M5     88.428   176.160
btb_record[196]    output     north  M5     88.860   176.160
btb_record[197]    output     north  M5     89.292   176.160
btb_record[198]    output     north  M5     89.724   176.160
btb_record[199]    output     north  M5     90.156   176.160
btb_record[200]    output     north  M5     90.588   176.160
btb_record[201]    output     north  M5     91.020   176.160
btb_record[202]    output     north  M5     91.452   176.160
btb_record[203]    output     north  M5     91.884   176.160
btb_record[204]    output     north  M5     92.316   176.160
btb_record[205]    output     north  M5     92.748   176.160
btb_record[206]    output     north  M5     93.180   176.160
btb_record[207]    output     north  M5     93.612   176.160
btb_record[208]    output     north  M5     94.044   176.160
btb_record[209]    output     north  M5     94.476   176.160
btb_record[210]    output     north  M5     94.908   176.160
btb_record[211]    output     north  M5     95.340   176.160
btb_record[212]    output     north  M5     95.772   176.160
btb_record[213]    output     north  M5     96.204   176.160
btb_record[214]    output     north  M5     96.636   176.160
btb_record[215]    output     north  M5     97.068   176.160
btb_record[216]    output     north  M5     97.500   176.160
btb_record[217]    output     north  M5     97.884   176.160
btb_record[218]    output     north  M5     98.316   176.160
btb_record[219]    output     north  M5     98.748   176.160
btb_record[220]    output     north  M5     99.180   176.160
btb_record[221]    output     north  M5     99.612   176.160
btb_record[222]    output     north  M5     100.044  176.160
btb_record[223]    output     north  M5     100.476  176.160
btb_record[224]    output     north  M5     100.908  176.160
btb_record[225]    output     north  M5     101.340  176.160
btb_record[226]    output     north  M5     101.772  176.160
btb_record[227]    output     north  M5     102.204  176.160
btb_record[228]    output     north  M5     102.636  176.160
btb_record[229]    output     north  M5     103.068  176.160
btb_record[230]    output     north  M5     103.500  176.160
btb_record[231]    output     north  M5     103.932  176.160
btb_record[232]    output     north  M5     104.364  176.160
btb_record[233]    output     north  M5     104.796  176.160
btb_record[234]    output     north  M5     105.228  176.160
btb_record[235]    output     north  M5     105.660  176.160
btb_record[236]    output     north  M5     106.092  176.160
btb_record[237]    output     north  M5     106.524  176.160
btb_record[238]    output     north  M5     106.956  176.160
btb_record[239]    output     north  M5     107.340  176.160
btb_record[240]    output     north  M5     107.772  176.160
btb_record[241]    output     north  M5     108.204  176.160
btb_record[242]    output     north  M5     108.636  176.160
btb_record[243]    output     north  M5     109.068  176.160
btb_record[244]    output     north  M5     109.500  176.160
btb_record[245]    output     north  M5     109.932  176.160
btb_record[246]    output     north  M5     110.364  176.160
btb_record[247]    output     north  M5     110.796  176.160
btb_record[248]    output     north  M5     111.228  176.160
btb_record[249]    output     north  M5     111.660  176.160
btb_record[250]    output     north  M5     112.092  176.160
btb_record[251]    output     north  M5     112.524  176.160
btb_record[252]    output     north  M5     112.956  176.160
btb_record[253]    output     north  M5     113.388  176.160
btb_record[254]    output     north  M5     113.820  176.160
btb_record[255]    output     north  M5     114.252  176.160
btb_valid          output     north  M5     114.684  176.160
miss_context[0]    input      north  M5     119.724  176.160
miss_context[1]    input      north  M5     121.404  176.160
miss_context[2]    input      north  M5     123.084  176.160
miss_context[3]    input      north  M5     124.764  176.160
miss_context[4]    input      north  M5     126.444  176.160
miss_context[5]    input      north  M5     128.124  176.160
miss_context[6]    input      north  M5     129.804  176.160
miss_context[7]    input      north  M5     131.484  176.160
miss_context[8]    input      north  M5     133.164  176.160
miss_context[9]    input      north  M5     134.844  176.160
miss_context[10]   input      north  M5     136.524  176.160
miss_context[11]   input      north  M5     138.204  176.160
miss_context[12]   input      north  M5     139.884  176.160
miss_context[13]   input      north  M5     141.564  176.160
miss_context[14]   input      north  M5     143.244  176.160
miss_context[15]   input      north  M5     144.924  176.160
miss_kind[0]       input      north  M5     146.604  176.160
miss_kind[1]       input      north  M5     148.284  176.160
miss_line[0]       input      north  M5     149.964  176.160
miss_line[1]       input      north  M5     151.644  176.160
miss_line[2]       input      north  M5     153.324  176.160
miss_line[3]       input      north  M5     155.004  176.160
miss_line[4]       input      north  M5     156.684  176.160
miss_line[5]       input      north  M5     158.364  176.160
miss_line[6]       input      north  M5     160.044  176.160
miss_line[7]       input      north  M5     161.724  176.160
miss_line[8]       input      north  M5     163.404  176.160
miss_line[9]       input      north  M5     165.084  176.160
miss_line[10]      input      north  M5     166.764  176.160
miss_line[11]      input      north  M5     168.444  176.160
miss_line[12]      input      north  M5     170.124  176.160
miss_line[13]      input      north  M5     171.804  176.160
miss_line[14]      input      north  M5     173.484  176.160
miss_line[15]      input      north  M5     175.164  176.160
miss_line[16]      input      north  M5     176.844  176.160
miss_line[17]      input      north  M5     178.524  176.160
miss_line[18]      input      north  M5     180.204  176.160
miss_line[19]      input      north  M5     181.884  176.160
miss_line[20]      input      north  M5     183.564  176.160
miss_line[21]      input      north  M5     185.244  176.160
miss_line[22]      input      north  M5     186.924  176.160
miss_line[23]      input      north  M5     188.604  176.160
miss_line[24]      input      north  M5     190.284  176.160
miss_line[25]      input      north  M5     191.964  176.160
miss_line[26]      input      north  M5     193.644  176.160
miss_line[27]      input      north  M5     195.324  176.160
miss_line[28]      input      north  M5     197.004  176.160
miss_line[29]      input      north  M5     198.732  176.160
miss_line[30]      input      north  M5     200.412  176.160
miss_line[31]      input      north  M5     202.092  176.160
miss_line[32]      input      north  M5     203.772  176.160
miss_line[33]      input      north  M5     205.452  176.160
miss_line[34]      input      north  M5     207.132  176.160
miss_line[35]      input      north  M5     208.812  176.160
miss_line[36]      input      north  M5     210.492  176.160
miss_line[37]      input      north  M5     212.172  176.160
miss_line[38]      input      north  M5     213.852  176.160
miss_line[39]      input      north  M5     215.532  176.160
miss_line[40]      input      north  M5     217.212  176.160
miss_line[41]      input      north  M5     218.892  176.160
miss_ready         output     north  M5     220.572  176.160
miss_slot[0]       input      north  M5     222.252  176.160
miss_slot[1]       input      north  M5     223.932  176.160
miss_slot[2]       input      north  M5     225.612  176.160
miss_slot[3]       input      north  M5     227.292  176.160
miss_valid         input      north  M5     228.972  176.160
fill_data[0]       input      south  M5     4.044    0.150
fill_data[1]       input      south  M5     4.236    0.150
fill_data[2]       input      south  M5     4.428    0.150
fill_data[3]       input      south  M5     4.620    0.150
fill_data[4]       input      south  M5     4.764    0.150
fill_data[5]       input      south  M5     4.956    0.150
fill_data[6]       input      south  M5     5.148    0.150
fill_data[7]       input      south  M5     5.292    0.150
fill_data[8]       input      south  M5     5.484    0.150
fill_data[9]       input      south  M5     5.676    0.150
fill_data[10]      input      south  M5     5.868    0.150
fill_data[11]      input      south  M5     6.012    0.150
fill_data[12]      input      south  M5     6.204    0.150
fill_data[13]      input      south  M5     6.396    0.150
fill_data[14]      input      south  M5     6.540    0.150
fill_data[15]      input      south  M5     6.732    0.150
fill_data[16]      input      south  M5     6.924    0.150
fill_data[17]      input      south  M5     7.116    0.150
fill_data[18]      input      south  M5     7.260    0.150
fill_data[19]      input      south  M5     7.452    0.150
fill_data[20]      input      south  M5     7.644    0.150
fill_data[21]      input      south  M5     7.788    0.150
fill_data[22]      input      south  M5     7.980    0.150
fill_data[23]      input      south  M5     8.172    0.150
fill_data[24]      input      south  M5     8.364    0.150
fill_data[25]      input      south  M5     8.508    0.150
fill_data[26]      input      south  M5     8.700    0.150
fill_data[27]      input      south  M5     8.892    0.150
fill_data[28]      input      south  M5     9.036    0.150
fill_data[29]      input      south  M5     9.228    0.150
fill_data[30]      input      south  M5     9.420    0.150
fill_data[31]      input      south  M5     9.612    0.150
fill_data[32]      input      south  M5     9.756    0.150
fill_data[33]      input      south  M5     9.948    0.150
fill_data[34]      input      south  M5     10.140   0.150
fill_data[35]      input      south  M5     10.284   0.150
fill_data[36]      input      south  M5     10.476   0.150
fill_data[37]      input      south  M5     10.668   0.150
fill_data[38]      input      south  M5     10.812   0.150
fill_data[39]      input      south  M5     11.004   0.150
fill_data[40]      input      south  M5     11.196   0.150
fill_data[41]      input      south  M5     11.388   0.150
fill_data[42]      input      south  M5     11.532   0.150
fill_data[43]      input      south  M5     11.724   0.150
fill_data[44]      input      south  M5     11.916   0.150
fill_data[45]      input      south  M5     12.060   0.150
fill_data[46]      input      south  M5     12.252   0.150
fill_data[47]      input      south  M5     12.444   0.150
fill_data[48]      input      south  M5     12.636   0.150
fill_data[49]      input      south  M5     12.780   0.150
fill_data[50]      input      south  M5     12.972   0.150
fill_data[51]      input      south  M5     13.164   0.150
fill_data[52]      input      south  M5     13.308   0.150
fill_data[53]      input      south  M5     13.500   0.150
fill_data[54]      input      south  M5     13.692   0.150
fill_data[55]      input      south  M5     13.884   0.150
fill_data[56]      input      south  M5     14.028   0.150
fill_data[57]      input      south  M5     14.220   0.150
fill_data[58]      input      south  M5     14.412   0.150
fill_data[59]      input      south  M5     14.556   0.150
fill_data[60]      input      south  M5     14.748   0.150
fill_data[61]      input      south  M5     14.940   0.150
fill_data[62]      input      south  M5     15.132   0.150
fill_data[63]      input      south  M5     15.276   0.150
fill_data[64]      input      south  M5     15.468   0.150
fill_data[65]      input      south  M5     15.660   0.150
fill_data[66]      input      south  M5     15.804   0.150
fill_data[67]      input      south  M5     15.996   0.150
fill_data[68]      input      south  M5     16.188   0.150
fill_data[69]      input      south  M5     16.380   0.150
fill_data[70]      input      south  M5     16.524   0.150
fill_data[71]      input      south  M5     16.716   0.150
fill_data[72]      input      south  M5     16.908   0.150
fill_data[73]      input      south  M5     17.052   0.150
fill_data[74]      input      south  M5     17.244   0.150
fill_data[75]      input      south  M5     17.436   0.150
fill_data[76]      input      south  M5     17.628   0.150
fill_data[77]      input      south  M5     17.772   0.150
fill_data[78]      input      south  M5     17.964   0.150
fill_data[79]      input      south  M5     18.156   0.150
fill_data[80]      input      south  M5     18.300   0.150
fill_data[81]      input      south  M5     18.492   0.150
fill_data[82]      input      south  M5     18.684   0.150
fill_data[83]      input      south  M5     18.876   0.150
fill_data[84]      input      south  M5     19.020   0.150
fill_data[85]      input      south  M5     19.212   0.150
fill_data[86]      input      south  M5     19.404   0.150
fill_data[87]      input      south  M5     19.548   0.150
fill_data[88]      input      south  M5     19.740   0.150
fill_data[89]      input      south  M5     19.932   0.150
fill_data[90]      input      south  M5     20.076   0.150
fill_data[91]      input      south  M5     20.268   0.150
fill_data[92]      input      south  M5     20.460   0.150
fill_data[93]      input      south  M5     20.652   0.150
fill_data[94]      input      south  M5     20.796   0.150
fill_data[95]      input      south  M5     20.988   0.150
fill_data[96]      input      south  M5     21.180   0.150
fill_data[97]      input      south  M5     21.324   0.150
fill_data[98]      input      south  M5     21.516   0.150
fill_data[99]      input      south  M5     21.708   0.150
fill_data[100]     input      south  M5     21.900   0.150
fill_data[101]     input      south  M5     22.044   0.150
fill_data[102]     input      south  M5     22.236   0.150
fill_data[103]     input      south  M5     22.428   0.150
fill_data[104]     input      south  M5     22.572   0.150
fill_data[105]     input      south  M5     22.764   0.150
fill_data[106]     input      south  M5     22.956   0.150
fill_data[107]     input      south  M5     23.148   0.150
fill_data[108]     input      south  M5     23.292   0.150
fill_data[109]     input      south  M5     23.484   0.150
fill_data[110]     input      south  M5     23.676   0.150
fill_data[111]     input      south  M5     23.820   0.150
fill_data[112]     input      south  M5     24.012   0.150
fill_data[113]     input      south  M5     24.204   0.150
fill_data[114]     input      south  M5     24.396   0.150
fill_data[115]     input      south  M5     24.540   0.150
fill_data[116]     input      south  M5     24.732   0.150
fill_data[117]     input      south  M5     24.924   0.150
fill_data[118]     input      south  M5     25.068   0.150
fill_data[119]     input      south  M5     25.260   0.150
fill_data[120]     input      south  M5     25.452   0.150
fill_data[121]     input      south  M5     25.644   0.150
fill_data[122]     input      south  M5     25.788   0.150
fill_data[123]     input      south  M5     25.980   0.150
fill_data[124]     input      south  M5     26.172   0.150
fill_data[125]     input      south  M5     26.316   0.150
fill_data[126]     input      south  M5     26.508   0.150
fill_data[127]     input      south  M5     26.700   0.150
fill_data[128]     input      south  M5     26.892   0.150
fill_data[129]     input      south  M5     27.036   0.150
fill_data[130]     input      south  M5     27.228   0.150
fill_data[131]     input      south  M5     27.420   0.150
fill_data[132]     input      south  M5     27.564   0.150
fill_data[133]     input      south  M5     27.756   0.150
fill_data[134]     input      south  M5     27.948   0.150
fill_data[135]     input      south  M5     28.092   0.150
fill_data[136]     input      south  M5     28.284   0.150
fill_data[137]     input      south  M5     28.476   0.150
fill_data[138]     input      south  M5     28.668   0.150
fill_data[139]     input      south  M5     28.812   0.150
fill_data[140]     input      south  M5     29.004   0.150
fill_data[141]     input      south  M5     29.196   0.150
fill_data[142]     input      south  M5     29.340   0.150
fill_data[143]     input      south  M5     29.532   0.150
fill_data[144]     input      south  M5     29.724   0.150
fill_data[145]     input      south  M5     29.916   0.150
fill_data[146]     input      south  M5     30.060   0.150
fill_data[147]     input      south  M5     30.252   0.150
fill_data[148]     input      south  M5     30.444   0.150
fill_data[149]     input      south  M5     30.588   0.150
fill_data[150]     input      south  M5     30.780   0.150
fill_data[151]     input      south  M5     30.972   0.150
fill_data[152]     input      south  M5     31.164   0.150
fill_data[153]     input      south  M5     31.308   0.150
fill_data[154]     input      south  M5     31.500   0.150
fill_data[155]     input      south  M5     31.692   0.150
fill_data[156]     input      south  M5     31.836   0.150
fill_data[157]     input      south  M5     32.028   0.150
fill_data[158]     input      south  M5     32.220   0.150
fill_data[159]     input      south  M5     32.412   0.150
fill_data[160]     input      south  M5     32.556   0.150
fill_data[161]     input      south  M5     32.748   0.150
fill_data[162]     input      south  M5     32.940   0.150
fill_data[163]     input      south  M5     33.084   0.150
fill_data[164]     input      south  M5     33.276   0.150
fill_data[165]     input      south  M5     33.468   0.150
fill_data[166]     input      south  M5     33.660   0.150
fill_data[167]     input      south  M5     33.804   0.150
fill_data[168]     input      south  M5     33.996   0.150
fill_data[169]     input      south  M5     34.188   0.150
fill_data[170]     input      south  M5     34.332   0.150
fill_data[171]     input      south  M5     34.524   0.150
fill_data[172]     input      south  M5     34.716   0.150
fill_data[173]     input      south  M5     34.908   0.150
fill_data[174]     input      south  M5     35.052   0.150
fill_data[175]     input      south  M5     35.244   0.150
fill_data[176]     input      south  M5     35.436   0.150
fill_data[177]     input      south  M5     35.580   0.150
fill_data[178]     input      south  M5     35.772   0.150
fill_data[179]     input      south  M5     35.964   0.150
fill_data[180]     input      south  M5     36.156   0.150
fill_data[181]     input      south  M5     36.300   0.150
fill_data[182]     input      south  M5     36.492   0.150
fill_data[183]     input      south  M5     36.684   0.150
fill_data[184]     input      south  M5     36.828   0.150
fill_data[185]     input      south  M5     37.020   0.150
fill_data[186]     input      south  M5     37.212   0.150
fill_data[187]     input      south  M5     37.356   0.150
fill_data[188]     input      south  M5     37.548   0.150
fill_data[189]     input      south  M5     37.740   0.150
fill_data[190]     input      south  M5     37.932   0.150
fill_data[191]     input      south  M5     38.076   0.150
fill_data[192]     input      south  M5     38.268   0.150
fill_data[193]     input      south  M5     38.460   0.150
fill_data[194]     input      south  M5     38.604   0.150
fill_data[195]     input      south  M5     38.796   0.150
fill_data[196]     input      south  M5     38.988   0.150
fill_data[197]     input      south  M5     39.180   0.150
fill_data[198]     input      south  M5     39.324   0.150
fill_data[199]     input      south  M5     39.516   0.150
fill_data[200]     input      south  M5     39.708   0.150
fill_data[201]     input      south  M5     39.852   0.150
fill_data[202]     input      south  M5     40.044   0.150
fill_data[203]     input      south  M5     40.236   0.150
fill_data[204]     input      south  M5     40.428   0.150
fill_data[205]     input      south  M5     40.572   0.150
fill_data[206]     input      south  M5     40.764   0.150
fill_data[207]     input      south  M5     40.956   0.150
fill_data[208]     input      south  M5     41.100   0.150
fill_data[209]     input      south  M5     41.292   0.150
fill_data[210]     input      south  M5     41.484   0.150
fill_data[211]     input      south  M5     41.676   0.150
fill_data[212]     input      south  M5     41.820   0.150
fill_data[213]     input      south  M5     42.012   0.150
fill_data[214]     input      south  M5     42.204   0.150
fill_data[215]     input      south  M5     42.348   0.150
fill_data[216]     input      south  M5     42.540   0.150
fill_data[217]     input      south  M5     42.732   0.150
fill_data[218]     input      south  M5     42.924   0.150
fill_data[219]     input      south  M5     43.068   0.150
fill_data[220]     input      south  M5     43.260   0.150
fill_data[221]     input      south  M5     43.452   0.150
fill_data[222]     input      south  M5     43.596   0.150
fill_data[223]     input      south  M5     43.788   0.150
fill_data[224]     input      south  M5     43.980   0.150
fill_data[225]     input      south  M5     44.172   0.150
fill_data[226]     input      south  M5     44.316   0.150
fill_data[227]     input      south  M5     44.508   0.150
fill_data[228]     input      south  M5     44.700   0.150
fill_data[229]     input      south  M5     44.844   0.150
fill_data[230]     input      south  M5     45.036   0.150
fill_data[231]     input      south  M5     45.228   0.150
fill_data[232]     input      south  M5     45.420   0.150
fill_data[233]     input      south  M5     45.564   0.150
fill_data[234]     input      south  M5     45.756   0.150
fill_data[235]     input      south  M5     45.948   0.150
fill_data[236]     input      south  M5     46.092   0.150
fill_data[237]     input      south  M5     46.284   0.150
fill_data[238]     input      south  M5     46.476   0.150
fill_data[239]     input      south  M5     46.620   0.150
fill_data[240]     input      south  M5     46.812   0.150
fill_data[241]     input      south  M5     47.004   0.150
fill_data[242]     input      south  M5     47.196   0.150
fill_data[243]     input      south  M5     47.340   0.150
fill_data[244]     input      south  M5     47.532   0.150
fill_data[245]     input      south  M5     47.724   0.150
fill_data[246]     input      south  M5     47.868   0.150
fill_data[247]     input      south  M5     48.060   0.150
fill_data[248]     input      south  M5     48.252   0.150
fill_data[249]     input      south  M5     48.444   0.150
fill_data[250]     input      south  M5     48.588   0.150
fill_data[251]     input      south  M5     48.780   0.150
fill_data[252]     input      south  M5     48.972   0.150
fill_data[253]     input      south  M5     49.116   0.150
fill_data[254]     input      south  M5     49.308   0.150
fill_data[255]     input      south  M5     49.500   0.150
fill_data[256]     input      south  M5     49.692   0.150
fill_data[257]     input      south  M5     49.836   0.150
fill_data[258]     input      south  M5     50.028   0.150
fill_data[259]     input      south  M5     50.220   0.150
fill_data[260]     input      south  M5     50.364   0.150
fill_data[261]     input      south  M5     50.556   0.150
fill_data[262]     input      south  M5     50.748   0.150
fill_data[263]     input      south  M5     50.940   0.150
fill_data[264]     input      south  M5     51.084   0.150
fill_data[265]     input      south  M5     51.276   0.150
fill_data[266]     input      south  M5     51.468   0.150
fill_data[267]     input      south  M5     51.612   0.150
fill_data[268]     input      south  M5     51.804   0.150
fill_data[269]     input      south  M5     51.996   0.150
fill_data[270]     input      south  M5     52.188   0.150
fill_data[271]     input      south  M5     52.332   0.150
fill_data[272]     input      south  M5     52.524   0.150
fill_data[273]     input      south  M5     52.716   0.150
fill_data[274]     input      south  M5     52.860   0.150
fill_data[275]     input      south  M5     53.052   0.150
fill_data[276]     input      south  M5     53.244   0.150
fill_data[277]     input      south  M5     53.436   0.150
fill_data[278]     input      south  M5     53.580   0.150
fill_data[279]     input      south  M5     53.772   0.150
fill_data[280]     input      south  M5     53.964   0.150
fill_data[281]     input      south  M5     54.108   0.150
fill_data[282]     input      south  M5     54.300   0.150
fill_data[283]     input      south  M5     54.492   0.150
fill_data[284]     input      south  M5     54.684   0.150
fill_data[285]     input      south  M5     54.828   0.150
fill_data[286]     input      south  M5     55.020   0.150
fill_data[287]     input      south  M5     55.212   0.150
fill_data[288]     input      south  M5     55.356   0.150
fill_data[289]     input      south  M5     55.548   0.150
fill_data[290]     input      south  M5     55.740   0.150
fill_data[291]     input      south  M5     55.884   0.150
fill_data[292]     input      south  M5     56.076   0.150
fill_data[293]     input      south  M5     56.268   0.150
fill_data[294]     input      south  M5     56.460   0.150
fill_data[295]     input      south  M5     56.604   0.150
fill_data[296]     input      south  M5     56.796   0.150
fill_data[297]     input      south  M5     56.988   0.150
fill_data[298]     input      south  M5     57.132   0.150
fill_data[299]     input      south  M5     57.324   0.150
fill_data[300]     input      south  M5     57.516   0.150
fill_data[301]     input      south  M5     57.708   0.150
fill_data[302]     input      south  M5     57.852   0.150
fill_data[303]     input      south  M5     58.044   0.150
fill_data[304]     input      south  M5     58.236   0.150
fill_data[305]     input      south  M5     58.380   0.150
fill_data[306]     input      south  M5     58.572   0.150
fill_data[307]     input      south  M5     58.764   0.150
fill_data[308]     input      south  M5     58.956   0.150
fill_data[309]     input      south  M5     59.100   0.150
fill_data[310]     input      south  M5     59.292   0.150
fill_data[311]     input      south  M5     59.484   0.150
fill_data[312]     input      south  M5     59.628   0.150
fill_data[313]     input      south  M5     59.820   0.150
fill_data[314]     input      south  M5     60.012   0.150
fill_data[315]     input      south  M5     60.204   0.150
fill_data[316]     input      south  M5     60.348   0.150
fill_data[317]     input      south  M5     60.540   0.150
fill_data[318]     input      south  M5     60.732   0.150
fill_data[319]     input      south  M5     60.876   0.150
fill_data[320]     input      south  M5     61.068   0.150
fill_data[321]     input      south  M5     61.260   0.150
fill_data[322]     input      south  M5     61.452   0.150
fill_data[323]     input      south  M5     61.596   0.150
fill_data[324]     input      south  M5     61.788   0.150
fill_data[325]     input      south  M5     61.980   0.150
fill_data[326]     input      south  M5     62.124   0.150
fill_data[327]     input      south  M5     62.316   0.150
fill_data[328]     input      south  M5     62.508   0.150
fill_data[329]     input      south  M5     62.700   0.150
fill_data[330]     input      south  M5     62.844   0.150
fill_data[331]     input      south  M5     63.036   0.150
fill_data[332]     input      south  M5     63.228   0.150
fill_data[333]     input      south  M5     63.372   0.150
fill_data[334]     input      south  M5     63.564   0.150
fill_data[335]     input      south  M5     63.756   0.150
fill_data[336]     input      south  M5     63.948   0.150
fill_data[337]     input      south  M5     64.092   0.150
fill_data[338]     input      south  M5     64.284   0.150
fill_data[339]     input      south  M5     64.476   0.150
fill_data[340]     input      south  M5     64.620   0.150
fill_data[341]     input      south  M5     64.812   0.150
fill_data[342]     input      south  M5     65.004   0.150
fill_data[343]     input      south  M5     65.148   0.150
fill_data[344]     input      south  M5     65.340   0.150
fill_data[345]     input      south  M5     65.532   0.150
fill_data[346]     input      south  M5     65.724   0.150
fill_data[347]     input      south  M5     65.868   0.150
fill_data[348]     input      south  M5     66.060   0.150
fill_data[349]     input      south  M5     66.252   0.150
fill_data[350]     input      south  M5     66.396   0.150
fill_data[351]     input      south  M5     66.588   0.150
fill_data[352]     input      south  M5     66.780   0.150
fill_data[353]     input      south  M5     66.972   0.150
fill_data[354]     input      south  M5     67.116   0.150
fill_data[355]     input      south  M5     67.308   0.150
fill_data[356]     input      south  M5     67.500   0.150
fill_data[357]     input      south  M5     67.644   0.150
fill_data[358]     input      south  M5     67.836   0.150
fill_data[359]     input      south  M5     68.028   0.150
fill_data[360]     input      south  M5     68.220   0.150
fill_data[361]     input      south  M5     68.364   0.150
fill_data[362]     input      south  M5     68.556   0.150
fill_data[363]     input      south  M5     68.748   0.150
fill_data[364]     input      south  M5     68.892   0.150
fill_data[365]     input      south  M5     69.084   0.150
fill_data[366]     input      south  M5     69.276   0.150
fill_data[367]     input      south  M5     69.468   0.150
fill_data[368]     input      south  M5     69.612   0.150
fill_data[369]     input      south  M5     69.804   0.150
fill_data[370]     input      south  M5     69.996   0.150
fill_data[371]     input      south  M5     70.140   0.150
fill_data[372]     input      south  M5     70.332   0.150
fill_data[373]     input      south  M5     70.524   0.150
fill_data[374]     input      south  M5     70.716   0.150
fill_data[375]     input      south  M5     70.860   0.150
fill_data[376]     input      south  M5     71.052   0.150
fill_data[377]     input      south  M5     71.244   0.150
fill_data[378]     input      south  M5     71.388   0.150
fill_data[379]     input      south  M5     71.580   0.150
fill_data[380]     input      south  M5     71.772   0.150
fill_data[381]     input      south  M5     71.964   0.150
fill_data[382]     input      south  M5     72.108   0.150
fill_data[383]     input      south  M5     72.300   0.150
fill_data[384]     input      south  M5     72.492   0.150
fill_data[385]     input      south  M5     72.636   0.150
fill_data[386]     input      south  M5     72.828   0.150
fill_data[387]     input      south  M5     73.020   0.150
fill_data[388]     input      south  M5     73.164   0.150
fill_data[389]     input      south  M5     73.356   0.150
fill_data[390]     input      south  M5     73.548   0.150
fill_data[391]     input      south  M5     73.740   0.150
fill_data[392]     input      south  M5     73.884   0.150
fill_data[393]     input      south  M5     74.076   0.150
fill_data[394]     input      south  M5     74.268   0.150
fill_data[395]     input      south  M5     74.412   0.150
fill_data[396]     input      south  M5     74.604   0.150
fill_data[397]     input      south  M5     74.796   0.150
fill_data[398]     input      south  M5     74.988   0.150
fill_data[399]     input      south  M5     75.132   0.150
fill_data[400]     input      south  M5     75.324   0.150
fill_data[401]     input      south  M5     75.516   0.150
fill_data[402]     input      south  M5     75.660   0.150
fill_data[403]     input      south  M5     75.852   0.150
fill_data[404]     input      south  M5     76.044   0.150
fill_data[405]     input      south  M5     76.236   0.150
fill_data[406]     input      south  M5     76.380   0.150
fill_data[407]     input      south  M5     76.572   0.150
fill_data[408]     input      south  M5     76.764   0.150
fill_data[409]     input      south  M5     76.908   0.150
fill_data[410]     input      south  M5     77.100   0.150
fill_data[411]     input      south  M5     77.292   0.150
fill_data[412]     input      south  M5     77.484   0.150
fill_data[413]     input      south  M5     77.628   0.150
fill_data[414]     input      south  M5     77.820   0.150
fill_data[415]     input      south  M5     78.012   0.150
fill_data[416]     input      south  M5     78.156   0.150
fill_data[417]     input      south  M5     78.348   0.150
fill_data[418]     input      south  M5     78.540   0.150
fill_data[419]     input      south  M5     78.732   0.150
fill_data[420]     input      south  M5     78.876   0.150
fill_data[421]     input      south  M5     79.068   0.150
fill_data[422]     input      south  M5     79.260   0.150
fill_data[423]     input      south  M5     79.404   0.150
fill_data[424]     input      south  M5     79.596   0.150
fill_data[425]     input      south  M5     79.788   0.150
fill_data[426]     input      south  M5     79.980   0.150
fill_data[427]     input      south  M5     80.124   0.150
fill_data[428]     input      south  M5     80.316   0.150
fill_data[429]     input      south  M5     80.508   0.150
fill_data[430]     input      south  M5     80.652   0.150
fill_data[431]     input      south  M5     80.844   0.150
fill_data[432]     input      south  M5     81.036   0.150
fill_data[433]     input      south  M5     81.228   0.150
fill_data[434]     input      south  M5     81.372   0.150
fill_data[435]     input      south  M5     81.564   0.150
fill_data[436]     input      south  M5     81.756   0.150
fill_data[437]     input      south  M5     81.900   0.150
fill_data[438]     input      south  M5     82.092   0.150
fill_data[439]     input      south  M5     82.284   0.150
fill_data[440]     input      south  M5     82.428   0.150
fill_data[441]     input      south  M5     82.620   0.150
fill_data[442]     input      south  M5     82.812   0.150
fill_data[443]     input      south  M5     83.004   0.150
fill_data[444]     input      south  M5     83.148   0.150
fill_data[445]     input      south  M5     83.340   0.150
fill_data[446]     input      south  M5     83.532   0.150
fill_data[447]     input      south  M5     83.676   0.150
fill_data[448]     input      south  M5     83.868   0.150
fill_data[449]     input      south  M5     84.060   0.150
fill_data[450]     input      south  M5     84.252   0.150
fill_data[451]     input      south  M5     84.396   0.150
fill_data[452]     input      south  M5     84.588   0.150
fill_data[453]     input      south  M5     84.780   0.150
fill_data[454]     input      south  M5     84.924   0.150
fill_data[455]     input      south  M5     85.116   0.150
fill_data[456]     input      south  M5     85.308   0.150
fill_data[457]     input      south  M5     85.500   0.150
fill_data[458]     input      south  M5     85.644   0.150
fill_data[459]     input      south  M5     85.836   0.150
fill_data[460]     input      south  M5     86.028   0.150
fill_data[461]     input      south  M5     86.172   0.150
fill_data[462]     input      south  M5     86.364   0.150
fill_data[463]     input      south  M5     86.556   0.150
fill_data[464]     input      south  M5     86.748   0.150
fill_data[465]     input      south  M5     86.892   0.150
fill_data[466]     input      south  M5     87.084   0.150
fill_data[467]     input      south  M5     87.276   0.150
fill_data[468]     input      south  M5     87.420   0.150
fill_data[469]     input      south  M5     87.612   0.150
fill_data[470]     input      south  M5     87.804   0.150
fill_data[471]     input      south  M5     87.996   0.150
fill_data[472]     input      south  M5     88.140   0.150
fill_data[473]     input      south  M5     88.332   0.150
fill_data[474]     input      south  M5     88.524   0.150
fill_data[475]     input      south  M5     88.668   0.150
fill_data[476]     input      south  M5     88.860   0.150
fill_data[477]     input      south  M5     89.052   0.150
fill_data[478]     input      south  M5     89.244   0.150
fill_data[479]     input      south  M5     89.388   0.150
fill_data[480]     input      south  M5     89.580   0.150
fill_data[481]     input      south  M5     89.772   0.150
fill_data[482]     input      south  M5     89.916   0.150
fill_data[483]     input      south  M5     90.108   0.150
fill_data[484]     input      south  M5     90.300   0.150
fill_data[485]     input      south  M5     90.492   0.150
fill_data[486]     input      south  M5     90.636   0.150
fill_data[487]     input      south  M5     90.828   0.150
fill_data[488]     input      south  M5     91.020   0.150
fill_data[489]     input      south  M5     91.164   0.150
fill_data[490]     input      south  M5     91.356   0.150
fill_data[491]     input      south  M5     91.548   0.150
fill_data[492]     input      south  M5     91.692   0.150
fill_data[493]     input      south  M5     91.884   0.150
fill_data[494]     input      south  M5     92.076   0.150
fill_data[495]     input      south  M5     92.268   0.150
fill_data[496]     input      south  M5     92.412   0.150
fill_data[497]     input      south  M5     92.604   0.150
fill_data[498]     input      south  M5     92.796   0.150
fill_data[499]     input      south  M5     92.940   0.150
fill_data[500]     input      south  M5     93.132   0.150
fill_data[501]     input      south  M5     93.324   0.150
fill_data[502]     input      south  M5     93.516   0.150
fill_data[503]     input      south  M5     93.660   0.150
fill_data[504]     input      south  M5     93.852   0.150
fill_data[505]     input      south  M5     94.044   0.150
fill_data[506]     input      south  M5     94.188   0.150
fill_data[507]     input      south  M5     94.380   0.150
fill_data[508]     input      south  M5     94.572   0.150
fill_data[509]     input      south  M5     94.764   0.150
fill_data[510]     input      south  M5     94.908   0.150
fill_data[511]     input      south  M5     95.100   0.150
fill_tag[0]        input      south  M5     95.292   0.150
fill_tag[1]        input      south  M5     95.436   0.150
fill_tag[2]        input      south  M5     95.628   0.150
fill_tag[3]        input      south  M5     95.820   0.150
fill_tag[4]        input      south  M5     96.012   0.150
fill_tag[5]        input      south  M5     96.156   0.150
fill_valid         input      south  M5     96.348   0.150
prefetch_line[0]   output     south  M5     98.700   0.150
prefetch_line[1]   output     south  M5     99.180   0.150
prefetch_line[2]   output     south  M5     99.660   0.150
prefetch_line[3]   output     south  M5     100.140  0.150
prefetch_line[4]   output     south  M5     100.620  0.150
prefetch_line[5]   output     south  M5     101.100  0.150
prefetch_line[6]   output     south  M5     101.580  0.150
prefetch_line[7]   output     south  M5     102.060  0.150
prefetch_line[8]   output     south  M5     102.540  0.150
prefetch_line[9]   output     south  M5     103.020  0.150
prefetch_line[10]  output     south  M5     103.500  0.150
prefetch_line[11]  output     south  M5     103.980  0.150
prefetch_line[12]  output     south  M5     104.460  0.150
prefetch_line[13]  output     south  M5     104.940  0.150
prefetch_line[14]  output     south  M5     105.420  0.150
prefetch_line[15]  output     south  M5     105.900  0.150
prefetch_line[16]  output     south  M5     106.380  0.150
prefetch_line[17]  output     south  M5     106.860  0.150
prefetch_line[18]  output     south  M5     107.340  0.150
prefetch_line[19]  output     south  M5     107.820  0.150
prefetch_line[20]  output     south  M5     108.300  0.150
prefetch_line[21]  output     south  M5     108.780  0.150
prefetch_line[22]  output     south  M5     109.260  0.150
prefetch_line[23]  output     south  M5     109.740  0.150
prefetch_line[24]  output     south  M5     110.220  0.150
prefetch_line[25]  output     south  M5     110.700  0.150
prefetch_line[26]  output     south  M5     111.180  0.150
prefetch_line[27]  output     south  M5     111.660  0.150
prefetch_line[28]  output     south  M5     112.140  0.150
prefetch_line[29]  output     south  M5     112.620  0.150
prefetch_line[30]  output     south  M5     113.100  0.150
prefetch_line[31]  output     south  M5     113.580  0.150
prefetch_line[32]  output     south  M5     114.060  0.150
prefetch_line[33]  output     south  M5     114.540  0.150
prefetch_line[34]  output     south  M5     115.020  0.150
prefetch_line[35]  output     south  M5     115.500  0.150
prefetch_line[36]  output     south  M5     115.980  0.150
prefetch_line[37]  output     south  M5     116.460  0.150
prefetch_line[38]  output     south  M5     116.940  0.150
prefetch_line[39]  output     south  M5     117.420  0.150
prefetch_line[40]  output     south  M5     117.900  0.150
prefetch_line[41]  output     south  M5     118.380  0.150
prefetch_ready     input      south  M5     118.860  0.150
prefetch_tag[0]    output     south  M5     119.340  0.150
prefetch_tag[1]    output     south  M5     119.820  0.150
prefetch_tag[2]    output     south  M5     120.300  0.150
prefetch_tag[3]    output     south  M5     120.780  0.150
prefetch_tag[4]    output     south  M5     121.260  0.150
prefetch_tag[5]    output     south  M5     121.740  0.150
prefetch_valid     output     south  M5     122.220  0.150
scan_out[0]        output     west   M4     0.150    53.532
scan_out[1]        output     west   M4     0.150    54.876
scan_out[2]        output     west   M4     0.150    56.172
scan_out[3]        output     west   M4     0.150    57.516
scan_out[4]        output     west   M4     0.150    58.812
scan_out[5]        output     west   M4     0.150    60.156
scan_out[6]        output     west   M4     0.150    61.452
scan_out[7]        output     west   M4     0.150    62.796
scan_en            input      west   M4     0.150    65.916
scan_in[0]         input      west   M4     0.150    67.260
scan_in[1]         input      west   M4     0.150    68.652
scan_in[2]         input      west   M4     0.150    69.996
scan_in[3]         input      west   M4     0.150    71.388
scan_in[4]         input      west   M4     0.150    72.732
scan_in[5]         input      west   M4     0.150    74.124
scan_in[6]         input      west   M4     0.150    75.516
scan_in[7]         input      west   M4     0.150    76.860
rst_n              input      west   M4     0.150    81.084
clk                input      west   M4     0.150    86.364
reg_ack            output     west   M4     0.150    92.124
reg_addr[0]        input      west   M4     0.150    93.132
reg_addr[1]        input      west   M4     0.150    94.092
reg_addr[2]        input      west   M4     0.150    95.052
reg_addr[3]        input      west   M4     0.150    96.012
reg_addr[4]        input      west   M4     0.150    96.972
reg_addr[5]        input      west   M4     0.150    97.980
reg_addr[6]        input      west   M4     0.150    98.940
reg_addr[7]        input      west   M4     0.150    99.900
reg_addr[8]        input      west   M4     0.150    100.860
reg_addr[9]        input      west   M4     0.150    101.820
reg_addr[10]       input      west   M4     0.150    102.828
reg_addr[11]       input      west   M4     0.150    103.788
reg_rdata[0]       output     west   M4     0.150    104.748
reg_rdata[1]       output     west   M4     0.150    105.708
reg_rdata[2]       output     west   M4     0.150    106.716
reg_rdata[3]       output     west   M4     0.150    107.676
reg_rdata[4]       output     west   M4     0.150    108.636
reg_rdata[5]       output     west   M4     0.150    109.596
reg_rdata[6]       output     west   M4     0.150    110.556
reg_rdata[7]       output     west   M4     0.150    111.564
reg_rdata[8]       output     west   M4     0.150    112.524
reg_rdata[9]       output     west   M4     0.150    113.484
reg_rdata[10]      output     west   M4     0.150    114.444
reg_rdata[11]      output     west   M4     0.150    115.404
reg_rdata[12]      output     west   M4     0.150    116.412
reg_rdata[13]      output     west   M4     0.150    117.372
reg_rdata[14]      output     west   M4     0.150    118.332
reg_rdata[15]      output     west   M4     0.150    119.292
reg_rdata[16]      output     west   M4     0.150    120.252
reg_rdata[17]      output     west   M4     0.150    121.260
reg_rdata[18]      output     west   M4     0.150    122.220
reg_rdata[19]      output     west   M4     0.150    123.180
reg_rdata[20]      output     west   M4     0.150    124.140
reg_rdata[21]      output     west   M4     0.150    125.100
reg_rdata[22]      output     west   M4     0.150    126.108
reg_rdata[23]      output     west   M4     0.150    127.068
reg_rdata[24]      output     west   M4     0.150    128.028
reg_rdata[25]      output     west   M4     0.150    128.988
reg_rdata[26]      output     west   M4     0.150    129.996
reg_rdata[27]      output     west   M4     0.150    130.956
reg_rdata[28]      output     west   M4     0.150    131.916
reg_rdata[29]      output     west   M4     0.150    132.876
reg_rdata[30]      output     west   M4     0.150    133.836
reg_rdata[31]      output     west   M4     0.150    134.844
reg_req            input      west   M4     0.150    135.804
reg_wdata[0]       input      west   M4     0.150    136.764
reg_wdata[1]       input      west   M4     0.150    137.724
reg_wdata[2]       input      west   M4     0.150    138.684
reg_wdata[3]       input      west   M4     0.150    139.692
reg_wdata[4]       input      west   M4     0.150    140.652
reg_wdata[5]       input      west   M4     0.150    141.612
reg_wdata[6]       input      west   M4     0.150    142.572
reg_wdata[7]       input      west   M4     0.150    143.532
reg_wdata[8]       input      west   M4     0.150    144.540
reg_wdata[9]       input      west   M4     0.150    145.500
reg_wdata[10]      input      west   M4     0.150    146.460
reg_wdata[11]      input      west   M4     0.150    147.420
reg_wdata[12]      input      west   M4     0.150    148.380
reg_wdata[13]      input      west   M4     0.150    149.388
reg_wdata[14]      input      west   M4     0.150    150.348
reg_wdata[15]      input      west   M4     0.150    151.308
reg_wdata[16]      input      west   M4     0.150    152.268
reg_wdata[17]      input      west   M4     0.150    153.228
reg_wdata[18]      input      west   M4     0.150    154.236
reg_wdata[19]      input      west   M4     0.150    155.196
reg_wdata[20]      input      west   M4     0.150    156.156
reg_wdata[21]      input      west   M4     0.150    157.116
reg_wdata[22]      input      west   M4     0.150    158.124
reg_wdata[23]      input      west   M4     0.150    159.084
reg_wdata[24]      input      west   M4     0.150    160.044
reg_wdata[25]      input      west   M4     0.150    161.004
reg_wdata[26]      input      west   M4     0.150    161.964
reg_wdata[27]      input      west   M4     0.150    162.972
reg_wdata[28]      input      west   M4     0.150    163.932
reg_wdata[29]      input      west   M4     0.150    164.892
reg_wdata[30]      input      west   M4     0.150    165.852
reg_wdata[31]      input      west   M4     0.150    166.812
reg_write          input      west   M4     0.150    167.820
=================  =========  =====  =====  =======  =======

.. end generated pins
