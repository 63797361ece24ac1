FLOW ?= build/flow
SIGNOFF_CONFIG ?= signoff/dscd.toml

# A clean checkout has no build link: a plain folder serves.
$(shell [ -e build ] || mkdir build)

include tools/flow.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/setup.tcl flow/settings.tcl tools/flow.mk $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route eco gds views ci signoff-design check check-floorplan-bad equivalence early clean FORCE
.DELETE_ON_ERROR:

all: views

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates: each stage's
# checksum file is rewritten only when the checksums differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timing,STAGE,MODE) reads a stage's timing in one mode, in a session of its own.
define timing
	FLOW_DIR=$(FLOW) STAGE=$(1) MODE=$(2) $(LAYOUT) -log $(FLOW)/reports/$(1)_$(2).log flow/report_timing.tcl > /dev/null
	@grep "^TIMING" $(FLOW)/reports/$(1)_$(2).log
endef

# SYNTHESIS
synth: $(FLOW)/synth/synth.v

$(FLOW)/sums/synth.sum: $(RTL_FILES) design.json tools/synth.tcl tools/flow.mk $(CONSTRAINTS) FORCE
	$(stamp)

$(FLOW)/synth/synth.v: $(FLOW)/sums/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(FLOW)/synth constraints/func.sdc $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 || { tail -20 $(FLOW)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|worst slack" $(FLOW)/synth/synth.log

# FLOORPLAN
# Outline, macros, pins, taps, power grid and the swap to scan flops.
floorplan: $(FLOW)/floorplan.odb

$(FLOW)/sums/floorplan.sum: $(FLOW)/synth/synth.v flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/floorplan.odb: $(FLOW)/sums/floorplan.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/floorplan.log flow/floorplan.tcl

# PLACEMENT
# Global placement, scan stitching by location, then detailed placement.
place: $(FLOW)/placed.odb

$(FLOW)/sums/global.sum: $(FLOW)/floorplan.def flow/place_global.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/global.odb: $(FLOW)/sums/global.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/global.log flow/place_global.tcl

$(FLOW)/sums/stitched.sum: $(FLOW)/global.def flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/stitched.odb: $(FLOW)/sums/stitched.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/stitched.log flow/scan_stitch.tcl

$(FLOW)/sums/placed.sum: $(FLOW)/stitched.def flow/place_detail.tcl flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/placed.odb: $(FLOW)/sums/placed.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/placed.log flow/place_detail.tcl
	$(call timing,placed,func)
	$(call timing,placed,capture)

# CLOCK TREE
cts: $(FLOW)/clocked.odb

$(FLOW)/sums/clocked.sum: $(FLOW)/placed.def flow/clock.tcl flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/clocked.odb: $(FLOW)/sums/clocked.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/clocked.log flow/clock.tcl

# ROUTING
route: $(FLOW)/routed.odb

$(FLOW)/sums/routed.sum: $(FLOW)/clocked.def flow/route.tcl flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/routed.odb: $(FLOW)/sums/routed.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/routed.log flow/route.tcl

# ECO
eco: $(FLOW)/final.odb

$(FLOW)/sums/final.sum: $(FLOW)/routed.def flow/eco.tcl flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/final.odb: $(FLOW)/sums/final.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/final.log flow/eco.tcl

# GDS
# The layout tool writes no GDS: KLayout streams the final DEF and merges the cells' GDS, by
# the flow scripts' own merge script. Its technology file gets our LEFs in a run-time copy.
gds: $(FLOW)/dscd.gds

GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram7_256x256.lef fakeram_256x128.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(FLOW)/sums/gds.sum: $(FLOW)/final.def FORCE
	$(stamp)

$(FLOW)/dscd.gds: $(FLOW)/sums/gds.sum
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)#' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dscd -rd in_def=$(FLOW)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/gds.log 2>&1

# VIEWS
# LEF, Liberty of each corner, netlist, SPEF and SDC, each corner in a session of its own.
views: $(FLOW)/views/dscd.lef $(FLOW)/dscd.gds

$(FLOW)/sums/views.sum: $(FLOW)/final.def flow/views.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/views/dscd.lef: $(FLOW)/sums/views.sum
	@mkdir -p $(FLOW)/views
	for corner in ss tt ff; do \
	  CORNER=$$corner FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/views_$$corner.log flow/views.tcl || exit 1; \
	done

# Each stage writes its DEF beside its database.
$(FLOW)/%.def: $(FLOW)/%.odb ;

# CHECKS
equivalence: $(FLOW)/equivalence/pass

$(FLOW)/sums/equivalence.sum: $(FLOW)/placed.def $(RTL_FILES) tools/equivalence.sh tools/flow.mk FORCE
	$(stamp)

$(FLOW)/equivalence/pass: $(FLOW)/sums/equivalence.sum
	$(EQUIVALENCE) $(FLOW) $(FLOW)/placed.v $(RTL_FILES)

early: $(FLOW)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/placed.def

check: $(FLOW)/placed.odb
	FLOW_DIR=$(FLOW) DESIGN_DB=$(FLOW)/placed.odb $(LAYOUT) -log $(FLOW)/check_floorplan.log scripts/check_floorplan.tcl

# The check must refuse the placed design with the faults of tests/cases/floorplan_bad: a line
# bank turned, a cell in a halo, a pin on the wrong edge, signals allowed above M7 and a chain cut.
FLOORPLAN_FAULTS := macro_orient halos pin_sides routing_layers chains_traced

check-floorplan-bad: $(FLOW)/placed.odb
	@mkdir -p $(FLOW)/floorplan_bad
	@if FLOW_DIR=$(FLOW) DESIGN_DB=$(FLOW)/placed.odb DESIGN_FAULTS=tests/cases/floorplan_bad/faults.tcl \
	  $(LAYOUT) -log $(FLOW)/floorplan_bad/check.log scripts/check_floorplan.tcl > /dev/null; \
	then echo "floorplan check passed a bad layout"; exit 1; fi
	@for fault in $(FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$fault" $(FLOW)/floorplan_bad/check.log || { echo "floorplan check missed $$fault"; exit 1; }; \
	done
	@grep "^FAIL" $(FLOW)/floorplan_bad/check.log
	@echo "floorplan check refused the bad layout on all $(words $(FLOORPLAN_FAULTS)) faults"

# Every step runs, so that one run shows all that fails, but those that need the placed design
# are left out when placement fails. The target fails if any step did.
CI_LAYOUT_STEPS := check check-floorplan-bad equivalence early

ci:
	@failed=""; \
	echo "=== signoff-design"; $(MAKE) --no-print-directory signoff-design || failed="$$failed signoff-design"; \
	echo "=== place"; \
	if $(MAKE) --no-print-directory place; then \
	  for step in $(CI_LAYOUT_STEPS); do \
	    echo "=== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	else failed="$$failed place (and$(foreach step,$(CI_LAYOUT_STEPS), $(step)))"; fi; \
	if [ -n "$$failed" ]; then echo "CI FAILED:$$failed"; exit 1; fi; echo "CI PASSED"

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

clean:
	rm -rf $(FLOW)
