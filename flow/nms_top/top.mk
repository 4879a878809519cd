# nms_top settings and stages: make -f flow/Makefile top_place
#
# The top keeps its own variable names (TOP_*), so that these rules sit
# beside the level flow above without touching the tile's settings.

TOP_BUILD ?= $(ROOT)/build/nms_top

# tile views from the routed tile (make -f flow/Makefile LEVEL=iou_tile views)
TILE_VIEWS ?= $(ROOT)/build/iou_tile/views
TOP_SRAMS := fakeram_256x64 fakeram7_256x32
TOP_MACRO_LEFS := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_VIEWS)/iou_tile.lef
TOP_MACRO_LIBS_SS := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(TILE_VIEWS)/iou_tile_SS.lib
TOP_MACRO_LIBS_FF := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(TILE_VIEWS)/iou_tile_FF.lib
TOP_MACRO_LIBS_TT := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(TILE_VIEWS)/iou_tile_TT.lib

# RTL: the top's own modules, with the tile and the SRAMs as black boxes.
# TOP_EXTRA_RTL stands in for modules that are not written yet.
TOP_EXTRA_RTL ?=
TOP_RTL_FILES := rtl/common/nms_pkg.sv \
    $(filter-out rtl/common/nms_pkg.sv,$(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/top/*.sv)))) \
    $(TOP_EXTRA_RTL)
TILE_RTL_FILES := rtl/common/nms_pkg.sv \
    $(filter-out rtl/common/nms_pkg.sv rtl/common/sram_%,$(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/tile/*.sv))))
TOP_SDC_FUNC := constraints/nms_top.func.sdc

# floorplan
# Die height is the tile, the spine and the margins; the width follows from
# the 5:1 outline. Channels and pitches are multiples of 0.432 um, the grid
# common to sites and M5 tracks.
TOP_SPINE_HEIGHT ?= 21.33
# The SRAM tiers stand 0.48 um apart (ten M4 pitches, so that every SRAM pin
# stays on one M4 grid).
TOP_FLOORPLAN := ASPECT_RATIO=5 SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) TILE_CHANNEL=5.184 SRAM_CHANNEL=7.02 SRAM_TIER_GAP=0.48 \
    CORE_MARGIN=1.08 MACRO_HALO=1.08 ROW_MIN_WIDTH=4.32 WEST_DENSITY=0.60

# power grid
# M7 straps at 5.4 um a pair put both supplies over every SRAM, which is
# 8.36 um wide; the M9 straps carry the bumps, 40 um apart for each rail.
# M8 carried most of run top-08's 4.37% drop (the SRAMs' current crosses up
# to 25 um of it to the nearest bump column), so its pairs stand 6 um apart.
TOP_PDN := M7_PITCH=5.4 M8_PITCH=6 M9_PITCH=40 BUMP_PITCH=40 BUMP_SIZE=16

# placement and global route
# Top signals use M1 to M7, with M1 only for cell pins. The adjustments fall
# with the layers' resistance and are set in the global-route stage only.
# Clock nets take M4 to M7 from the global route on (see global_route.tcl).
TOP_PLACE := PLACE_DENSITY=0.60 SPINE_WEST_DENSITY=30 ROUTING_LAYERS=M2-M7 CLOCK_ROUTING_LAYERS=M4-M7 \
    ROUTING_ADJUSTMENTS="M2 0.5 M3 0.4 M4 0.3 M5 0.15 M6 0.15 M7 0.15"

# floorplan targets, held by flow/nms_top/check_floorplan.tcl
TOP_TARGETS := TILE_CHANNEL_MAX=10

TOP_ENV := TOP=nms_top LEVEL=nms_top PLACE_SCRIPT= BLOCK_LEF_MARGIN=0 BUILD_DIR=$(TOP_BUILD) SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=constraints/nms_top.shift.sdc \
    EXTRA_LEFS="$(TOP_MACRO_LEFS)" EXTRA_LIBS_SS="$(TOP_MACRO_LIBS_SS)" EXTRA_LIBS_FF="$(TOP_MACRO_LIBS_FF)" \
    $(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_PLACE) $(TOP_TARGETS)
TOP_RUN = cd $(ROOT) && env $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit
TOP_COMMON := $(FLOW)/common/libraries.tcl $(FLOW)/common/reports.tcl $(FLOW)/common/platform.mk

.PHONY: top_synth top_floorplan top_pdn top_scan top_place top_stitch top_cts top_global_route top_route top_finish top_gds top_views top_check top_image top_bumps

top_synth: $(TOP_BUILD)/1_synth.v
top_floorplan: $(TOP_BUILD)/2_floorplan.odb
top_pdn: $(TOP_BUILD)/3_pdn.odb
top_scan: $(TOP_BUILD)/4_scan.odb
top_place: $(TOP_BUILD)/5_place.odb
top_stitch: $(TOP_BUILD)/5_4_stitch.odb
top_cts: $(TOP_BUILD)/6_1_cts.odb
top_global_route: $(TOP_BUILD)/6_2_global_route.odb
top_route: $(TOP_BUILD)/6_3_route.odb
top_finish: $(TOP_BUILD)/6_final.odb
top_gds: $(TOP_BUILD)/6_final.gds
top_views: $(TOP_BUILD)/views/nms_top.lef
top_bumps: $(TOP_BUILD)/power_sources.toml

$(TOP_BUILD)/blackboxes.v: $(TOP_BUILD)/stamps/blackboxes $(ROOT)/build/flow/lib/.done
	@mkdir -p $(dir $@)
	cd $(ROOT) && env BLACKBOX_FILE=$@ TILE_RTL_FILES="$(TILE_RTL_FILES)" $(YOSYS) -q -c $(FLOW)/nms_top/blackboxes.tcl

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth $(TOP_BUILD)/blackboxes.v
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cd $(ROOT) && env TOP=nms_top BUILD_DIR=$(TOP_BUILD) RTL_FILES="$(TOP_RTL_FILES) $(TOP_BUILD)/blackboxes.v" CLOCK_PERIOD=889 SYNTH_VT="LVT RVT" \
	  $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.log -c $(FLOW)/common/synth.tcl
	cd $(ROOT) && env TOP=nms_top BUILD_DIR=$(TOP_BUILD) RTL_FILES="$(TOP_RTL_FILES) $(TOP_BUILD)/blackboxes.v" SYNTH_VT="LVT RVT" \
	  $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth_names.log -c $(FLOW)/nms_top/array_names.tcl
	@grep "^array names" $(TOP_BUILD)/logs/1_synth_names.log
	@grep -E "cells$$|Chip area" $(TOP_BUILD)/reports/1_synth.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan $(TOP_BUILD)/1_synth.v
	$(TOP_RUN) $(FLOW)/nms_top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log | grep -E "ERROR|^(outline|west|cells|wns|tns|util)" ; test -f $@

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamps/pdn $(TOP_BUILD)/2_floorplan.odb
	$(TOP_RUN) $(FLOW)/nms_top/pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_pdn.log | grep -E "ERROR|^(bumps|util|cells)" ; test -f $@

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/stamps/bumps $(TOP_BUILD)/3_pdn.odb
	$(TOP_RUN) $(FLOW)/nms_top/bumps.tcl 2>&1 | tee $(TOP_BUILD)/logs/bumps.log | grep -E "ERROR|^bumps" ; test -f $@

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/stamps/scan $(TOP_BUILD)/3_pdn.odb
	$(TOP_RUN) $(FLOW)/nms_top/scan.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_scan.log | grep -E "ERROR|^(swapped|kept|cells|util)" ; test -f $@

$(TOP_BUILD)/5_1_global_place.odb: $(TOP_BUILD)/stamps/global_place $(TOP_BUILD)/4_scan.odb
	$(TOP_RUN) $(FLOW)/nms_top/global_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_global_place.log | grep -E "ERROR|^(wns|tns|hold|util|cells|slvt)" ; test -f $@

# scan_en gets a buffer tree of its own ahead of repair_design, which had
# strung it into a chain 4.4 ns long (run top-11)
TOP_SCAN_ENABLE_TREE := flow/nms_top/scan_enable_tree.tcl

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/stamps/place $(TOP_BUILD)/5_1_global_place.odb
	cd $(ROOT) && env $(TOP_ENV) SCAN_ENABLE_TREE=$(TOP_SCAN_ENABLE_TREE) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/common/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_place.log | grep -E "ERROR|^(wns|tns|hold|util|cells|slvt)" ; test -f $@

# scan: chains 0 to 3 run through the tiles in the RTL; the top's own flops
# take chains 4 to 7, the configuration clock's flops chain 7
TOP_SCAN := SCAN_CHAINS=4 SCAN_FIRST_CHAIN=4 SCAN_CHAIN_CLOCKS="clk clk clk cfg_clk" SCAN_PORT_BUFFER=BUFx2_ASAP7_75t_L

$(TOP_BUILD)/5_4_stitch.odb: $(TOP_BUILD)/stamps/stitch $(TOP_BUILD)/5_place.odb
	@rm -f $@
	cd $(ROOT) && env $(TOP_ENV) $(TOP_SCAN) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/common/scan_stitch.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/5_4_stitch.log | grep -E "ERROR|^(chain|wns|tns|util|cells)" ; test -f $@

# Clock tree (doc/plan.rst "Top clock tree"): flow/nms_top/clock_trunk.tcl
# places a trunk on the spine, fed at the middle of the tile row and halved
# at each level, with a tap per tile that clocks the tile's pin and the spine
# registers facing it; the west region and the gated nets get the builder's
# trees below their roots, and each branch's latest sink is brought to its
# tap's tile pin plus the tile's port insertion by delay chains at the
# branch root. The tile's port insertion is read from its SS Liberty: the
# median clock to output of its ret_ ports less the output stage
# (TRUNK_TILE_OUTPUT_STAGE, clock to QN and output buffers: 137.0 ps at SS,
# the median over the 33 ret_ ports of run tile-16's routed tile, timed by
# flow/iou_tile/output_stage.tcl as the views are written; it was 119 ps on
# run tile-14's). Stations stand at most 75 um apart.
# The scan chains are then reordered by leaf, and the trunk's nets get the
# builder's double spacing (flow/nms_top/clock_ndr.tcl: run top-18's routed
# trunk drifted up to 33 ps from its estimates).
TOP_CTS_SCRIPTS := flow/common/scan_reorder.tcl flow/nms_top/clock_ndr.tcl
TOP_TRUNK := CTS_TREE_SCRIPT=flow/nms_top/clock_trunk.tcl TRUNK_SHAPE=balanced TRUNK_TILE=iou_tile TRUNK_CORNER=SS \
    TRUNK_PITCH=75 TRUNK_LEAF_SPAN=35 TRUNK_TILE_OUTPUT_STAGE=137 TRUNK_SPINE_CELLS="u_back_end.u_spine.*" \
    TRUNK_DELAY_BUFFER=BUFx4_ASAP7_75t_R TRUNK_DELAY_LAST_BUFFER=BUFx12_ASAP7_75t_R TRUNK_DELAY_STEP=33 TRUNK_TOLERANCE=17 TRUNK_ROUNDS=8

# Functional hold is repaired to 20 ps above the limit at the top. In run
# top-13 the spine's paths between taps (return_east_half to return_merge,
# launched on tap 6's branch and captured on tap 3's) read +5.0 ps at global
# route and -21.8 ps at sign-off on the routed parasitics. The shift session
# keeps 5 ps on every scan pin, and 20 ps on the scan pins whose hop comes
# from a register on another clock net (flow/common/shift_hold.tcl): in run
# top-16 the scan pins read +5.2 ps at global route, and after routing only
# two hops missed (-9.4 and -1.8 ps), both between branches of the tree.
# 20 ps on every scan pin took 5,946 delay cells at the tree stage of run
# top-17's first try and cost the front end 49 ps of setup.
TOP_HOLD_MARGIN := 20
TOP_SHIFT_HOLD_MARGIN := 5
TOP_SHIFT_HOLD_CROSS_MARGIN := 20
# Scan pins driven from the scan_in ports (the tiles' scan_in pins and the
# top's chain heads) take 100 ps: in run top-17 such a pin read +64 ps at
# global route on placement parasitics and -15.4 ps at sign-off.
TOP_SHIFT_HOLD_PORT_MARGIN := 100

# clock tree: the same buffer, wire and leaf size as in the tile
# The functional hold repairs leave the scan pins to the shift session. The
# resizer times the SI pins in the functional mode as well, and there mended
# scan hops at the drivers they share with data paths (run top-12: four HB4
# cells, 480 ps at SS, ahead of a front-end path that then missed setup by
# 157 ps); the shift session buffers the scan pins alone.
TOP_CTS := CTS_CORNERS="SS FF" CORNERS="SS FF" CTS_WIRE_LAYER=M5 CTS_BUFFER=BUFx12_ASAP7_75t_L \
    CTS_CLUSTER_SIZE=30 CTS_CLUSTER_DIAMETER=20 HOLD_MARGIN=$(TOP_HOLD_MARGIN) HELD_TEST_PORTS=scan_en FUNC_HOLD_SCAN_PINS=0 \
    CTS_POST_TREE_SCRIPTS="$(TOP_CTS_SCRIPTS)" $(TOP_TRUNK) HOLD_CELLS="*/HB*xp67_ASAP7_75t_*"


# shift-mode hold repair in a session of its own after each repair stage
TOP_SHIFT_HOLD = cd $(ROOT) && env $(TOP_ENV) $(TOP_CTS) HOLD_MARGIN=$(TOP_SHIFT_HOLD_MARGIN) SHIFT_HOLD_CROSS_MARGIN=$(TOP_SHIFT_HOLD_CROSS_MARGIN) SHIFT_HOLD_PORT_MARGIN=$(TOP_SHIFT_HOLD_PORT_MARGIN) SHIFT_HOLD_SOURCE=$(1)_func SHIFT_HOLD_TARGET=$(1) SHIFT_HOLD_PARASITICS=$(2) \
	  SHIFT_HOLD_ALLOW_CONGESTION=1 $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/nms_top/$(if $(filter global_routing,$(2)),shift_hold_routed.tcl,shift_hold.tcl) 2>&1 \
	  | tee $(TOP_BUILD)/logs/$(1)_shift.log | grep -E "ERROR|^(wns|tns|hold|util|cells|slvt)" ; test -f $(TOP_BUILD)/$(1).odb

$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/stamps/cts $(TOP_BUILD)/5_4_stitch.odb
	@rm -f $@ $(TOP_BUILD)/6_1_cts_func.odb
	cd $(ROOT) && env $(TOP_ENV) $(TOP_CTS) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/common/cts.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_1_cts.log | grep -E "ERROR|^(hung|wns|tns|hold|util|cells|slvt)" ; test -f $(TOP_BUILD)/6_1_cts_func.odb
	$(call TOP_SHIFT_HOLD,6_1_cts,placement)

$(TOP_BUILD)/6_2_global_route.odb: $(TOP_BUILD)/stamps/global_route $(TOP_BUILD)/6_1_cts.odb
	@rm -f $@ $(TOP_BUILD)/6_2_global_route_func.odb
	cd $(ROOT) && env $(TOP_ENV) $(TOP_CTS) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/nms_top/global_route.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_2_global_route.log | grep -E "ERROR|^(overflow|spine|west|wns|tns|hold|util|cells|slvt)" ; test -f $(TOP_BUILD)/6_2_global_route_func.odb
	$(call TOP_SHIFT_HOLD,6_2_global_route,global_routing)

# detailed route on M2 to M7, M1 for pin access
# The SRAM pins' M4 grid is made again here as well as in the floorplan, since
# run top-07 took it up only from its global route on.
# The router's stubborn-tile passes grow past 47 GB and are stopped by the
# kernel before the database is written: index 8 in run top-07 (35 violations
# left), index 7 in run top-08 (31 left after index 5 and 6 alike). The passes
# therefore end after index 6, and what is left is listed.
TOP_ROUTE := ROUTING_LAYERS="M1 M7" SIGNAL_BOTTOM_LAYER=M2 ROUTE_PRE_SCRIPTS=flow/nms_top/sram_tracks.tcl \
    DETAILED_ROUTE_END_ITER=6

$(TOP_BUILD)/6_3_route.odb: $(TOP_BUILD)/stamps/route $(TOP_BUILD)/6_2_global_route.odb
	@rm -f $@
	cd $(ROOT) && env $(TOP_ENV) $(TOP_ROUTE) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/common/route.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_3_route.log | grep -E "ERROR|DRT-0199|DRT-0267" ; test -f $@

# Swap ECO settings (flow/common/eco.tcl), in ps. Run top-23's sign-off read
# -1.48 ps of setup where the ECO's own extraction read 0.0 (an input port
# path), so setup swaps aim at +4 ps. Signal slew: sign-off read 328 ps
# against its 320 ps limit on one net (an INVx1 driving 78 um, run top-23),
# where the ECO's reading stayed under the limit, so slew swaps aim at
# 290 ps. The hold floor is 5 ps, as for the routing ECO below (routed
# parasitics), not the 20 ps of the earlier stages.
TOP_ECO := ECO_SETUP_TARGET=4 ECO_SETUP_FLOOR=5 ECO_HOLD_FLOOR=5 ECO_SLEW_TARGET=290
$(TOP_BUILD)/6_4_eco.odb: $(TOP_BUILD)/stamps/eco $(TOP_BUILD)/6_3_route.odb
	@rm -f $@
	cd $(ROOT) && env $(TOP_ENV) $(TOP_CTS) $(TOP_ROUTE) $(TOP_ECO) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/common/eco.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_4_eco.log | grep -E "ERROR|DRT-0199|^(eco|wns|tns|hold|util|cells|slvt)" ; test -f $@

# Routing ECO on the swapped database: hold buffers, slew and setup repair
# on the routed parasitics, with new routes for the nets it touched only
# (flow/common/eco_route.tcl, as on the tile). Its functional hold margin is
# 5 ps: the 20 ps of the earlier stages cover the step from estimated to
# routed parasitics, and here the parasitics are the routed ones (run top-14's
# finish stage read the same setup and hold slack as sign-off, +0.2 and
# +0.0 ps).
TOP_ECO_HOLD_MARGIN := 5
.PHONY: top_eco_route
top_eco_route: $(TOP_BUILD)/6_5_eco_route.odb
$(TOP_BUILD)/6_5_eco_route.odb: $(TOP_BUILD)/stamps/eco_route $(TOP_BUILD)/6_4_eco.odb
	@rm -f $@ $(TOP_BUILD)/6_5_eco_route_stopped_nets.txt
	cd $(ROOT) && for attempt in 1 2 3; do \
	  env $(TOP_ENV) $(TOP_CTS) $(TOP_ROUTE) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) SHIFT_HOLD_MARGIN=$(TOP_SHIFT_HOLD_MARGIN) ECO_ROUTE_SOURCE=6_4_eco $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    $(FLOW)/common/eco_route.tcl > $(TOP_BUILD)/logs/6_5_eco_route.log.$$attempt 2>&1; \
	  status=$$?; cp $(TOP_BUILD)/logs/6_5_eco_route.log.$$attempt $(TOP_BUILD)/logs/6_5_eco_route.log; \
	  grep -E "ERROR|DRT-0199|^(eco|wns|tns|hold|util|cells|slvt)" $(TOP_BUILD)/logs/6_5_eco_route.log; \
	  test $$status = 3 || break; \
	done; test -f $@

# Clock skew ECO on the swapped database: threshold-voltage swaps of the west
# branch's clock buffers bring the west region's late arrivals within the
# plan's 50 ps (flow/nms_top/skew_eco.tcl); no wire moves. The window is the
# budget less 4 ps, since the stage reads the ECO's extraction and sign-off
# the finished one.
# Its second phase keeps the top registers facing each tile within the
# plan's facing budget (44.45 ps, less the same margin) of the tile's port
# registers, whose clock insertion the tile's views give.
TOP_TILE_PORT_CLOCK := $(TILE_VIEWS)/iou_tile_SS.port_clock.txt
TOP_SKEW_ECO := SKEW_ECO_BUDGET=50 SKEW_ECO_MARGIN=4 SKEW_ECO_SETUP_FLOOR=5 SKEW_ECO_HOLD_FLOOR=5 SKEW_ECO_SLEW_LIMIT=60 SKEW_ECO_PORT_WINDOW=40 SKEW_ECO_PORT_MEAN_SHIFT=0.5 \
    SKEW_ECO_FACING_BUDGET=44.45 SKEW_ECO_TILE_PORT_CLOCK=$(TOP_TILE_PORT_CLOCK)
.PHONY: top_skew_eco
top_skew_eco: $(TOP_BUILD)/6_4_skew.odb
$(TOP_BUILD)/6_4_skew.odb: $(TOP_BUILD)/stamps/skew_eco $(TOP_BUILD)/6_4_eco.odb
	@rm -f $@
	cd $(ROOT) && env $(TOP_ENV) $(TOP_CTS) $(TOP_SKEW_ECO) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/nms_top/skew_eco.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_4_skew.log | grep -E "ERROR|^(swap|skew eco:|before|after|window|port|west|facing|tile port|u_tile|wns|tns|hold|util|cells|slvt)" ; test -f $@

# The top finishes from the skew ECO. The routing ECO (top_eco_route), which
# repairs slew and hold on the routed parasitics, reroutes over the whole top
# and stopped twice with DRT-1231 in run top-16; it stays as a stage of its
# own. The slew and scan hold that it was to mend are kept by margins before
# the route instead (TOP_SHIFT_HOLD_MARGIN above, the slew margin in
# flow/nms_top/global_route.tcl).
TOP_FINISH_SOURCE ?= 6_4_skew

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/finish $(TOP_BUILD)/$(TOP_FINISH_SOURCE).odb
	@rm -f $@
	cd $(ROOT) && env $(TOP_ENV) $(TOP_CTS) FINISH_SOURCE=$(TOP_FINISH_SOURCE) FILL_CELLS="$(FILL_CELLS)" $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/common/finish.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_final.log | grep -E "ERROR|^(wns|tns|hold|util|cells|slvt)" ; test -f $@

# GDS with the tile's own GDS; the SRAMs have only abstract views in the kit
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds $(TOP_BUILD)/6_final.odb
	@rm -f $@
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(TOP_BUILD)
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=nms_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(KIT_GDS_FILES) $(ROOT)/build/iou_tile/6_final.gds" -rd seal_file="" -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@if grep -i "warn" $(TOP_BUILD)/logs/6_gds.log | grep -v "DEF UNITS does not match" | grep -v "purpose .BLK." | grep -v "fakeram"; then exit 1; fi
	mv $(@:.gds=.tmp.gds) $@

$(TOP_BUILD)/views/nms_top.lef: $(TOP_BUILD)/stamps/views $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_BUILD)/views
	cd $(ROOT) && for corner in SS TT FF; do \
	  env $(TOP_ENV) CORNERS=$$corner VIEW_CORNERS="SS TT FF" EXTRA_LIBS_TT="$(TOP_MACRO_LIBS_TT)" \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/common/views.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(TOP_BUILD)/6_final.v $(TOP_BUILD)/views/nms_top.v
	cp $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/views/nms_top.spef
	cp $(ROOT)/$(TOP_SDC_FUNC) $(ROOT)/constraints/nms_top.shift.sdc $(TOP_BUILD)/views/

