# Physical design flow, one level at a time: make -f flow/Makefile LEVEL=iou_tile place
#
# Stages run in the repository root and write their checkpoints to
# build/LEVEL/. Each stage depends on a stamp that holds a hash of its
# inputs' content, so a fresh checkout over an old build/ reruns only what
# changed.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL ?= iou_tile
# Every stage runs on eight threads, whatever the caller asks, since the
# placer's and the router's results depend on the thread count.
override NUM_THREADS := 8
BUILD_DIR := $(ROOT)/build/$(LEVEL)
FLOW := $(ROOT)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include $(FLOW)/common/platform.mk
# A level may keep its settings in its own section of this file instead.
-include $(FLOW)/$(LEVEL)/config.mk

export LEVEL NUM_THREADS BUILD_DIR FLOW ROOT PLATFORM_DIR
export TOP RTL_FILES SDC_FUNC SDC_SHIFT

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: synth floorplan pdn scan global_place place abstract ci image routed_image check_floorplan clean_level FORCE
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
global_place: $(BUILD_DIR)/5_1_global_place.odb
place: $(BUILD_DIR)/5_place.odb
abstract: $(BUILD_DIR)/abstract/$(TOP).lef

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so its date
# moves with the content and not with the checkout.
define stamp_rule
$(BUILD_DIR)/stamps/$(1): FORCE
	@mkdir -p $$(dir $$@)
	@{ cd $(ROOT) && sha256sum $$(sort $(2)) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp $(1) changed"; fi
endef

COMMON_TCL := $(FLOW)/common/libraries.tcl $(FLOW)/common/reports.tcl $(FLOW)/common/platform.mk

$(eval $(call stamp_rule,synth,$(RTL_FILES) $(FLOW)/common/synth.tcl $(FLOW)/common/abc.script $(FLOW)/common/platform.mk,$(SYNTH_SETTINGS)))
$(eval $(call stamp_rule,floorplan,$(COMMON_TCL) $(FLOORPLAN_INPUTS) $(FLOW)/common/floorplan.tcl $(SDC_FUNC),$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp_rule,pdn,$(COMMON_TCL) $(FLOW)/common/pdn.tcl $(PDN_INPUTS),))
$(eval $(call stamp_rule,scan,$(COMMON_TCL) $(FLOW)/common/scan_swap.tcl,))
$(eval $(call stamp_rule,global_place,$(COMMON_TCL) $(FLOW)/common/global_place.tcl $(SDC_FUNC),$(PLACE_SETTINGS)))
$(eval $(call stamp_rule,place,$(COMMON_TCL) $(FLOW)/common/place.tcl $(PLACE_INPUTS) $(SDC_FUNC),$(PLACE_SETTINGS)))
$(eval $(call stamp_rule,abstract,$(COMMON_TCL) $(FLOW)/common/abstract.tcl $(SDC_FUNC),$(ABSTRACT_CORNERS) $(ABSTRACT_SOURCE) $(BLOCK_LEF_MARGIN)))

# Run-time copy of the kit's Liberty, unpacked once
$(ROOT)/build/flow/stamps/lib: FORCE
	@mkdir -p $(dir $@)
	@echo '$(KIT_LIB_FILES)' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ROOT)/build/flow/lib/.done: $(ROOT)/build/flow/stamps/lib
	@mkdir -p $(dir $@)
	@for f in $(KIT_LIB_FILES); do \
	  base=$$(basename $$f .gz); \
	  case $$f in *.gz) gzip -dc $$f > $(dir $@)$$base ;; *) cp $$f $(dir $@)$$base ;; esac; \
	done
	touch $@

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamps/synth $(ROOT)/build/flow/lib/.done
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cd $(ROOT) && $(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c $(FLOW)/common/synth.tcl
	@tail -n 4 $(BUILD_DIR)/reports/1_synth.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/stamps/floorplan $(BUILD_DIR)/1_synth.v
	cd $(ROOT) && $(OPENROAD_RUN) $(FLOW)/common/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_floorplan.log | grep -E "ERROR|^(wns|tns|util|cells)" ; test -f $@

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/stamps/pdn $(BUILD_DIR)/2_floorplan.odb
	cd $(ROOT) && $(OPENROAD_RUN) $(FLOW)/common/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_pdn.log | grep -E "ERROR|^(wns|tns|util|cells)" ; test -f $@

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/stamps/scan $(BUILD_DIR)/3_pdn.odb
	cd $(ROOT) && $(OPENROAD_RUN) $(FLOW)/common/scan_swap.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_scan.log | grep -E "ERROR|^(swapped|cells|util)" ; test -f $@

$(BUILD_DIR)/5_1_global_place.odb: $(BUILD_DIR)/stamps/global_place $(BUILD_DIR)/4_scan.odb
	cd $(ROOT) && $(OPENROAD_RUN) $(FLOW)/common/global_place.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_1_global_place.log | grep -E "ERROR|^(wns|tns|hold|util|cells|slvt)" ; test -f $@

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/stamps/place $(BUILD_DIR)/5_1_global_place.odb
	cd $(ROOT) && $(OPENROAD_RUN) $(FLOW)/common/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_place.log | grep -E "ERROR|^(wns|tns|hold|util|cells|slvt|slots|repair pass)" ; test -f $@

# Abstract for the level above: one session for each corner, so that no view
# takes another corner's clock to output. From the placed level by default;
# ABSTRACT_SOURCE=6_1_cts gives views with the built clock tree, on which the
# level above can be placed and its tree balanced before this level is routed.
ABSTRACT_SOURCE ?= 5_place
$(BUILD_DIR)/abstract/$(TOP).lef: $(BUILD_DIR)/stamps/abstract $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb
	@mkdir -p $(BUILD_DIR)/abstract
	cd $(ROOT) && for corner in $(ABSTRACT_CORNERS); do \
	  CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_CORNERS="$(ABSTRACT_CORNERS)" \
	    $(OPENROAD_RUN) $(FLOW)/common/abstract.tcl > $(BUILD_DIR)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done
	@ls -l $(BUILD_DIR)/abstract

# Continuous integration: the flow through global placement, then the checks
# that stop a landing
ci: $(BUILD_DIR)/5_1_global_place.odb
	@cd $(ROOT) && for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  log=$(BUILD_DIR)/logs/check_ci_$$(basename $$sdc .sdc).log; \
	  CHECK_ODB=$(BUILD_DIR)/5_1_global_place.odb CHECK_SDC=$$sdc $(OPENROAD_RUN) $(FLOW)/common/check_ci.tcl > $$log 2>&1; \
	  status=$$?; grep -E "^(check|FAIL|PASS)" $$log; test $$status = 0 || exit 1; \
	done

# Picture of the placed level for the documents
IMAGE ?= $(ROOT)/doc/images/$(TOP)_placed.png
image: $(BUILD_DIR)/5_place.odb
	cd $(ROOT) && $(OPENROAD) -no_init -no_splash -exit $(FLOW)/common/write_def.tcl > $(BUILD_DIR)/logs/image.log 2>&1
	cd $(ROOT) && klayout -zz -rd def_file=$(BUILD_DIR)/5_place.def -rd slot_file=$(SLOT_TABLE) \
	  -rd png_file=$(IMAGE) -r $(FLOW)/$(LEVEL)/image.py

# Pictures of the routed level and of its clock nets for the documents
routed_image:
	cd $(ROOT) && klayout -zz -rd def_file=$(BUILD_DIR)/6_final.def -rd png_file=$(ROOT)/doc/images/$(TOP)_routed.png \
	  -rd clock_png=$(ROOT)/doc/images/$(TOP)_clock.png -r $(FLOW)/common/routed_image.py

# targets that signoff does not measure, on the final database
.PHONY: check_targets
check_targets:
	cd $(ROOT) && CHECK_ODB=$(or $(CHECK_ODB),$(BUILD_DIR)/6_final.odb) CHECK_SPEF=$(or $(CHECK_SPEF),$(BUILD_DIR)/6_final.spef) \
	  $(OPENROAD_RUN) $(FLOW)/common/check_targets.tcl

check_floorplan:
	cd $(ROOT) && CHECK_ODB=$(or $(CHECK_ODB),$(BUILD_DIR)/5_place.odb) $(OPENROAD_RUN) $(FLOW)/check_floorplan.tcl

clean_level:
	rm -rf $(BUILD_DIR)

# From placement to GDS and views
# Not part of ci: these stages run only on request (make signoff runs them all).
# Both ECO stages repair what the routes' parasitics show. The first swaps
# threshold voltages only, the second inserts and resizes cells and routes
# again only the nets it touched.
.PHONY: stitch cts global_route route eco clock_split eco_route finish gds views

# Swap ECO settings (flow/common/eco.tcl, in ps); a level that sets none
# takes the script's defaults.
ECO_SETTINGS = ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET)

