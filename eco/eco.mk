# RELEASE 1.2 ECO
# The patched RTL, bench and model live in a copy under build/eco/src. The ECO stages read release
# 1.1's final database and write their own results to build/quartz_vsb_eco.
ECO_SRC     := build/eco/src
ECO_RESULTS := build/quartz_vsb_eco
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-src

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done

# ECO STAGES
# Synthesis of the patched copy, the cones that it gives the new and changed registers, the
# patch of release 1.1's final layout, and its finishing. Run with RESULTS=$(ECO_RESULTS).
BASE_RESULTS   := build/quartz_vsb
export BASE_RESULTS
export BASE_FINAL := $(FINAL)
export ECO_PATCH   = $(RESULTS)/8_cones.json
# Rounds of averaging that seed each new cell between its neighbours before legalization
export ECO_SEED_ROUNDS := 8
# Extra distance that each flop already added to a chain puts on that chain's slots
export ECO_CHAIN_WEIGHT_UM := 2
# New registers that one clock leaf takes at most, against the 24 sinks that the tree stage gives a leaf
export ECO_LEAF_SINKS := 8
ECO_LEFS       := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(addprefix $(LEF_DIR)/,$(addsuffix .lef,$(MACROS)))
ECO_SCRIPTS_FUNCTION := eco/functional_eco.tcl flow/corners.tcl flow/clock_vt.tcl flow/checks.tcl flow/stage_report.tcl

.PHONY: eco eco-stages eco-views

eco: finish eco-src
	$(MAKE) eco-stages RESULTS=$(ECO_RESULTS) DESIGN_JSON=eco/design.json

eco-stages:
	$(call stage,1_synth,$(SYNTH_SCRIPTS),$(RTL_FILES),$(RESULTS)/1_synth.v,$(YOSYS) flow/synth.tcl)
	$(call stage,8_cones,eco/cones.py,eco/changed_registers.txt $(BASE_RESULTS)/1_synth.v $(RESULTS)/1_synth.v,$(RESULTS)/8_cones.json,python3 eco/cones.py --old $(BASE_RESULTS)/1_synth.v --new $(RESULTS)/1_synth.v --lef $(ECO_LEFS) --changed eco/changed_registers.txt --out $(RESULTS)/8_cones.json)
	$(call stage,8_eco,$(ECO_SCRIPTS_FUNCTION),$(BASE_RESULTS)/$(FINAL).odb $(BASE_RESULTS)/$(FINAL).spef $(BASE_RESULTS)/6_eco_scan_chains.txt $(RESULTS)/8_cones.json $(FLOW_SDC_FILES),$(RESULTS)/8_eco.odb,$(OPENROAD) eco/functional_eco.tcl)
	$(call stage,7_final,$(FINISH_SCRIPTS),$(RESULTS)/8_eco.odb $(FLOW_SDC_FILES),$(RESULTS)/$(FINAL).gds,FINISH_INPUT=8_eco FINAL=$(FINAL) $(OPENROAD) flow/finish.tcl)
	$(call stage,7_picture,$(ROUTE_PICTURE_SCRIPTS),$(RESULTS)/$(FINAL).odb,$(RESULTS)/$(FINAL).png,$(PICTURE) flow/picture_route.tcl)
	$(call stage,8_picture,eco/picture_eco.tcl,$(RESULTS)/$(FINAL).odb $(RESULTS)/8_cones.json,$(RESULTS)/reports/8_eco_cells.png,$(PICTURE) eco/picture_eco.tcl)

eco-views: eco
	$(MAKE) handoff RESULTS=$(ECO_RESULTS) DESIGN_JSON=eco/design.json

# The ECO configuration's [frozen] table names every cell that the ECO removes. It is written from
# the ECO stage's own lists and committed.
.PHONY: eco-frozen

eco-frozen:
	python3 eco/frozen_table.py --removed $(ECO_RESULTS)/reports/8_eco_removed.txt --patch $(ECO_RESULTS)/8_cones.json \
	  --start $(BASE_RESULTS)/$(FINAL).odb --out signoff/quartz_vsb_eco_frozen.toml
