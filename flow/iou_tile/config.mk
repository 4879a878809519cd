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
PIN_LAYER := M5
ROUTING_LAYERS := M1 M6
export DIE_AREA CORE_MARGIN PIN_LAYER ROUTING_LAYERS
FLOORPLAN_INPUTS := $(FLOW)/iou_tile/pins.tcl
FLOORPLAN_SETTINGS := $(DIE_AREA) $(CORE_MARGIN) $(PIN_LAYER) $(ROUTING_LAYERS)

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

# abstract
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