# A level that runs the routing ECO finishes from its database instead.
FINISH_SOURCE ?= 6_4_eco
ECO_ROUTE_THREADS ?= $(NUM_THREADS)
CLOCK_SPLIT_THREADS ?= $(ECO_ROUTE_THREADS)
# A level that splits clock leaves runs the routing ECO from that stage.
ECO_ROUTE_SOURCE ?= 6_4_eco

stitch: $(BUILD_DIR)/5_4_stitch.odb
cts: $(BUILD_DIR)/6_1_cts.odb
global_route: $(BUILD_DIR)/6_2_global_route.odb
route: $(BUILD_DIR)/6_3_route.odb
eco: $(BUILD_DIR)/6_4_eco.odb
clock_split: $(BUILD_DIR)/6_4_split.odb
eco_route: $(BUILD_DIR)/6_5_eco_route.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
views: $(BUILD_DIR)/views/$(TOP).lef

$(eval $(call stamp_rule,stitch,$(COMMON_TCL) $(FLOW)/common/scan_stitch.tcl $(SDC_FUNC),$(SCAN_CHAINS) $(SCAN_PORT_BUFFER)))
$(eval $(call stamp_rule,cts,$(COMMON_TCL) $(FLOW)/common/cts.tcl $(FLOW)/common/shift_hold.tcl $(SDC_FUNC) $(SDC_SHIFT) $(CTS_TREE_SCRIPT:%=$(ROOT)/%),$(CTS_SETTINGS)))
$(eval $(call stamp_rule,global_route,$(COMMON_TCL) $(FLOW)/common/global_route.tcl $(FLOW)/common/shift_hold.tcl $(SDC_FUNC) $(SDC_SHIFT),$(CTS_SETTINGS) $(ROUTE_SETTINGS)))
$(eval $(call stamp_rule,route,$(COMMON_TCL) $(FLOW)/common/route.tcl,$(ROUTE_SETTINGS)))
$(eval $(call stamp_rule,eco,$(COMMON_TCL) $(FLOW)/common/eco.tcl $(FLOW)/common/extract.tcl $(SDC_FUNC),$(CTS_CORNERS) $(HOLD_MARGIN) $(HELD_TEST_PORTS) $(ROUTE_SETTINGS) $(ECO_SETTINGS)))
$(eval $(call stamp_rule,clock_split,$(COMMON_TCL) $(FLOW)/common/eco_route.tcl $(FLOW)/common/clock_gate_sizing.tcl $(FLOW)/common/clock_split.tcl $(FLOW)/common/extract.tcl $(SDC_FUNC),$(CTS_CORNERS) $(ROUTE_SETTINGS) $(CLOCK_SPLIT_THREADS) $(CLOCK_SPLIT_SLEW) $(CLOCK_SPLIT_SPAN)))
$(eval $(call stamp_rule,eco_route,$(COMMON_TCL) $(FLOW)/common/eco_route.tcl $(FLOW)/common/clock_gate_sizing.tcl $(FLOW)/common/extract.tcl $(SDC_FUNC) $(SDC_SHIFT),$(CTS_CORNERS) $(HOLD_MARGIN) $(HELD_TEST_PORTS) $(ROUTE_SETTINGS) $(ECO_ROUTE_THREADS) $(ECO_ROUTE_SOURCE)))
$(eval $(call stamp_rule,finish,$(COMMON_TCL) $(FLOW)/common/finish.tcl $(SDC_FUNC),$(FILL_CELLS) $(CTS_CORNERS) $(FINISH_SOURCE)))
$(eval $(call stamp_rule,gds,$(KLAYOUT_TECH) $(KIT_GDS_FILES),))
$(eval $(call stamp_rule,views,$(COMMON_TCL) $(FLOW)/common/views.tcl $(SDC_FUNC),$(VIEW_CORNERS) $(VIEW_TAP_CELL) $(BLOCK_LEF_MARGIN)))

