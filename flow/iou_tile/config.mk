# iou_tile settings

TOP := iou_tile
RTL_FILES ?= rtl/common/nms_pkg.sv rtl/common/clock_gate.sv rtl/common/recip_seed.sv rtl/common/recip.sv \
             $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/tile/*.sv)))
SDC_FUNC := constraints/iou_tile.func.sdc
SDC_SHIFT := constraints/iou_tile.shift.sdc

# synthesis
CLOCK_PERIOD := 889
SYNTH_VT := LVT RVT
export CLOCK_PERIOD SYNTH_VT
SYNTH_SETTINGS := $(CLOCK_PERIOD) $(SYNTH_VT)

# floorplan
# The outline follows the lane count, sized for 58% from the placed and
# repaired cell area with taps (two lanes: 6,690 um2; one lane: 4,550 um2).
# Width is a whole number of sites, height of rows.
IOU_LANES := $(shell sed -n 's/^ *localparam int IOU_LANES = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/common/nms_pkg.sv)
ifeq ($(IOU_LANES),1)
DIE_AREA := 0 0 68.04 121.5
else
DIE_AREA := 0 0 82.944 145.26
endif
CORE_MARGIN := 1.08
# The side margins carry no routing and stay free for the top's channels
# (flow/common/floorplan.tcl, write_block_lef).
BLOCK_LEF_MARGIN := $(CORE_MARGIN)
PIN_LAYER := M5
ROUTING_LAYERS := M1 M6
export DIE_AREA CORE_MARGIN PIN_LAYER ROUTING_LAYERS BLOCK_LEF_MARGIN
FLOORPLAN_INPUTS := $(FLOW)/iou_tile/pins.tcl
FLOORPLAN_SETTINGS := $(DIE_AREA) $(CORE_MARGIN) $(PIN_LAYER) $(ROUTING_LAYERS) $(BLOCK_LEF_MARGIN)

# power grid
PDN_INPUTS := $(FLOW)/iou_tile/pdn.tcl
PDN_STRAP_PITCH := 5.4
PDN_M5_OFFSET := 2.7
PDN_M5_SPAN := 0.312
export PDN_STRAP_PITCH PDN_M5_OFFSET PDN_M5_SPAN

# placement
PLACE_DENSITY := 0.65
export PLACE_DENSITY
PLACE_INPUTS := $(FLOW)/iou_tile/bit_slices.tcl
HELD_TEST_PORTS := scan_en
export HELD_TEST_PORTS
PLACE_SETTINGS := $(PLACE_DENSITY) $(HELD_TEST_PORTS)

# scan chains, stitched after placement
SCAN_CHAINS := 4
SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_L
export SCAN_CHAINS SCAN_PORT_BUFFER

# clock tree and repair: setup at SS, hold at FF
# The hold margin covers the 4 to 6 ps that flat timing at the top takes
# from a block's hold. At the ports it costs setup: every hold buffer
# adds about 17 ps at FF and 40 ps at SS.
CTS_CORNERS := SS FF
CTS_WIRE_LAYER := M5
CTS_BUFFER := BUFx12_ASAP7_75t_L
# Larger leaf clusters than the default (a skew of 96 ps against 212 ps,
# mostly between the lane's gated branch and the free flops), but no wider
# than 20 um: at 40 um one leaf of run tile-13 spread over 75 um, and its
# routed arrival came 50 ps after the other port registers
CTS_CLUSTER_SIZE := 30
CTS_CLUSTER_DIAMETER := 20
HOLD_MARGIN := 5
export CTS_WIRE_LAYER CTS_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN
# The builder's tree is balanced by the tile's own script, with delay chains
# ahead of early subtrees and smaller leaf buffers, to within the tolerance
# (ps) of the latest register. The builder alone left 44 ps between the
# registers at this stage in run tile-15. Leaves keep their registers' slew
# under CTS_LEAF_SLEW (ps, SS, placement parasitics), which leaves the routes
# room under the 60 ps limit at TT.
CTS_TREE_SCRIPT := flow/iou_tile/clock_tree.tcl
CTS_BALANCE_ROUNDS := 4
CTS_BALANCE_TOLERANCE := 3
CTS_STAGE_DELAY := 22
CTS_STAGE_MIN := 12
CTS_DELAY_CELLS := $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f,BUFx$(size)_ASAP7_75t_L)
CTS_LEAF_CELLS := $(foreach size,16f 12f 12 10 8 6f 5 4f 4 3 2,BUFx$(size)_ASAP7_75t_L)
CTS_LEAF_SLEW := 50
export CTS_TREE_SCRIPT CTS_BALANCE_ROUNDS CTS_BALANCE_TOLERANCE CTS_STAGE_DELAY CTS_STAGE_MIN
export CTS_DELAY_CELLS CTS_LEAF_CELLS CTS_LEAF_SLEW
CTS_SETTINGS := $(CTS_CORNERS) $(CTS_WIRE_LAYER) $(CTS_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(HOLD_MARGIN) $(HELD_TEST_PORTS) \
    $(CTS_BALANCE_ROUNDS) $(CTS_BALANCE_TOLERANCE) $(CTS_STAGE_DELAY) $(CTS_STAGE_MIN) $(CTS_DELAY_CELLS) $(CTS_LEAF_CELLS) $(CTS_LEAF_SLEW)

# routing: signals from M2, M1 only for pin access
# The lower layers carry most of the detailed router's violations, so global
# routing leaves them more room than the upper ones.
SIGNAL_BOTTOM_LAYER := M2
ROUTING_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.3 M5 0.15 M6 0.15
# The tree is built on M5 estimates, so its trunks are routed on M4 to M6.
CLOCK_ROUTING_LAYERS := M4-M6
export SIGNAL_BOTTOM_LAYER ROUTING_ADJUSTMENTS CLOCK_ROUTING_LAYERS
ROUTE_SETTINGS := $(ROUTING_LAYERS) $(SIGNAL_BOTTOM_LAYER) $(ROUTING_ADJUSTMENTS) $(CLOCK_ROUTING_LAYERS)

# routing ECO: hold buffers, setup and slew on the routed database
ECO_ROUTE_THREADS := 8
CLOCK_SPLIT_THREADS := 8
# clock split stage (6_4_split) ahead of it: clock leaves whose slowest sink
# sees more than this slew at SS (ps) are split into groups of at most this
# half perimeter (um); see flow/common/clock_split.tcl
CLOCK_SPLIT_SLEW := 60
CLOCK_SPLIT_SPAN := 30
# The routing ECO starts from the swap ECO's database. The clock split
# stage has not yet run to its end (run tile-13 stopped it by hand).
ECO_ROUTE_SOURCE := 6_4_eco
export CLOCK_SPLIT_SLEW CLOCK_SPLIT_SPAN
# The tile finishes from the swap ECO, which keeps every wire. The routing
# ECO stays for hold buffers that swaps cannot give; in run tile-13 its
# second try froze at 994 violations over the first try's unfinished pass.
FINISH_SOURCE := 6_4_eco

# fill and views
FILL_CELLS := FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
VIEW_CORNERS := SS TT FF
# The views take off what the top's tap adds by timing the clock pin as one
# lumped capacitance, so they name the tap cell (the top's CTS_BUFFER).
VIEW_TAP_CELL := BUFx12_ASAP7_75t_L
export FILL_CELLS VIEW_TAP_CELL

# abstract
# The floorplan keeps the router out of the 1.08 um side margins, and the
# views' obstructions leave them to the top's channels between tiles. Run
# tile-14 was routed before the keep-out and its clock wires reached 0.037 um
# from the west edge, so its views were written with no margin.
ABSTRACT_CORNERS := SS TT FF
PLACE_SCRIPT := $(FLOW)/iou_tile/bit_slices.tcl
export PLACE_SCRIPT

# floorplan targets, held by flow/check_floorplan.tcl
UTILISATION_RANGE := 54 62
PIN_SIDES := north
MACRO_ORIENTS := R0 MX MY R180
LIMITS := signoff/iou_tile.limits.toml
SLOT_TABLE := $(BUILD_DIR)/bit_slices.tsv
export UTILISATION_RANGE PIN_SIDES MACRO_ORIENTS LIMITS SLOT_TABLE
export IOU_LANES