# floorplan targets on the placed top, or on CHECK_ODB
top_check:
	cd $(ROOT) && env $(TOP_ENV) CHECK_ODB=$(or $(CHECK_ODB),$(TOP_BUILD)/5_place.odb) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/nms_top/check_floorplan.tcl

# picture of the placed top
top_image: $(TOP_BUILD)/5_place.odb $(FLOW)/nms_top/image.py
	$(TOP_RUN) $(FLOW)/nms_top/write_def.tcl > $(TOP_BUILD)/logs/image.log 2>&1
	cd $(ROOT) && env $(TOP_ENV) $(PYTHON_EXE) $(FLOW)/nms_top/image.py $(TOP_BUILD)/5_place.def doc/images/nms_top_placed.png

# pictures of the routed top: the routing, and the clock nets alone
.PHONY: top_routed_image
top_routed_image: $(TOP_BUILD)/6_final.odb
	cd $(ROOT) && env $(TOP_ENV) IMAGE_WIDTH=1600 klayout -zz -rd def_file=$(TOP_BUILD)/6_final.def \
	  -rd png_file=$(ROOT)/doc/images/nms_top_routed.png -rd clock_png=$(ROOT)/doc/images/nms_top_clock.png -r $(FLOW)/common/routed_image.py

# bump feed points as signoff's power sources, a generated file kept in
# signoff/ beside the configuration that includes it
top_power_sources: $(TOP_BUILD)/power_sources.toml
	{ echo "# generated by flow/nms_top/bumps.tcl (make -f flow/Makefile top_power_sources): bump feed points on the M9 straps"; \
	  tail -n +2 $<; } > $(ROOT)/signoff/nms_top.power.toml