STAGE_LOG = $(BUILD_DIR)/logs/$(basename $(notdir $@)).log
STAGE_LINES := ERROR|^(wns|tns|hold|util|cells|slvt|chain|\[INFO GRT-0096\]|\[INFO DRT-0199\])

$(BUILD_DIR)/5_4_stitch.odb: $(BUILD_DIR)/stamps/stitch $(BUILD_DIR)/5_place.odb
	@rm -f $@
	cd $(ROOT) && $(OPENROAD_RUN) $(FLOW)/common/scan_stitch.tcl 2>&1 | tee $(STAGE_LOG) | grep -E "$(STAGE_LINES)" ; test -f $@

# The tree and global-route stages repair the functional mode, then the
# shift mode's hold in a second session (flow/common/shift_hold.tcl).
SHIFT_HOLD = cd $(ROOT) && CORNERS="$(CTS_CORNERS)" SHIFT_HOLD_SOURCE=$(1)_func SHIFT_HOLD_TARGET=$(1) SHIFT_HOLD_PARASITICS=$(2) \
	  $(OPENROAD_RUN) $(FLOW)/common/shift_hold.tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1)_shift.log | grep -E "$(STAGE_LINES)" ; test -f $(BUILD_DIR)/$(1).odb

$(BUILD_DIR)/6_1_cts.odb: $(BUILD_DIR)/stamps/cts $(BUILD_DIR)/5_4_stitch.odb
	@rm -f $@ $(BUILD_DIR)/6_1_cts_func.odb
	cd $(ROOT) && CORNERS="$(CTS_CORNERS)" $(OPENROAD_RUN) $(FLOW)/common/cts.tcl 2>&1 | tee $(STAGE_LOG) | grep -E "$(STAGE_LINES)" ; test -f $(BUILD_DIR)/6_1_cts_func.odb
	$(call SHIFT_HOLD,6_1_cts,placement)

