include flow/settings.mk
include flow/settings_route.mk

SHELL := /bin/bash
.DEFAULT_GOAL := place

read_design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
export RTL_FILES := $(call read_design,files)
export RTL_INC   := $(call read_design,inc)

YOSYS    := TMPDIR=/tmp yosys -c
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
CHECKER  := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
PICTURE  := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui

# CONTENT-HASHED STAGES
# A stage runs again only when the content of its scripts or inputs, the settings that its scripts
# read, or its command changes. The hash is kept beside the stage's result and written only after
# a clean run. Arguments: stage name, scripts, other inputs, result, command.
settings_of = $(foreach name,$(sort $(patsubst env(%),%,$(shell grep -oh 'env([A-Z_0-9]*)' $(1)))),$(name)=$($(name)))

define stage
	@mkdir -p $(RESULTS)/logs $(RESULTS)/reports
	@hash=$$({ sha256sum $(2) $(3); echo '$(call settings_of,$(2))'; echo '$(5)'; } | sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ "$$(cat $(RESULTS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(RESULTS)/$(1).sha256; \
	  echo "$(1): running, log in $(RESULTS)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(5) > $(RESULTS)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(RESULTS)/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  echo $$hash > $(RESULTS)/$(1).sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

FLOW_SDC_FILES    := $(FLOW_SDC) $(addprefix constraints/quartz_vsb_,clocks.sdc common.sdc ports.sdc crossings.sdc scan.sdc)

SYNTH_SCRIPTS     := flow/synth.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/power_grid.tcl flow/corners.tcl flow/checks.tcl
SCAN_SCRIPTS      := flow/scan_swap.tcl flow/checks.tcl
PLACE_SCRIPTS     := flow/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/corners.tcl flow/checks.tcl
PICTURE_SCRIPTS   := flow/picture.tcl
ROUTE_PICTURE_SCRIPTS := flow/picture_route.tcl
CTS_SCRIPTS       := flow/cts.tcl flow/scan_restitch.tcl flow/scan_chains.tcl flow/clock_vt.tcl flow/corners.tcl flow/checks.tcl flow/stage_report.tcl
CTS_REPAIR_SCRIPTS := flow/cts_repair.tcl flow/clock_vt.tcl flow/corners.tcl flow/checks.tcl flow/stage_report.tcl
GRT_SCRIPTS       := flow/global_route.tcl flow/clock_balance.tcl flow/clock_vt.tcl flow/corners.tcl flow/checks.tcl flow/stage_report.tcl
GRT_REPAIR_SCRIPTS := flow/grt_repair.tcl flow/clock_vt.tcl flow/corners.tcl flow/checks.tcl flow/stage_report.tcl
DRT_SCRIPTS       := flow/detail_route.tcl flow/checks.tcl
VIEW_SCRIPTS      := flow/views.tcl flow/scan_chains.tcl
ABSTRACT_SCRIPTS  := flow/abstract.tcl flow/reserved_tracks.py
ECO_SCRIPTS       := flow/eco.tcl flow/clock_balance.tcl flow/corners.tcl flow/clock_vt.tcl flow/checks.tcl flow/stage_report.tcl
FINISH_SCRIPTS    := flow/finish.tcl flow/clock_vt.tcl flow/stream.py flow/reserved_tracks.py flow/corners.tcl flow/checks.tcl \
                     flow/stage_report.tcl

.PHONY: synth floorplan scan place cts global-route route finish views handoff signoff ci-flow test-flow-checks clean-flow

synth:
	$(call stage,1_synth,$(SYNTH_SCRIPTS),$(RTL_FILES),$(RESULTS)/1_synth.v,$(YOSYS) flow/synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(FLOORPLAN_SCRIPTS),$(RESULTS)/1_synth.v,$(RESULTS)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,3_scan,$(SCAN_SCRIPTS),$(RESULTS)/2_floorplan.odb,$(RESULTS)/3_scan.odb,$(OPENROAD) flow/scan_swap.tcl)

place: scan
	$(call stage,4_place,$(PLACE_SCRIPTS),$(RESULTS)/3_scan.odb $(FLOW_SDC),$(RESULTS)/4_place.odb,$(OPENROAD) flow/place.tcl)
	$(call stage,4_picture,$(PICTURE_SCRIPTS),$(RESULTS)/4_place.odb,$(RESULTS)/4_place.png,$(PICTURE) flow/picture.tcl)

cts: place
	$(call stage,5_cts_tree,$(CTS_SCRIPTS),$(RESULTS)/4_place.odb $(RESULTS)/4_scan_chains.txt $(RESULTS)/4_spare_cells.txt $(FLOW_SDC_FILES),$(RESULTS)/5_cts_tree.odb,$(OPENROAD) flow/cts.tcl)
	$(call stage,5_cts,$(CTS_REPAIR_SCRIPTS),$(RESULTS)/5_cts_tree.odb $(RESULTS)/4_spare_cells.txt $(FLOW_SDC_FILES),$(RESULTS)/5_cts.odb,$(OPENROAD) flow/cts_repair.tcl)
	$(call stage,5_hold_classes,$(HOLD_CLASS_SCRIPTS),$(RESULTS)/5_cts_tree.odb $(RESULTS)/5_cts.odb $(RESULTS)/5_scan_chains.txt $(FLOW_SDC_FILES),$(RESULTS)/reports/5_hold_classes.rpt,$(HOLD_CLASSES))

global-route: cts
	$(call stage,6_grt_balance,$(GRT_SCRIPTS),$(RESULTS)/5_cts.odb $(FLOW_SDC_FILES),$(RESULTS)/6_grt_balanced.odb,$(OPENROAD) flow/global_route.tcl)
	$(call stage,6_grt,$(GRT_REPAIR_SCRIPTS),$(RESULTS)/6_grt_balanced.odb $(FLOW_SDC_FILES),$(RESULTS)/6_grt.odb,$(OPENROAD) flow/grt_repair.tcl)

route: global-route
	$(call stage,6_route,$(DRT_SCRIPTS),$(RESULTS)/6_grt.odb,$(RESULTS)/6_route.odb,$(OPENROAD) flow/detail_route.tcl)

# FINISHING AND TIMING ECO
# The routed layout is filled and extracted, the timing ECO repairs it on those parasitics and
# routes the touched nets again, and the repaired layout is finished the same way.
finish: route
	$(call stage,6_final,$(FINISH_SCRIPTS),$(RESULTS)/6_route.odb $(FLOW_SDC_FILES),$(RESULTS)/6_final.gds,FINISH_INPUT=6_route FINAL=6_final $(OPENROAD) flow/finish.tcl)
	$(call stage,6_eco,$(ECO_SCRIPTS),$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/5_scan_chains.txt $(RESULTS)/4_spare_cells.txt $(FLOW_SDC_FILES),$(RESULTS)/6_eco.odb,$(OPENROAD) flow/eco.tcl)
	$(call stage,7_final,$(FINISH_SCRIPTS),$(RESULTS)/6_eco.odb $(RESULTS)/6_eco_swaps.txt $(FLOW_SDC_FILES),$(RESULTS)/$(FINAL).gds,FINISH_INPUT=6_eco FINISH_SWAPS=$(RESULTS)/6_eco_swaps.txt FINAL=$(FINAL) $(OPENROAD) flow/finish.tcl)
	$(call stage,7_picture,$(ROUTE_PICTURE_SCRIPTS),$(RESULTS)/$(FINAL).odb $(RESULTS)/4_spare_cells.txt,$(RESULTS)/$(FINAL).png,$(PICTURE) flow/picture_route.tcl)

# HOLD BUFFERS BY CLASS
# Shift endpoints are timed on the tree before repair, and their hold buffers counted after it.
HOLD_CLASS_SCRIPTS := flow/hold_classes.tcl flow/scan_chains.tcl flow/corners.tcl flow/clock_vt.tcl flow/checks.tcl
HOLD_CLASSES := { HOLD_PHASE=tree DB=$(RESULTS)/5_cts_tree.odb CHAINS=$(RESULTS)/5_scan_chains.txt SLACKS=$(RESULTS)/reports/5_hold_slacks.txt $(CHECKER) flow/hold_classes.tcl && HOLD_PHASE=repaired HOLD_MARGIN_PS=$(CTS_HOLD_MARGIN_PS) DB=$(RESULTS)/5_cts.odb TREE_DB=$(RESULTS)/5_cts_tree.odb CHAINS=$(RESULTS)/5_scan_chains.txt SLACKS=$(RESULTS)/reports/5_hold_slacks.txt OUT=$(RESULTS)/reports/5_hold_classes.rpt $(CHECKER) flow/hold_classes.tcl; }

# HAND-OFF VIEWS
# The LEF abstract and one Liberty view per mode and corner, each in a session of its own. The
# sessions at the setup corner also write each mode's constraints for the top, and the functional
# one the scan protocol. The hold-buffer report is written whatever its figures show, because make
# signoff judges their budget. views/ is then filled afresh and checked against the layout.
views: finish
	$(MAKE) handoff

handoff:
	$(call stage,7_abstract,$(ABSTRACT_SCRIPTS),$(RESULTS)/$(FINAL).odb,$(RESULTS)/$(DESIGN).lef,$(OPENROAD) flow/abstract.tcl)
	$(call stage,7_view_func_ss,$(VIEW_SCRIPTS),$(RESULTS)/$(FINAL).odb $(RESULTS)/$(FINAL).spef $(FLOW_SDC_FILES) constraints/quartz_vsb_func.sdc $(RESULTS)/6_eco_scan_chains.txt,$(RESULTS)/7_view_func_ss.lib,VIEW_MODE=func VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call stage,7_view_func_tt,$(VIEW_SCRIPTS),$(RESULTS)/$(FINAL).odb $(RESULTS)/$(FINAL).spef $(FLOW_SDC_FILES) constraints/quartz_vsb_func.sdc,$(RESULTS)/7_view_func_tt.lib,VIEW_MODE=func VIEW_CORNER=TT $(OPENROAD) flow/views.tcl)
	$(call stage,7_view_func_ff,$(VIEW_SCRIPTS),$(RESULTS)/$(FINAL).odb $(RESULTS)/$(FINAL).spef $(FLOW_SDC_FILES) constraints/quartz_vsb_func.sdc,$(RESULTS)/7_view_func_ff.lib,VIEW_MODE=func VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)
	$(call stage,7_view_shift_ss,$(VIEW_SCRIPTS),$(RESULTS)/$(FINAL).odb $(RESULTS)/$(FINAL).spef $(FLOW_SDC_FILES) constraints/quartz_vsb_shift.sdc,$(RESULTS)/7_view_shift_ss.lib,VIEW_MODE=shift VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call stage,7_view_shift_tt,$(VIEW_SCRIPTS),$(RESULTS)/$(FINAL).odb $(RESULTS)/$(FINAL).spef $(FLOW_SDC_FILES) constraints/quartz_vsb_shift.sdc,$(RESULTS)/7_view_shift_tt.lib,VIEW_MODE=shift VIEW_CORNER=TT $(OPENROAD) flow/views.tcl)
	$(call stage,7_view_shift_ff,$(VIEW_SCRIPTS),$(RESULTS)/$(FINAL).odb $(RESULTS)/$(FINAL).spef $(FLOW_SDC_FILES) constraints/quartz_vsb_shift.sdc,$(RESULTS)/7_view_shift_ff.lib,VIEW_MODE=shift VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)
	DB=$(RESULTS)/$(FINAL).odb $(CHECKER) tests/hold_share.tcl > $(RESULTS)/logs/7_hold_share.log 2>&1; [ $$? -le 1 ]
	grep -q "^HOLD SHARE: [0-9]* hold buffers" $(RESULTS)/logs/7_hold_share.log
	rm -rf $(RESULTS)/views
	mkdir -p $(RESULTS)/views
	cp $(RESULTS)/$(FINAL).gds $(RESULTS)/views/$(DESIGN).gds
	cp $(RESULTS)/$(DESIGN).lef $(RESULTS)/views/$(DESIGN).lef
	cp $(RESULTS)/$(FINAL).v $(RESULTS)/views/$(DESIGN).v
	cp $(RESULTS)/$(FINAL).spef $(RESULTS)/views/$(DESIGN).spef
	for view in func_ss func_tt func_ff shift_ss shift_tt shift_ff; do \
	  cp $(RESULTS)/7_view_$$view.lib $(RESULTS)/views/$(DESIGN)_$$view.lib || exit 1; \
	done
	cp $(RESULTS)/7_view_func.sdc $(RESULTS)/views/$(DESIGN)_func.sdc
	cp $(RESULTS)/7_view_shift.sdc $(RESULTS)/views/$(DESIGN)_shift.sdc
	cat $(RESULTS)/7_view_{func,shift}_{ss,tt,ff}_insertion.rpt > $(RESULTS)/views/$(DESIGN)_clock_insertion.rpt
	cp $(RESULTS)/6_eco_scan_chains.txt $(RESULTS)/views/$(DESIGN)_scan_chains.txt
	cp $(RESULTS)/7_view_scan_protocol.txt $(RESULTS)/views/$(DESIGN)_scan_protocol.txt
	grep -v '^\[' $(RESULTS)/logs/7_hold_share.log > $(RESULTS)/views/$(DESIGN)_hold_buffers.rpt
	set -o pipefail; $(PYTHON_EXE) tests/views_check.py $(RESULTS)/views $(RESULTS)/$(FINAL).odb 2>&1 | tee $(RESULTS)/logs/7_views_check.log

# SIGN-OFF
# The sign-off command judges the final layout while the project's own scripts cover what it does
# not measure, and all of them run even when one fails. The hold-buffer share joins the views.
signoff: views
	@status=0; \
	signoff run signoff/quartz_vsb.toml > build/signoff_quartz_vsb.log 2>&1 & signoff_run=$$!; \
	bash tests/own_checks.sh || status=1; \
	grep -v '^\[' build/own_checks/hold_share.log > $(RESULTS)/views/$(DESIGN)_hold_buffers.rpt || status=1; \
	bash tests/clock_tree_bad.sh || status=1; \
	bash tests/views_check_bad.sh || status=1; \
	bash tests/spare_cells_bad.sh || status=1; \
	bash tests/scan_chains_bad.sh || status=1; \
	bash tests/scan_shift/run.sh $(RESULTS)/$(FINAL).v || status=1; \
	bash tests/four_state/run.sh || status=1; \
	bash tests/bench_cases/run.sh || status=1; \
	wait $$signoff_run || status=1; \
	cat build/signoff_quartz_vsb.log; \
	exit $$status

# PINS OF RELEASE 1.2
# The [frozen] start of the sign-off configuration: the die, rows and pins of release 1.2's
# floorplan stage. Run on a build of release 1.2 and commit the result.
RELEASE_PINS := tests/cases/quartz_vsb_release_1_2_pins.def
.PHONY: release-pins

release-pins:
	RELEASE_FLOORPLAN=$(RELEASE_FLOORPLAN) RELEASE_NAME="release 1.2 (commit f0073d0)" OUT=$(RELEASE_PINS) \
	  $(CHECKER) tests/release_pins.tcl

# CI
# Through placement, then the placed database is held again to its constraints, macros and
# supplies, and each of those checks must fail once on a spoiled copy of the floorplan.
ci-flow: place test-flow-checks
	$(CHECKER) flow/check_flow.tcl > $(RESULTS)/logs/check_flow.log 2>&1 || { tail -n 30 $(RESULTS)/logs/check_flow.log; exit 1; }
	@grep -E "^(SDC|MACRO|SUPPLY):" $(RESULTS)/logs/check_flow.log

test-flow-checks: floorplan
	$(CHECKER) flow/test_checks.tcl > $(RESULTS)/logs/test_checks.log 2>&1 || { tail -n 30 $(RESULTS)/logs/test_checks.log; exit 1; }
	@grep "^CHECK TEST" $(RESULTS)/logs/test_checks.log

clean-flow:
	rm -rf $(RESULTS)

# MODELS AND CI
# The Murphi models need rumur (Debian) and run outside CI.
.PHONY: model model-check divider-check ci

model:
	$(MAKE) -C model BUILD=$(CURDIR)/build/model

model-check:
	$(MAKE) -f model/vsb_model.mk check

divider-check:
	bash tests/divider/run.sh
	bash tests/divider/run_narrow.sh

ci:
	bash tests/ci.sh
