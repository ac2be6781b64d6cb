BUILD := build
KIT := $(BUILD)/ihp
RUN := $(BUILD)/hosta_sst
SKY := $(BUILD)/sky130
DEPTH ?=

OPENROAD := openroad -no_init -exit
YOSYS := yosys -q
FLOW_ENV := KIT_DIR=$(KIT) RUN_DIR=$(RUN) QT_QPA_PLATFORM=offscreen
TREE_ENV := $(FLOW_ENV) CORNERS="slow fast"

RTL := $(sort $(wildcard rtl/*.sv))
IHP_WRAPPERS := $(sort $(wildcard rtl/ihp/*.sv))
SKY_WRAPPERS := $(sort $(wildcard rtl/sky130/*.sv))
FUNC_SDC := constraints/hosta_sst.func.sdc
SHIFT_SDC := constraints/hosta_sst.shift.sdc
COMMON := flow/setup.tcl $(KIT)/kit.stamp

.PHONY: all kit synth synth-sky130 floorplan place cts groute droute route eco views signoff ci ci-flow check-floorplan check-floorplan-bad clean-flow FORCE
all: views synth-sky130

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of its stage's inputs and settings, and is
# rewritten only when that text changes.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo "$(2)"; } > $@.$$$$ && \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi
endef

FORCE:

# KITS
$(KIT)/kit.inputs: flow/kit_setup.tcl FORCE
	$(call stamp,$<,$(PDK_ROOT) $(FLOW_HOME))
$(KIT)/kit.stamp: $(KIT)/kit.inputs
	tclsh flow/kit_setup.tcl ihp $(KIT)
	cp $< $@

$(SKY)/kit.inputs: flow/kit_setup.tcl FORCE
	$(call stamp,$<,$(PDK_ROOT))
$(SKY)/kit.stamp: $(SKY)/kit.inputs
	tclsh flow/kit_setup.tcl sky130 $(SKY)/kit
	cp $< $@

kit: $(KIT)/kit.stamp

# SYNTHESIS
SYNTH_INPUTS = flow/synth.tcl $(RTL) $(IHP_WRAPPERS) $(KIT)/kit.stamp
$(RUN)/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),depth=$(DEPTH))
$(RUN)/synth.v: $(RUN)/synth.inputs
	SYNTH_KIT=ihp SYNTH_OUT=$(RUN) SYNTH_LIB_DIR=$(KIT)/lib/slow SYNTH_DEPTH=$(DEPTH) \
	  SYNTH_RTL="$(RTL) $(IHP_WRAPPERS)" $(YOSYS) -c flow/synth.tcl -l $(RUN)/synth.log > /dev/null

synth: $(RUN)/synth.v
	@cat $(RUN)/unit_cells.txt

SKY_INPUTS = flow/synth.tcl $(RTL) $(SKY_WRAPPERS) $(SKY)/kit.stamp
$(SKY)/synth.inputs: $(SKY_INPUTS) FORCE
	$(call stamp,$(SKY_INPUTS),depth=$(DEPTH))
$(SKY)/synth.v: $(SKY)/synth.inputs
	SYNTH_KIT=sky130 SYNTH_OUT=$(SKY) SYNTH_LIB_DIR=$(SKY)/kit/lib/typ SYNTH_DEPTH=$(DEPTH) \
	  SYNTH_RTL="$(RTL) $(SKY_WRAPPERS)" $(YOSYS) -c flow/synth.tcl -l $(SKY)/synth.log > /dev/null

synth-sky130: $(SKY)/synth.v
	@cat $(SKY)/unit_cells.txt

# FLOORPLAN AND POWER GRID
FLOORPLAN_INPUTS = flow/floorplan.tcl $(FUNC_SDC) $(COMMON) $(RUN)/synth.v
$(RUN)/2_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(RUN)/2_floorplan.odb: $(RUN)/2_floorplan.inputs
	$(FLOW_ENV) NETLIST=$(RUN)/synth.v $(OPENROAD) flow/floorplan.tcl > $(RUN)/2_floorplan.log 2>&1 \
	  || { tail -20 $(RUN)/2_floorplan.log; exit 1; }
	@grep -E '^(MACROS|REGION|OUTLINE)' $(RUN)/2_floorplan.log

PDN_INPUTS = flow/pdn.tcl $(COMMON) $(RUN)/2_floorplan.odb
$(RUN)/3_pdn.inputs: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))
$(RUN)/3_pdn.odb: $(RUN)/3_pdn.inputs
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(RUN)/3_pdn.log 2>&1 || { tail -20 $(RUN)/3_pdn.log; exit 1; }

floorplan: $(RUN)/3_pdn.odb

# PLACEMENT
GLOBAL_INPUTS = flow/place.tcl flow/fences.tcl flow/layer_reserve.tcl flow/scan_free.tcl flow/scan_chains.tcl flow/ties.tcl $(FUNC_SDC) $(COMMON) $(RUN)/3_pdn.odb
$(RUN)/4_1_global.inputs: $(GLOBAL_INPUTS) FORCE
	$(call stamp,$(GLOBAL_INPUTS))
$(RUN)/4_1_global.odb: $(RUN)/4_1_global.inputs
	$(FLOW_ENV) STEP=global $(OPENROAD) flow/place.tcl > $(RUN)/4_1_global.log 2>&1 \
	  || { tail -20 $(RUN)/4_1_global.log; exit 1; }

REPAIR_INPUTS = flow/place.tcl flow/fences.tcl flow/buffer_chains.tcl flow/port_buffers.tcl flow/scan_free.tcl $(FUNC_SDC) $(COMMON) $(RUN)/4_1_global.odb
$(RUN)/4_2_repair.inputs: $(REPAIR_INPUTS) FORCE
	$(call stamp,$(REPAIR_INPUTS))
$(RUN)/4_2_repair.odb: $(RUN)/4_2_repair.inputs
	$(FLOW_ENV) STEP=repair $(OPENROAD) flow/place.tcl > $(RUN)/4_2_repair.log 2>&1 \
	  || { tail -20 $(RUN)/4_2_repair.log; exit 1; }

DETAIL_INPUTS = flow/place.tcl flow/fences.tcl flow/scan_free.tcl flow/report_timing.tcl $(FUNC_SDC) $(COMMON) $(RUN)/4_2_repair.odb
$(RUN)/4_place.inputs: $(DETAIL_INPUTS) FORCE
	$(call stamp,$(DETAIL_INPUTS))
$(RUN)/4_place.odb: $(RUN)/4_place.inputs
	$(FLOW_ENV) STEP=detail $(OPENROAD) flow/place.tcl > $(RUN)/4_place.log 2>&1 \
	  || { tail -20 $(RUN)/4_place.log; exit 1; }

# CLOCK TREE
TREE_INPUTS = flow/cts.tcl flow/clock_gates.tcl flow/fences.tcl $(FUNC_SDC) $(COMMON) $(RUN)/4_place.odb
$(RUN)/5_1_tree.inputs: $(TREE_INPUTS) FORCE
	$(call stamp,$(TREE_INPUTS))
$(RUN)/5_1_tree.odb: $(RUN)/5_1_tree.inputs
	$(TREE_ENV) $(OPENROAD) flow/cts.tcl > $(RUN)/5_1_tree.log 2>&1 || { tail -20 $(RUN)/5_1_tree.log; exit 1; }

BRANCH_INPUTS = flow/cts_macros.tcl flow/fences.tcl $(COMMON) $(RUN)/5_1_tree.odb
$(RUN)/5_2_branch.inputs: $(BRANCH_INPUTS) FORCE
	$(call stamp,$(BRANCH_INPUTS))
$(RUN)/5_2_branch.odb: $(RUN)/5_2_branch.inputs
	$(TREE_ENV) $(OPENROAD) flow/cts_macros.tcl > $(RUN)/5_2_branch.log 2>&1 || { tail -20 $(RUN)/5_2_branch.log; exit 1; }

CTS_INPUTS = flow/cts_repair.tcl flow/mirror.tcl flow/buffer_chains.tcl flow/macro_lead.tcl flow/scan_free.tcl flow/fences.tcl flow/report_timing.tcl $(FUNC_SDC) $(COMMON) $(RUN)/5_2_branch.odb
$(RUN)/5_cts.inputs: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))
$(RUN)/5_cts.odb: $(RUN)/5_cts.inputs
	$(TREE_ENV) $(OPENROAD) flow/cts_repair.tcl > $(RUN)/5_cts.log 2>&1 || { tail -20 $(RUN)/5_cts.log; exit 1; }
	$(TREE_ENV) $(OPENROAD) flow/mirror.tcl > $(RUN)/5_3_mirror.log 2>&1 || { tail -20 $(RUN)/5_3_mirror.log; exit 1; }
	@grep -E '^(CTS|TIMING)' $(RUN)/5_cts.log $(RUN)/5_3_mirror.log

cts: $(RUN)/5_cts.odb

# ROUTING
GROUTE_INPUTS = flow/global_route.tcl flow/buffer_chains.tcl flow/layer_reserve.tcl flow/scan_free.tcl flow/fences.tcl flow/report_timing.tcl $(FUNC_SDC) $(COMMON) $(RUN)/5_cts.odb
$(RUN)/6_1_repaired.inputs: $(GROUTE_INPUTS) FORCE
	$(call stamp,$(GROUTE_INPUTS))
$(RUN)/6_1_repaired.odb: $(RUN)/6_1_repaired.inputs
	$(TREE_ENV) $(OPENROAD) flow/global_route.tcl > $(RUN)/6_1_groute.log 2>&1 || { tail -20 $(RUN)/6_1_groute.log; exit 1; }

ANTENNA_INPUTS = flow/antennas.tcl flow/diodes.tcl flow/scan_free.tcl flow/fences.tcl flow/report_timing.tcl flow/congestion_map.py $(FUNC_SDC) $(COMMON) $(RUN)/6_1_repaired.odb
$(RUN)/6_groute.inputs: $(ANTENNA_INPUTS) FORCE
	$(call stamp,$(ANTENNA_INPUTS))
$(RUN)/6_groute.odb: $(RUN)/6_groute.inputs
	$(TREE_ENV) $(OPENROAD) flow/antennas.tcl > $(RUN)/6_2_antennas.log 2>&1 || { tail -20 $(RUN)/6_2_antennas.log; exit 1; }
	@grep -E '^(ANTENNA|TIMING|UTILIZATION|DENSITY|congestion map)' $(RUN)/6_2_antennas.log

groute: $(RUN)/6_groute.odb

DROUTE_INPUTS = flow/droute.tcl flow/fences.tcl $(COMMON) $(RUN)/6_groute.odb
$(RUN)/7_1_droute.inputs: $(DROUTE_INPUTS) FORCE
	$(call stamp,$(DROUTE_INPUTS))
$(RUN)/7_1_droute.odb: $(RUN)/7_1_droute.inputs
	$(TREE_ENV) $(OPENROAD) flow/droute.tcl > $(RUN)/7_1_droute.log 2>&1 || { tail -20 $(RUN)/7_1_droute.log; exit 1; }
	@grep -E '^ROUTE' $(RUN)/7_1_droute.log

droute: $(RUN)/7_1_droute.odb

# Antenna rounds and fill, on the routed database.
ROUTE_INPUTS = flow/route.tcl flow/diodes.tcl flow/reroute.tcl flow/fences.tcl flow/marker_map.py $(COMMON) $(RUN)/7_1_droute.odb
$(RUN)/7_route.inputs: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(RUN)/7_route.odb: $(RUN)/7_route.inputs
	$(TREE_ENV) $(OPENROAD) flow/route.tcl > $(RUN)/7_route.log 2>&1 || { tail -20 $(RUN)/7_route.log; exit 1; }
	@grep -E '^ROUTE' $(RUN)/7_route.log

route: $(RUN)/7_route.odb

# ECO ON THE ROUTED DATABASE
# Sizing, buffering and hold repair on extracted parasitics, with the
# changed nets routed again. The stage copies the database when nothing is
# left to repair.
ECO_INPUTS = flow/eco.tcl flow/long_nets.tcl flow/eco_hot_spots.txt flow/clock_slew.tcl flow/diodes.tcl flow/port_buffers.tcl flow/reroute.tcl flow/extract.tcl flow/macro_lead.tcl flow/fences.tcl flow/buffer_chains.tcl flow/scan_free.tcl $(FUNC_SDC) $(COMMON) $(RUN)/7_route.odb
# An ECO round that ends on router markers is tried once more from its
# input, with the places of those markers left alone (flow/eco.tcl, PIN-ACCESS
# HOT SPOTS). $(1): round, $(2): the round's database name.
define eco_round
	rm -f $(RUN)/$(2)_retry_drc.rpt $(RUN)/$(2)_retry.log
	$(TREE_ENV) ECO_ROUND=$(1) $(OPENROAD) flow/eco.tcl > $(RUN)/$(2).log 2>&1 || { tail -20 $(RUN)/$(2).log; rm -f $(RUN)/$(2).odb; exit 1; }
	@grep -E '^ECO' $(RUN)/$(2).log
	@if grep -q '^failed: router markers' $(RUN)/$(2).status; then \
	  $(TREE_ENV) ECO_ROUND=$(1) ECO_RETRY=1 $(OPENROAD) flow/eco.tcl > $(RUN)/$(2)_retry.log 2>&1 \
	    || { tail -20 $(RUN)/$(2)_retry.log; rm -f $(RUN)/$(2).odb; exit 1; }; \
	  grep -E '^ECO' $(RUN)/$(2)_retry.log; fi
endef
$(RUN)/7_eco.inputs: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))
$(RUN)/7_eco.odb: $(RUN)/7_eco.inputs
	$(call eco_round,1,7_eco)

# Round 2 repairs what round 1's new wires leave (flow/eco.tcl, ECO ROUNDS).
ECO2_INPUTS = $(filter-out $(RUN)/7_route.odb,$(ECO_INPUTS)) $(RUN)/7_eco.odb
$(RUN)/7_eco2.inputs: $(ECO2_INPUTS) FORCE
	$(call stamp,$(ECO2_INPUTS))
$(RUN)/7_eco2.odb: $(RUN)/7_eco2.inputs
	$(call eco_round,2,7_eco2)

# ECO_ROUNDS=1 stops after round 1, and the views are written from it;
# ECO_ROUNDS=0 writes them from the route stage's layout, without the ECO.
ECO_ROUNDS ?= 2
ECO_LAST := $(if $(filter 0,$(ECO_ROUNDS)),7_route,$(if $(filter 1,$(ECO_ROUNDS)),7_eco,7_eco2))

eco: $(RUN)/$(ECO_LAST).odb

# HAND-OFF VIEWS
FINAL_INPUTS = flow/final.tcl flow/check_lef.py flow/stream_gds.py $(FUNC_SDC) $(SHIFT_SDC) $(COMMON) $(RUN)/$(ECO_LAST).odb
$(RUN)/final.inputs: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),ECO_LAST=$(ECO_LAST))
$(RUN)/final/hosta_sst.gds: $(RUN)/final.inputs
	$(TREE_ENV) ECO_LAST=$(ECO_LAST) $(OPENROAD) flow/final.tcl > $(RUN)/8_final.log 2>&1 || { tail -20 $(RUN)/8_final.log; exit 1; }
	@grep -E '^(LEF|STREAM)' $(RUN)/8_final.log

# Each corner's Liberty view in a session of its own, from the model SDC.
MODEL_SDC := constraints/hosta_sst.model.sdc
$(RUN)/final/hosta_sst_%.lib: $(RUN)/final/hosta_sst.gds flow/timing_model.tcl $(MODEL_SDC)
	$(FLOW_ENV) MODEL_CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(RUN)/8_model_$*.log 2>&1 \
	  || { tail -20 $(RUN)/8_model_$*.log; exit 1; }

views: $(RUN)/final/hosta_sst.gds $(RUN)/final/hosta_sst_slow.lib $(RUN)/final/hosta_sst_typ.lib $(RUN)/final/hosta_sst_fast.lib \
  $(SKY)/synth.v

# Arcs of each Liberty view against the routed block at the same corner.
.PHONY: compare-models
compare-models: views
	bash scripts/compare_timing_model.sh $(RUN) $(KIT) $(RUN)/final/compare

place: $(RUN)/4_place.odb
	@grep -E '^TIMING' $(RUN)/4_place.log

# CHECKS
# The CI flow stops after global placement. It fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply, or a miss against the floorplan and scan targets.
check-floorplan: $(RUN)/4_1_global.odb
	$(FLOW_ENV) CHECK_DB=$(RUN)/4_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl > $(RUN)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|LISTED|CHECK)' $(RUN)/check_floorplan.log; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $(RUN)/check_floorplan.log || ! grep -q '^CHECK PASSED' $(RUN)/check_floorplan.log; then \
	    tail -5 $(RUN)/check_floorplan.log; exit 1; fi

# A placed design with one pixel input moved to the north edge must fail.
# So must a pending file that lists the centre column below its density, and
# one that names bank 1's fence but not the west band's inner end.
check-floorplan-bad: $(RUN)/4_1_global.odb
	$(FLOW_ENV) CHECK_DB=$(RUN)/4_1_global.odb BAD_DB=$(RUN)/bad_pin_side.odb \
	  $(OPENROAD) tests/cases/pin_on_wrong_side.tcl > $(RUN)/bad_pin_side.log 2>&1
	$(FLOW_ENV) CHECK_DB=$(RUN)/bad_pin_side.odb $(OPENROAD) scripts/check_floorplan.tcl > $(RUN)/check_bad.log 2>&1; \
	  if grep -q '^CHECK PASSED' $(RUN)/check_bad.log; then echo "bad pin side was not caught"; exit 1; fi; \
	  grep -q '^FAIL pins: s_axis_pix_tdata\[0\]' $(RUN)/check_bad.log || { tail -5 $(RUN)/check_bad.log; exit 1; }
	@echo "bad pin side caught: $$(grep '^FAIL pins' $(RUN)/check_bad.log | head -1)"
	$(FLOW_ENV) CHECK_DB=$(RUN)/4_1_global.odb CHECK_PENDING=tests/cases/pending_density_worse \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(RUN)/check_bad_density.log 2>&1; \
	  if grep -q '^CHECK PASSED' $(RUN)/check_bad_density.log; then echo "worse density was not caught"; exit 1; fi; \
	  grep -q '^FAIL density: centre column .* (worse than "density: centre column 65.0%"' $(RUN)/check_bad_density.log \
	  || { tail -5 $(RUN)/check_bad_density.log; exit 1; }
	@echo "worse density caught: $$(grep '^FAIL density' $(RUN)/check_bad_density.log | head -1)"
	$(FLOW_ENV) CHECK_DB=$(RUN)/4_1_global.odb CHECK_PENDING=tests/cases/pending_subject_unnamed \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(RUN)/check_bad_subject.log 2>&1; \
	  if grep -q '^CHECK PASSED' $(RUN)/check_bad_subject.log; then echo "unnamed subject was not caught"; exit 1; fi; \
	  grep -q '^FAIL density: west band inner end [0-9.]*%$$' $(RUN)/check_bad_subject.log \
	  || { tail -5 $(RUN)/check_bad_subject.log; exit 1; }
	@echo "unnamed subject caught: $$(grep '^FAIL density' $(RUN)/check_bad_subject.log | head -1)"

ci-flow: check-floorplan check-floorplan-bad

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on both
# configurations and the project's own scripts on the final layout.
signoff: views synth-sky130
	bash scripts/signoff.sh

# The landing checks: cases, bench, coverage and mutants, the flow through
# global placement with its checks, and signoff's early run.
ci:
	bash scripts/ci.sh

clean-flow:
	rm -rf $(RUN) $(SKY)