$(BUILD_DIR)/6_2_global_route.odb: $(BUILD_DIR)/stamps/global_route $(BUILD_DIR)/6_1_cts.odb
	@rm -f $@ $(BUILD_DIR)/6_2_global_route_func.odb
	cd $(ROOT) && CORNERS="$(CTS_CORNERS)" $(OPENROAD_RUN) $(FLOW)/common/global_route.tcl 2>&1 | tee $(STAGE_LOG) | grep -E "$(STAGE_LINES)" ; test -f $(BUILD_DIR)/6_2_global_route_func.odb
	$(call SHIFT_HOLD,6_2_global_route,global_routing)

$(BUILD_DIR)/6_3_route.odb: $(BUILD_DIR)/stamps/route $(BUILD_DIR)/6_2_global_route.odb
	@rm -f $@
	cd $(ROOT) && $(OPENROAD_RUN) $(FLOW)/common/route.tcl 2>&1 | tee $(STAGE_LOG) | grep -E "$(STAGE_LINES)" ; test -f $@

$(BUILD_DIR)/6_4_eco.odb: $(BUILD_DIR)/stamps/eco $(BUILD_DIR)/6_3_route.odb
	@rm -f $@
	cd $(ROOT) && CORNERS="$(CTS_CORNERS)" $(ECO_SETTINGS) $(OPENROAD_RUN) $(FLOW)/common/eco.tcl 2>&1 | tee $(STAGE_LOG) | grep -E "$(STAGE_LINES)|^eco" ; test -f $@