# targets that signoff does not measure, and flat timing across the levels
.PHONY: top_targets top_flat_timing
top_targets:
	cd $(ROOT) && env $(TOP_ENV) CHECK_ODB=$(or $(CHECK_ODB),$(TOP_BUILD)/6_final.odb) CHECK_SPEF=$(or $(CHECK_SPEF),$(TOP_BUILD)/6_final.spef) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/common/check_targets.tcl; status=$$?; \
	  env TOP=nms_top CORNER=SS MODE=func REPORT_DIR=build/check_targets/nms_top/skew \
	  sta -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW)/nms_top/check_skew.tcl || status=1; \
	  test $$status = 0
top_flat_timing:
	cd $(ROOT) && bash tests/flat_timing/run.sh nms_top

# a script of one's own on the top's settings: make -f flow/Makefile top_tcl SCRIPT=file.tcl
.PHONY: top_tcl
top_tcl:
	cd $(ROOT) && env $(TOP_ENV) $(TOP_CTS) $(TOP_ROUTE) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(SCRIPT)

# Content stamps of the top's stages, as for the level flow: each holds the
# hash of its scripts, the views it reads and its settings.
define top_stamp
$(TOP_BUILD)/stamps/$(1): FORCE
	@mkdir -p $$(dir $$@)
	@{ cd $(ROOT) && sha256sum $$(sort $(2)) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp top $(1) changed"; fi
endef

TOP_SDCS := $(ROOT)/$(TOP_SDC_FUNC) $(ROOT)/constraints/nms_top.shift.sdc
TOP_VIEWS_SS_FF := $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF)
$(eval $(call top_stamp,blackboxes,$(FLOW)/nms_top/blackboxes.tcl $(TILE_RTL_FILES:%=$(ROOT)/%),))
$(eval $(call top_stamp,synth,$(FLOW)/common/synth.tcl $(FLOW)/common/abc.script $(FLOW)/nms_top/array_names.tcl $(TOP_RTL_FILES:%=$(ROOT)/%),889 LVT RVT))
$(eval $(call top_stamp,floorplan,$(TOP_COMMON) $(FLOW)/nms_top/floorplan.tcl $(FLOW)/nms_top/sram_tracks.tcl $(FLOW)/nms_top/pins.tcl $(TOP_MACRO_LEFS) $(TOP_SDCS),$(TOP_FLOORPLAN) $(TOP_TARGETS)))
$(eval $(call top_stamp,pdn,$(TOP_COMMON) $(FLOW)/nms_top/pdn.tcl,$(TOP_PDN)))
$(eval $(call top_stamp,bumps,$(TOP_COMMON) $(FLOW)/nms_top/bumps.tcl,$(TOP_PDN)))
$(eval $(call top_stamp,scan,$(TOP_COMMON) $(FLOW)/nms_top/scan.tcl $(FLOW)/common/scan_swap.tcl,))
$(eval $(call top_stamp,global_place,$(TOP_COMMON) $(FLOW)/nms_top/global_place.tcl $(TOP_VIEWS_SS_FF) $(TOP_SDCS),$(TOP_PLACE)))
$(eval $(call top_stamp,place,$(TOP_COMMON) $(FLOW)/common/place.tcl $(ROOT)/$(TOP_SCAN_ENABLE_TREE) $(TOP_VIEWS_SS_FF) $(TOP_SDCS),$(TOP_PLACE)))
$(eval $(call top_stamp,stitch,$(TOP_COMMON) $(FLOW)/common/scan_stitch.tcl $(TOP_SDCS),$(TOP_SCAN)))
$(eval $(call top_stamp,cts,$(TOP_COMMON) $(FLOW)/common/cts.tcl $(FLOW)/common/shift_hold.tcl $(FLOW)/nms_top/shift_hold.tcl $(FLOW)/nms_top/clock_trunk.tcl $(TOP_CTS_SCRIPTS:%=$(ROOT)/%) $(TOP_VIEWS_SS_FF) $(TOP_SDCS),$(TOP_CTS) $(TOP_SHIFT_HOLD_MARGIN) $(TOP_SHIFT_HOLD_CROSS_MARGIN) $(TOP_SHIFT_HOLD_PORT_MARGIN)))
$(eval $(call top_stamp,global_route,$(TOP_COMMON) $(FLOW)/nms_top/global_route.tcl $(FLOW)/common/clock_gate_sizing.tcl $(FLOW)/common/shift_hold.tcl $(FLOW)/nms_top/shift_hold_routed.tcl $(TOP_VIEWS_SS_FF) $(TOP_SDCS),$(TOP_CTS) $(TOP_SHIFT_HOLD_MARGIN) $(TOP_SHIFT_HOLD_CROSS_MARGIN) $(TOP_SHIFT_HOLD_PORT_MARGIN) $(TOP_PLACE)))
$(eval $(call top_stamp,route,$(TOP_COMMON) $(FLOW)/common/route.tcl $(FLOW)/nms_top/sram_tracks.tcl,$(TOP_ROUTE)))
$(eval $(call top_stamp,eco,$(TOP_COMMON) $(FLOW)/common/eco.tcl $(FLOW)/common/extract.tcl $(TOP_VIEWS_SS_FF) $(TOP_SDCS),$(TOP_CTS) $(TOP_ROUTE) $(TOP_ECO)))
$(eval $(call top_stamp,skew_eco,$(TOP_COMMON) $(FLOW)/nms_top/skew_eco.tcl $(TOP_VIEWS_SS_FF) $(TOP_TILE_PORT_CLOCK) $(TOP_SDCS),$(TOP_CTS) $(TOP_SKEW_ECO)))
$(eval $(call top_stamp,eco_route,$(TOP_COMMON) $(FLOW)/common/eco_route.tcl $(FLOW)/common/clock_gate_sizing.tcl $(FLOW)/common/extract.tcl $(TOP_VIEWS_SS_FF) $(TOP_SDCS),$(TOP_CTS) $(TOP_ROUTE) $(TOP_ECO_HOLD_MARGIN) $(TOP_SHIFT_HOLD_MARGIN)))
$(eval $(call top_stamp,finish,$(TOP_COMMON) $(FLOW)/common/finish.tcl $(TOP_VIEWS_SS_FF) $(TOP_SDCS),$(TOP_CTS) $(TOP_FINISH_SOURCE) $(FILL_CELLS)))
$(eval $(call top_stamp,gds,$(KLAYOUT_TECH) $(KIT_GDS_FILES) $(TOP_MACRO_LEFS) $(ROOT)/build/iou_tile/6_final.gds,))
$(eval $(call top_stamp,views,$(TOP_COMMON) $(FLOW)/common/views.tcl $(TOP_VIEWS_SS_FF) $(TOP_MACRO_LIBS_TT) $(TOP_SDCS),))
