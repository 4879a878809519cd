# Hand-off package from what make signoff leaves in build/: make handoff

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := iou_tile nms_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# sources: the flow's views, signoff's run output, the own checks' logs
HANDOFF_VIEWS_iou_tile ?= $(HANDOFF_ROOT)/build/iou_tile/views
HANDOFF_VIEWS_nms_top ?= $(HANDOFF_ROOT)/build/nms_top/views
SIGNOFF_OUT ?= build/signoff
OWN_LOGS ?= build/signoff-run
CMAX_LOG ?= $(OWN_LOGS)/cmax-latency.log
LIBERTY_CHECK ?= build/flat_timing/nms_top/liberty_vs_flat.txt
HANDOFF_RUNS ?=

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff check_slices $(HANDOFF_LEVELS:%=handoff_%)

handoff: $(HANDOFF_LEVELS:%=handoff_%)
	@mkdir -p $(HANDOFF_DIR)/reports
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/check_gds.py --top $(HANDOFF_DIR)/nms_top/nms_top.gds \
	  --tile $(HANDOFF_DIR)/iou_tile/iou_tile.gds > $(HANDOFF_DIR)/reports/check_gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/reports/check_gds.log; test $$status = 0
	@# A miss is a figure of the build and goes into the manifest. A check
	@# that cannot run leaves no verdict line, which the manifest refuses.
	-cd $(HANDOFF_ROOT) && $(HANDOFF_OPENROAD) flow/nms_top/check_slices.tcl > $(HANDOFF_DIR)/reports/check_slices.log 2>&1
	@grep -E "^(check slices|FAIL|PASS)" $(HANDOFF_DIR)/reports/check_slices.log || true
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/manifest.py --handoff $(HANDOFF_DIR) \
	  --signoff $(SIGNOFF_OUT) --own-logs $(OWN_LOGS) --cmax-log $(CMAX_LOG) --liberty-check $(LIBERTY_CHECK) \
	  $(foreach level,$(HANDOFF_LEVELS),--views $(level) $(HANDOFF_VIEWS_$(level))) \
	  $(if $(HANDOFF_RUNS),--runs "$(HANDOFF_RUNS)")

# One level's views. The routed database is read once more for the
# netlists, since the flow's own netlist keeps fill and tap cells without
# their supply pins, and the scan chain table is traced through it before it
# is handed over. The kit has one set of RC rules, so a single extraction is
# handed over under each corner's name.
$(HANDOFF_LEVELS:%=handoff_%): handoff_%:
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/reports
	cp $(HANDOFF_ROOT)/build/$*/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(HANDOFF_VIEWS_$*)/$*.lef $(HANDOFF_DIR)/$*/$*.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_VIEWS_$*)/$*_$$corner.lib $(HANDOFF_DIR)/$*/ || exit 1; \
	done
	cp $(HANDOFF_ROOT)/build/$*/6_final.spef $(HANDOFF_DIR)/$*/$*_SS.spef
	ln -f $(HANDOFF_DIR)/$*/$*_SS.spef $(HANDOFF_DIR)/$*/$*_TT.spef
	ln -f $(HANDOFF_DIR)/$*/$*_SS.spef $(HANDOFF_DIR)/$*/$*_FF.spef
	cp $(HANDOFF_ROOT)/constraints/$*.func.sdc $(HANDOFF_ROOT)/constraints/$*.shift.sdc $(HANDOFF_DIR)/$*/
	cp $(HANDOFF_ROOT)/build/$*/scan_chains.tsv $(HANDOFF_DIR)/$*/$*_scan_chains.tsv
	cd $(HANDOFF_ROOT) && HANDOFF_ODB=build/$*/6_final.odb HANDOFF_NETLIST=$(HANDOFF_DIR)/$*/$* HANDOFF_CHAINS=build/$*/scan_chains.tsv \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_DIR)/reports/$*_netlist.log 2>&1 \
	  || { tail $(HANDOFF_DIR)/reports/$*_netlist.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/reports/$*_netlist.log

# bit slices of all eight tiles in the routed top: make check_slices
check_slices:
	cd $(HANDOFF_ROOT) && $(HANDOFF_OPENROAD) flow/nms_top/check_slices.tcl
