# Voltri-IPF flow settings

export DESIGN_NAME = ipf
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 4

# Libraries
# The first threshold voltage named gives the flip-flops and the clock buffers.
export VT_LIST = LVT RVT SLVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAG = $(patsubst %VT,%,$(1))
export LIB_FILES = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
export FAST_LIB_FILES = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
export TYPICAL_LIB_FILES = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
export MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
export MACRO_LEF_FILES = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# Synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFH after floorplan.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export CLOCK_PERIOD_PS = 1111
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export TIE_HIGH = TIEHIx1_ASAP7_75t_R H
export TIE_LOW = TIELOx1_ASAP7_75t_R L
export ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
export ADDER_EXTRA_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Floorplan
# The core is sized for 14,981 um2 of SRAM and about 5,950 um2 of cells at
# 53%: 4,216 um2 synthesised at TRACKER_DEPTH 32, 440 um2 more for scan flops,
# 190 um2 of taps, 600 um2 for a depth of 48 and 500 um2 for the clock tree,
# hold buffers and repair. That is 39,500 um2, or 229.5 x 172 um at 4:3, which
# also clears the four stacked log banks (168 um).
export CORE_UTILIZATION = 53
export UTILIZATION_TOLERANCE = 5
export CORE_WIDTH = 229.5
export CORE_HEIGHT = 172
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MIN_ROW_WIDTH = 14
export MACRO_HALO = 2.16
export CHANNEL_WIDTH = 20.16
# Space between stacked log banks, a multiple of the M4 pitch
export LOG_BANK_GAP = 0.96

# Power grid
export SUPPLY_PITCH = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Placement
export PLACE_DENSITY = 0.62
export PLACE_PADDING = 1

# Scan chains
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# Scan hops longer than this (um) count ten times their length, so the clock rule acts between neighbouring leaves
export SCAN_HOP_REACH = 20
# Hop length (um) that the scan order gives for each ps of hold skew against a hop between two leaves
export SCAN_SKEW_WEIGHT = 1
# Hop length (um) that the scan order gives for a hop between two leaves
export SCAN_LEAF_CHANGE = 10
# Chain ends are port registers: only flops clocked within this (ps) of the mean at SS may end a chain
export SCAN_END_SKEW = 25
# Flops with less setup slack (ps) at SS on their QN keep their scan hop as short as placement allows
export SCAN_CRITICAL_SLACK = 50

# Clock tree
# The tree is routed on M5 and above, and its wires are estimated on M5
# (0.17 fF/um).
export CTS_WIRE_LAYER = M5
export CTS_WIRE_CAP_PER_UM = 0.17
export CTS_PIN_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_UNIT_GATE = ICGx4_ASAP7_75t_L
# A clock gate whose enable comes from one of these ports stays at the leaves
export CTS_LEAF_GATE_PORTS = fill_valid
# A synthesized gate further than this (um) from its registers' middle moves there
export CTS_GATE_REACH = 20
# Leaves hold up to this load (fF) within this half-perimeter (um). A gate
# whose registers fit the direct load (fF) drives them without a buffer. An
# ICGx5 driving 64 registers (about 65 fF) gave 129 ps of clock pin slew at
# SS on the extracted wires, and one with 32 (about 28 fF) 74 ps in the
# estimate, so a gate takes a third of that.
export CTS_LEAF_LOAD = 60
export CTS_LEAF_SPAN = 50
export CTS_DIRECT_LOAD = 20
# Leaves hold this many sinks at most. A dense leaf of 72 registers in 17 x 11 um
# read 51 ps of slew at SS in the estimate and 89 ps at TT in sign-off.
export CTS_LEAF_FANOUT = 40
# Clock buffers and the load (fF) up to which each serves
export CTS_LEAF_SIZES = BUFx4_ASAP7_75t_L 12 BUFx6f_ASAP7_75t_L 18 BUFx8_ASAP7_75t_L 25 \
  BUFx12f_ASAP7_75t_L 40 BUFx16f_ASAP7_75t_L 1000
export CTS_GATE_SIZES = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
# A driver sees at most this many branch buffers within this half-perimeter (um)
export CTS_BRANCH_FANOUT = 12
export CTS_BRANCH_LOAD = 45
export CTS_BRANCH_SPAN = 120
# Slew (ps) at SS that a clock driver is upsized to meet, about 40 ps at TT
export CTS_SLEW_TARGET = 60
# Early branches are padded toward this percentile of the register arrivals
# at SS, within the tolerance (ps), with delay buffers of about this step (ps).
# The tracker's 3,400 registers behind two gates set the upper part.
export CTS_BALANCE_PERCENTILE = 60
export CTS_BALANCE_TOLERANCE = 10
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_DELAY_STEP = 25
# The SRAM clock pins lead the registers that drive them by CTS_SRAM_LEAD (ps)
# at FF, and by CTS_SRAM_LEAD_MIN at least, with the delay step the first
# guess of a delay buffer's delay there. Pins of one column closer than the
# pair distance (um) share a leaf buffer. The log banks lie 150 to 215 um
# from the clock pin and take their own feed from it, with a repeater every
# feed step (um). Other SRAM branches take a buffer beside the root.
export CTS_SRAM_LEAD = 60
export CTS_SRAM_LEAD_MIN = 40
export CTS_SRAM_PAIR_DISTANCE = 45
export CTS_SRAM_PIN_FEED = miss_log.*
export CTS_SRAM_FEED_STEP = 100
export CTS_SRAM_LEAF_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_SRAM_HEAD_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_SRAM_GATE = ICGx4_ASAP7_75t_L
export CTS_SRAM_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_SRAM_DELAY_STEP = 10

# Timing repair
export HOLD_MARGIN = 5
# Delay cells that hold repair alone may use
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_MARGIN = 20

# Routing and fill
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_THREADS = 12
export ROUTE_END_ITERATION = 10
# Least setup slack (ps) at global route that detailed routing starts from
export ROUTE_MIN_SLACK = -50
# Margins (ps) of the ECO's repair on the routed wires
# The ECO times its wires as sign-off does. Only the changed nets are routed
# after the repair, and hold is repaired again on the new wires with the same
# margin. On release 1.0's routed database the route of the changed nets took
# the repaired hold at FF from 10.0 to 5.0 ps, and the second pass changes
# few nets, so 8 ps is kept for the aim of 5 ps.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 8
# Threads of the ECO's detailed router, and its attempts in all, each after
# a stop on pins without access (DRT-1231)
export ECO_ROUTE_THREADS = 8
export ECO_ROUTE_ATTEMPTS = 4
# A leaf whose registers read more clock pin slew (ps, worst corner) on the
# extracted wires than this is split in two. Leaves whose slew the wire sets
# read 0.87 to 0.92 of their SS slew at TT, so 60 at SS keeps TT within 55.
export ECO_LEAF_SLEW = 60
export FILL_CELLS = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call VT_TAG,$(vt)) FILLERxp5_ASAP7_75t_$(call VT_TAG,$(vt)))
export GDS_ALLOW_EMPTY = fake.*

# Final timing
# Each corner is timed in a session of its own.
export FINAL_CORNERS = slow fast typical
