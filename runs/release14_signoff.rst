Release 1.4 sign-off
====================

Release 1.4's run is ``make signoff SIGNOFF_ARGS=--record`` at commit ``afa954f``, in a work tree
whose build folder already held the frozen design's stages up to the final database from the
development build of ``639d7be`` (runs/release14_build.rst). The flow inputs of the two commits are
the same, so make reused those stages and built the GDS, the late change, both sign-off runs, the
own checks and the views. It is not a run from an empty build folder. ``signoff run --release`` of
the frozen design followed on the same build, from a checkout beside the locked limits. The release
run of the late change was not made. Timing, power and IR drop rest on the abstract SRAM models and
are estimates.

Results
-------

The frozen design reads ``SIGNOFF PASS ipf`` (27 checks; ``lock`` was not applicable in the work
tree and passed in the release run). The late change reads ``SIGNOFF FAIL ipf_eco``, and the
release run of the frozen design ``SIGNOFF FAIL ipf`` on its faults::

  SIGNOFF PASS ipf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL ipf_eco (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack
  FAIL  faults       5 of 7 items passed
        error clock_dummy_load: the command fails without the fault: make: *** [mk/ownchecks.mk:44: clock-tree] Error 1
        fail idle_gates_open: the command exited with 2 and did not print 'idle_power: FAIL'

=====================================  ==================  ==================  ==================
figure                                 release 1.3         1.4, frozen         1.4, late change
=====================================  ==================  ==================  ==================
setup at SS                            +8.0 ps             +21.8 ps            -0.7 ps
hold at FF, TT, SS                     +8.0, +13.5, +15.6  +7.6, +12.1, +15.8  +7.6
clock buffers, hold cells              560, 1,106          630, 1,284          630, 1,299
insertion at SS, TT, FF (BUFx4)        313.9, 229.9, 183.3 327.1, 240.1, 191.8 327.2, 240.2, 191.9
port register skew                     28.9 ps             25.9 ps             26.1 ps
idle power against full load           7.45%               7.58%               7.57%
static IR drop                         2.52%               2.52%               2.52%
synthesized, placed cells              35,931, 38,279      36,367, 38,871      36,029, 39,074
SLVT share, utilization                7.99%, 52.89%       9.11%, 53.09%       9.24%, 53.15%
late change                            195 cells, 355      n/a                 203 cells (0.52%),
                                       nets                                    357 nets
=====================================  ==================  ==================  ==================

Every other own check passed on both designs: scan shift with no error on the eight chains of 924
or 925 flops, the four-state check (907 and 1,274 cycles), insertion delay within its bars, SLVT
share and utilization. Every hand-off view was written for both designs.

What failed
-----------

The clock tree has 630 buffers against the 600 of release 1.1's plan, so the own check
``clock-tree`` fails on both designs. The tree is 13 levels deep where release 1.3's had 10, and
levels 10 to 13 hold 48 buffers for 406 sinks. The cause was not looked for in this run. Because
the check fails on the design as built, the release run cannot judge the ``clock_dummy_load``
fault. The ``idle_gates_open`` fault exited with status 2 and was not examined.

The late change's random test (``+test=random``, seeds 1 and 2) reports records lost although
``CONTEXT`` matched the logged context, on the patched RTL and on both netlists. The same bench on
release 1.3's patched RTL passes, so the fault comes with the log write buffer. A shadow of the log
bound into ``miss_log`` in a scratch simulation saw every replay read return the entry last
logged at its position, so the log data are right and the cause lies elsewhere. It is not yet
found. The late change also misses setup at SS by 0.7 ps on ``btb_ready`` through its added gate
to the enable of the ``btb_record`` clock gate.

Each failure stands in signoff/pending.

Picture: runs/layout_release14.png, the frozen design's final database drawn by
``scripts/layout_picture.py``. No clock tree picture was drawn.
