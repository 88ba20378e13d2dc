include flow/settings.mk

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

SYNTH_SCRIPTS     := flow/synth.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/power_grid.tcl flow/corners.tcl flow/checks.tcl
SCAN_SCRIPTS      := flow/scan_swap.tcl flow/checks.tcl
PLACE_SCRIPTS     := flow/place.tcl flow/scan_stitch.tcl flow/corners.tcl flow/checks.tcl
PICTURE_SCRIPTS   := flow/picture.tcl

.PHONY: synth floorplan scan place ci-flow test-flow-checks clean-flow

synth:
	$(call stage,1_synth,$(SYNTH_SCRIPTS),$(RTL_FILES),$(RESULTS)/1_synth.v,$(YOSYS) flow/synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(FLOORPLAN_SCRIPTS),$(RESULTS)/1_synth.v,$(RESULTS)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,3_scan,$(SCAN_SCRIPTS),$(RESULTS)/2_floorplan.odb,$(RESULTS)/3_scan.odb,$(OPENROAD) flow/scan_swap.tcl)

place: scan
	$(call stage,4_place,$(PLACE_SCRIPTS),$(RESULTS)/3_scan.odb $(FLOW_SDC),$(RESULTS)/4_place.odb,$(OPENROAD) flow/place.tcl)
	$(call stage,4_picture,$(PICTURE_SCRIPTS),$(RESULTS)/4_place.odb,$(RESULTS)/4_place.png,$(PICTURE) flow/picture.tcl)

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