# A routing ECO stops with status 3 when DRT-1231 names nets to take the
# wires off as well, and then starts again from its source.
ECO_ROUTE_ATTEMPTS = cd $(ROOT) && for attempt in 1 2 3; do \
	  env $(1) $(OPENROAD) -no_init -no_splash -threads $(2) -exit $(FLOW)/common/eco_route.tcl > $(STAGE_LOG).$$attempt 2>&1; \
	  status=$$?; cp $(STAGE_LOG).$$attempt $(STAGE_LOG); grep -E "$(STAGE_LINES)|^eco$(3)" $(STAGE_LOG); \
	  test $$status = 3 || break; \
	done; test -f $@

$(BUILD_DIR)/6_4_split.odb: $(BUILD_DIR)/stamps/clock_split $(BUILD_DIR)/6_4_eco.odb
	@rm -f $@ $(BUILD_DIR)/6_4_split_stopped_nets.txt
	$(call ECO_ROUTE_ATTEMPTS,CORNERS="$(CTS_CORNERS)" ECO_ROUTE_SPLIT=1 ECO_ROUTE_SOURCE=6_4_eco ECO_ROUTE_TARGET=6_4_split,$(CLOCK_SPLIT_THREADS),|^clock split)

$(BUILD_DIR)/6_5_eco_route.odb: $(BUILD_DIR)/stamps/eco_route $(BUILD_DIR)/$(ECO_ROUTE_SOURCE).odb
	@rm -f $@ $(BUILD_DIR)/6_5_eco_route_stopped_nets.txt
	$(call ECO_ROUTE_ATTEMPTS,CORNERS="$(CTS_CORNERS)" ECO_ROUTE_SOURCE=$(ECO_ROUTE_SOURCE),$(ECO_ROUTE_THREADS),)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/stamps/finish $(BUILD_DIR)/$(FINISH_SOURCE).odb
	@rm -f $@
	cd $(ROOT) && CORNERS="$(CTS_CORNERS)" FINISH_SOURCE=$(FINISH_SOURCE) $(OPENROAD_RUN) $(FLOW)/common/finish.tcl 2>&1 | tee $(STAGE_LOG) | grep -E "$(STAGE_LINES)" ; test -f $@

# GDS by KLayout with the platform's layer map, from a technology file whose
# LEF paths count from the DEF's folder
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/stamps/gds $(BUILD_DIR)/6_final.odb
	@rm -f $@
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(BUILD_DIR)
	cd $(BUILD_DIR) && klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(KIT_GDS_FILES)" -rd seal_file="" -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1 || { tail $(BUILD_DIR)/logs/6_gds.log; exit 1; }
	@# A via that the streamer cannot find is only a warning, so any warning
	@# but the usual one on database units stops the stage. Routing
	@# obstructions (the margin keep-outs) have no GDS layer and are dropped.
	@if grep -i "warn" $(BUILD_DIR)/logs/6_gds.log | grep -v "DEF UNITS does not match" | grep -v "purpose .BLK."; then exit 1; fi
	mv $(@:.gds=.tmp.gds) $@

# Views for the level above: LEF, Liberty for each corner in a session of its
# own, netlist and parasitics
$(BUILD_DIR)/views/$(TOP).lef: $(BUILD_DIR)/stamps/views $(BUILD_DIR)/6_final.odb
	@mkdir -p $(BUILD_DIR)/views
	cd $(ROOT) && for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(OPENROAD_RUN) $(FLOW)/common/views.tcl > $(BUILD_DIR)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(BUILD_DIR)/6_final.v $(BUILD_DIR)/views/$(TOP).v
	cp $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/views/$(TOP).spef
	@ls -l $(BUILD_DIR)/views

# Top-level flow (nms_top) targets follow below this line.

# nms_top: the top's settings, stage rules and checks (top_* targets)
include $(FLOW)/nms_top/top.mk

# a script of one's own on this level's settings: make -f flow/Makefile tcl SCRIPT=file.tcl
.PHONY: tcl
tcl:
	cd $(ROOT) && CORNERS="$(CTS_CORNERS)" $(OPENROAD_RUN) $(SCRIPT)
