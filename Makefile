FLOW ?= build/flow
SIGNOFF_CONFIG ?= signoff/dscd.toml

# A clean checkout has no build link: a plain folder serves.
$(shell [ -e build ] || mkdir build)

include tools/flow.mk
include tools/simulation.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/setup.tcl flow/settings.tcl tools/flow.mk tools/hooks.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route eco gds views handoff pin-order check-pin-order-bad ci check check-floorplan-bad equivalence early clean FORCE \
  model-tests cases-check unit-stream unit-decoder unit-sequencer unit-extract unit-front unit-parse unit-lines unit-reconstruct \
  unit-control unit-apb occ occ-faults xprop xprop-fault signoff-function check-clock check-clock-bad cells check-cells-bad \
  scan-sim netlist-bench occ-netlist occ-netlist-faults capture-report capture-report-bad check-pin-stubs check-handoff check-handoff-bad \
  check-pin-stubs-bad signoff signoff-full check-spares-frozen check-spares check-spares-bad
.DELETE_ON_ERROR:
.SECONDARY:

all: handoff

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates: each stage's
# checksum file is rewritten only when the checksums differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TIMING REPORTS
# A stage's timing in each mode, each in a session of its own. A report is a stage of its own,
# so a new report script times the layouts again without rebuilding them.
TIMED_MODES_placed := func capture
TIMED_MODES_routed := func capture
TIMED_MODES_held := func capture shift
TIMED_MODES_final := func capture shift

$(FLOW)/sums/timing_%.sum: $(FLOW)/%.def flow/report_timing.tcl flow/timing_summary.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/reports/%.timed: $(FLOW)/sums/timing_%.sum
	@mkdir -p $(@D)
	for mode in $(TIMED_MODES_$*); do \
	  FLOW_DIR=$(FLOW) STAGE=$* MODE=$$mode $(LAYOUT) -log $(FLOW)/reports/$*_$$mode.log flow/report_timing.tcl > /dev/null || exit 1; \
	  grep "^TIMING" $(FLOW)/reports/$*_$$mode.log; \
	done
	@touch $@

# SYNTHESIS
synth: $(FLOW)/synth/synth.v

$(FLOW)/sums/synth.sum: $(RTL_FILES) design.json tools/synth.tcl tools/flow.mk $(CONSTRAINTS) FORCE
	$(stamp)

$(FLOW)/synth/synth.v: $(FLOW)/sums/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(FLOW)/synth constraints/func.sdc $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 || { tail -20 $(FLOW)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FLOW)/synth/synth.log

# FLOORPLAN
# Outline, macros, pins, taps, power grid and the swap to scan flops.
floorplan: $(FLOW)/floorplan.odb

$(FLOW)/sums/floorplan.sum: $(FLOW)/synth/synth.v flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/floorplan.odb: $(FLOW)/sums/floorplan.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/floorplan.log flow/floorplan.tcl

# PLACEMENT
# Global placement, scan stitching by location, then detailed placement.
place: $(FLOW)/placed.odb $(FLOW)/reports/placed.timed

$(FLOW)/sums/global.sum: $(FLOW)/floorplan.def flow/place_global.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/global.odb: $(FLOW)/sums/global.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/global.log flow/place_global.tcl

$(FLOW)/sums/stitched.sum: $(FLOW)/global.def flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/stitched.odb: $(FLOW)/sums/stitched.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/stitched.log flow/scan_stitch.tcl

$(FLOW)/sums/placed.sum: $(FLOW)/stitched.def flow/place_detail.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/placed.odb: $(FLOW)/sums/placed.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/placed.log flow/place_detail.tcl

# CLOCK TREE
cts: $(FLOW)/clocked.odb

$(FLOW)/sums/clocked.sum: $(FLOW)/placed.def flow/clock.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/clocked.odb: $(FLOW)/sums/clocked.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/clocked.log flow/clock.tcl

# ROUTING
route: $(FLOW)/routed.odb $(FLOW)/reports/routed.timed

$(FLOW)/sums/routed.sum: $(FLOW)/clocked.def flow/route.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/routed.odb: $(FLOW)/sums/routed.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/routed.log flow/route.tcl

# REPAIR
# Setup, hold and slew on the extracted wires of the routed layout, then a round of slew on the
# routed test nets and hold in shift alone, which gives the layout that the spares are placed in.
eco: $(FLOW)/final.odb $(FLOW)/reports/held.timed $(FLOW)/reports/final.timed

$(FLOW)/sums/repaired.sum: $(FLOW)/routed.def flow/eco.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/repaired.odb: $(FLOW)/sums/repaired.sum
	FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/repaired.log flow/eco.tcl

$(FLOW)/sums/held.sum: $(FLOW)/repaired.def flow/eco_hold.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/held.odb: $(FLOW)/sums/held.sum
	SLEW_ROUND=1 HOLD_FROM=repaired HOLD_TO=held FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/held.log flow/eco_hold.tcl

# SPARE CELLS
# Spares in the free sites of the held layout, none of whose cells moves, then the hold round
# again, which gives the final layout.
$(FLOW)/sums/spares.sum: $(FLOW)/held.def flow/eco_spares.tcl scripts/spare_leakage.py $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/spares.odb: $(FLOW)/sums/spares.sum
	@mkdir -p $(FLOW)/reports
	SPARES_FROM=held FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/spares.log flow/eco_spares.tcl
	@cat $(FLOW)/reports/eco_spares.txt
	python3 scripts/spare_leakage.py $(FLOW)/reports/spares.tsv \
	  --ties $$(sed -n 's/.*tie cells \([0-9]*\)$$/\1/p' $(FLOW)/reports/eco_spares.txt) > $(FLOW)/reports/spare_leakage.txt
	@tail -1 $(FLOW)/reports/spare_leakage.txt

$(FLOW)/sums/final.sum: $(FLOW)/spares.def flow/eco_hold.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/final.odb: $(FLOW)/sums/final.sum
	HOLD_FROM=spares HOLD_TO=final FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/final.log flow/eco_hold.tcl

# The final layout against the held one, with sign-off's frozen check of its own.
check-spares-frozen: $(FLOW)/final.odb
	signoff run signoff/dscd_spares.toml -D flow=$(FLOW) --only frozen --out $(FLOW)/signoff_spares

# SPARE CHECK
# Every spare stands where the spare stage put it, its inputs held by tie cells and its outputs
# driving nothing.
check-spares: $(FLOW)/final.odb
	@mkdir -p $(FLOW)/check
	DESIGN_DB=$(FLOW)/final.odb SPARE_TABLE=$(FLOW)/reports/spares.tsv \
	  $(LAYOUT) -log $(FLOW)/check/spares.log scripts/check_spares.tcl > /dev/null || { grep -E "^(FAIL|NOTE|CHECK)|rror" $(FLOW)/check/spares.log | head; exit 1; }
	@grep -E "^(NOTE|CHECK)" $(FLOW)/check/spares.log

# The check must refuse the final layout with a spare inverter's input driven by a spare NAND.
check-spares-bad: $(FLOW)/final.odb
	@mkdir -p $(FLOW)/check
	@if DESIGN_DB=$(FLOW)/final.odb SPARE_TABLE=$(FLOW)/reports/spares.tsv DESIGN_FAULTS=tests/cases/spares_bad/faults.tcl \
	  $(LAYOUT) -log $(FLOW)/check/spares_bad.log scripts/check_spares.tcl > /dev/null; \
	then echo "spare check passed a bad layout"; exit 1; fi
	@grep -q "^FAIL untied .*/A is on fault_spare_net" $(FLOW)/check/spares_bad.log || { echo "spare check missed the untied input"; exit 1; }
	@grep -q "^FAIL loaded .*/Y drives 1 pins on fault_spare_net" $(FLOW)/check/spares_bad.log || { echo "spare check missed the loaded output"; exit 1; }
	@grep "^FAIL" $(FLOW)/check/spares_bad.log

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
# The parasitics, LEF and netlist, one session a corner; the delay of each input port's wire
# from the SS parasitics; each mode's constraints as written against this layout, with the
# hold budgets of those wires around the model, one session a mode; then each mode's timing
# model at each of its corners, one session a model.
VIEW_MODES := func shift capture
VIEW_CORNERS := ss tt ff
MODEL_CORNERS_func := ss tt ff
MODEL_CORNERS_shift := ss ff
MODEL_CORNERS_capture := ss ff
MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CORNERS_$(mode)),$(mode)_$(corner)))

views: $(FLOW)/views/dscd.lef $(FLOW)/dscd.gds

$(FLOW)/sums/views.sum: $(FLOW)/final.def flow/views.tcl scripts/port_wires.py $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/views/dscd.lef: $(FLOW)/sums/views.sum
	rm -rf $(FLOW)/views
	@mkdir -p $(FLOW)/views
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	python3 scripts/port_wires.py $(FLOW)/views/dscd_ss.spef > $(FLOW)/views/port_wires.txt
	for mode in $(VIEW_MODES); do \
	  MODE=$$mode FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/views_$$mode.log flow/views.tcl || exit 1; \
	done
	for model in $(MODELS); do \
	  MODE=$${model%_*} CORNER=$${model#*_} FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/views_$$model.log flow/views.tcl || exit 1; \
	done

# HAND-OFF
# The set that goes to the top, copied into one folder with its checksums.
HANDOFF_VIEWS := dscd.lef dscd.v $(foreach model,$(MODELS),dscd_$(model).lib) dscd_ss.spef dscd_ff.spef \
  $(foreach mode,$(VIEW_MODES),dscd_$(mode).sdc dscd_$(mode)_model.sdc)

handoff: $(FLOW)/handoff/SHA256SUMS

$(FLOW)/handoff/SHA256SUMS: $(FLOW)/views/dscd.lef $(FLOW)/dscd.gds
	rm -rf $(FLOW)/handoff
	mkdir -p $(FLOW)/handoff
	cp $(FLOW)/dscd.gds $(addprefix $(FLOW)/views/,$(HANDOFF_VIEWS)) $(FLOW)/handoff/
	cd $(FLOW)/handoff && sha256sum dscd* > SHA256SUMS

# HAND-OFF READ-BACK
# The hand-off set read as a top would read it, and compared with the flow's final reports:
# every endpoint that the flow times must be timed by OpenSTA on the views, in every mode, and
# worst slacks and port paths must agree within 5 ps. Each model's worst port setup must agree
# with the flat netlist's within 8 ps, and no model may read a port's hold more than 1 ps
# better than the flat netlist. The flat sessions hold about 4 GB each, READBACK_JOBS at a time.
READBACK := $(FLOW)/readback
READBACK_THREADS ?= 2
READBACK_JOBS ?= 3

check-handoff: $(FLOW)/handoff/SHA256SUMS $(FLOW)/reports/final.timed
	rm -rf $(READBACK)
	FLOW_REPORTS=$(FLOW)/reports sh scripts/read_back_handoff.sh $(FLOW)/handoff $(READBACK) $(READBACK_THREADS) $(READBACK_JOBS)

# The comparison must refuse what release 1.0 handed off for shift: its constraints, with
# scan_en held at its port, for the endpoints that OpenSTA then leaves untimed; and its one
# model, of the func mode, in place of a shift model. It must also refuse release 1.1's shift
# model SDC, which had no hold budgets, for the scan_in hold. It reads the flat port paths of
# the last check-handoff run.
check-handoff-bad: $(FLOW)/handoff/SHA256SUMS $(FLOW)/reports/final.timed
	@[ -f $(READBACK)/timing_ports_shift.log ] || { echo "run make check-handoff first"; exit 1; }
	rm -rf $(READBACK)_bad
	mkdir -p $(READBACK)_bad
	python3 scripts/shift_port_form.py $(FLOW)/handoff/dscd_shift.sdc $(READBACK)_bad/dscd_shift_port.sdc
	HANDOFF_DIR=$(FLOW)/handoff MODE=shift SDC=$(READBACK)_bad/dscd_shift_port.sdc OUT_DIR=$(READBACK)_bad/timing \
	  PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -threads $(THREADS) -exit scripts/read_back_timing.tcl > $(READBACK)_bad/timing_shift.log 2>&1
	@grep "^READBACK" $(READBACK)_bad/timing_shift.log
	@if python3 scripts/check_handoff.py --flow $(FLOW)/reports --readback $(READBACK)_bad --modes shift --flat-only \
	  > $(READBACK)_bad/check_port_form.log 2>&1; then echo "the check passed the port form of the shift constraints"; exit 1; fi
	@grep -E "OpenSTA leaves [0-9]+ endpoints untimed" $(READBACK)_bad/check_port_form.log || \
	  { echo "the check failed the port form for another reason"; cat $(READBACK)_bad/check_port_form.log; exit 1; }
	@echo "the check refused the port form of the shift constraints"
	for corner in ss ff; do \
	  HANDOFF_DIR=$(FLOW)/handoff MODE=shift CORNER=$$corner MODEL=$(FLOW)/handoff/dscd_func_$$corner.lib OUT_DIR=$(READBACK)_bad/macro \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -threads $(THREADS) -exit scripts/read_back_macro.tcl \
	    > $(READBACK)_bad/macro_shift_$$corner.log 2>&1 || exit 1; \
	done
	@if python3 scripts/check_handoff.py --flow $(FLOW)/reports --readback $(READBACK) --macro-dir $(READBACK)_bad \
	  --modes shift --models-only > $(READBACK)_bad/check_func_model.log 2>&1; then echo "the check passed the func model in shift"; exit 1; fi
	@grep -E "shift (ss|ff) model .* FAIL" $(READBACK)_bad/check_func_model.log || \
	  { echo "the check failed the func model for another reason"; cat $(READBACK)_bad/check_func_model.log; exit 1; }
	@echo "the check refused the func model in shift"
	@mkdir -p $(READBACK)_bad/unbudgeted
	grep -v "^set_min_delay" $(FLOW)/handoff/dscd_shift_model.sdc > $(READBACK)_bad/unbudgeted/dscd_shift_model.sdc
	@[ $$(grep -c "^set_min_delay" $(FLOW)/handoff/dscd_shift_model.sdc) -gt 0 ] || { echo "the shift model SDC holds no hold budget"; exit 1; }
	for corner in ss ff; do \
	  HANDOFF_DIR=$(FLOW)/handoff MODE=shift CORNER=$$corner MODEL_SDC=$(READBACK)_bad/unbudgeted/dscd_shift_model.sdc \
	    OUT_DIR=$(READBACK)_bad/unbudgeted/macro PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -threads $(THREADS) -exit \
	    scripts/read_back_macro.tcl > $(READBACK)_bad/unbudgeted/macro_shift_$$corner.log 2>&1 || exit 1; \
	done
	@if python3 scripts/check_handoff.py --flow $(FLOW)/reports --readback $(READBACK) --macro-dir $(READBACK)_bad/unbudgeted \
	  --modes shift --models-only > $(READBACK)_bad/check_unbudgeted.log 2>&1; then echo "the check passed the shift model without hold budgets"; exit 1; fi
	@grep -E "shift (ss|ff) model hold by port.*FAIL" $(READBACK)_bad/check_unbudgeted.log || \
	  { echo "the check failed the model without budgets for another reason"; cat $(READBACK)_bad/check_unbudgeted.log; exit 1; }
	@grep -E "^  shift (ss|ff) model hold by port" $(READBACK)_bad/check_unbudgeted.log
	@echo "the check refused the shift model without hold budgets"

# PIN ORDER
# The pin table of the integration notes, from the final DEF as it stands. RUN names the
# layout run.
pin-order:
	@[ -n "$(RUN)" ] || { echo "name the layout run: make pin-order RUN=NAME"; exit 1; }
	python3 scripts/pin_order.py $(FLOW)/final.def --run $(RUN) -o doc/pin_order.rst

# The table must refuse a DEF with a pin moved off the edge and one with a shape it cannot
# read, each with its own message and not by a crash.
PIN_ORDER_FAULTS := inside:is.on.no.edge unreadable:cannot.read

check-pin-order-bad:
	@mkdir -p $(FLOW)/pin_order_bad
	@for fault in $(PIN_ORDER_FAULTS); do \
	  case=$${fault%%:*}; log=$(FLOW)/pin_order_bad/$$case.log; \
	  if python3 scripts/pin_order.py tests/cases/pin_order_bad/$$case.def --run bad > /dev/null 2> $$log; \
	  then echo "pin order passed the bad DEF $$case"; exit 1; fi; \
	  grep -E "^pin_order: .*$${fault#*:}" $$log || { echo "pin order failed $$case for another reason"; cat $$log; exit 1; }; \
	done
	@echo "pin order refused both bad DEFs"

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
# bank turned, a cell in a halo, a pin on the wrong edge, signals allowed above M7, a chain cut
# and a die wider than the frozen outline.
FLOORPLAN_FAULTS := macro_orient halos pin_sides routing_layers chains_traced frozen_outline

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

# CLOCK TREE AND CELL CHECKS
# On the final DEF with the SPEF of each corner from the views.
check-clock: $(FLOW)/views/dscd.lef
	DESIGN_DEF=$(FLOW)/final.def DESIGN_SPEF=$(FLOW)/views/dscd_{corner}.spef \
	  $(LAYOUT) -log $(FLOW)/check_clock.log scripts/check_clock_tree.tcl
	@grep -q "^CHECK 0 failures" $(FLOW)/check_clock.log

# The clock check must refuse the tree with a scan flop off its clock and a cell without a view.
check-clock-bad: $(FLOW)/clocked.odb
	@if DESIGN_DEF=$(FLOW)/clocked.def DESIGN_FAULTS=tests/cases/clock_bad/faults.tcl \
	  $(LAYOUT) -log $(FLOW)/clock_bad.log scripts/check_clock_tree.tcl > /dev/null; \
	then echo "clock check passed a bad tree"; exit 1; fi
	@grep -E "^FAIL (sink_clocks|library_views)" $(FLOW)/clock_bad.log

cells: $(FLOW)/placed.odb
	DESIGN_DB=$(FLOW)/placed.odb $(LAYOUT) -log $(FLOW)/cells.log scripts/report_cells.tcl

# The cell report must refuse the placed design with a third of its LVT cells turned SLVT.
check-cells-bad: $(FLOW)/placed.odb
	@if DESIGN_DB=$(FLOW)/placed.odb DESIGN_FAULTS=tests/cases/cells_bad/faults.tcl \
	  $(LAYOUT) -log $(FLOW)/cells_bad.log scripts/report_cells.tcl > /dev/null; \
	then echo "cell report passed a bad layout"; exit 1; fi
	@grep "^FAIL slvt_share" $(FLOW)/cells_bad.log

# PIN STUBS
# Routed M1 across the V0 of a pin's stub on the final layout, rule V0.M1.AUX.3 of the kit's
# deck. The V0 cuts are read from the cells' GDS, which the LEF lacks.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
V0_CUTS := $(FLOW)/check/v0_cuts.tcl

$(V0_CUTS): scripts/v0_cuts.py $(GDS_CELLS)
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/v0_cuts.py $(GDS_CELLS) --out $@

check-pin-stubs: $(FLOW)/final.odb $(V0_CUTS)
	DESIGN_DB=$(FLOW)/final.odb V0_CUTS=$(V0_CUTS) \
	  $(LAYOUT) -log $(FLOW)/check/pin_stubs.log scripts/check_stub_crossings.tcl > /dev/null || \
	  { grep -E "^(CROSSING|MASTER|NOTE|CHECK)|rror" $(FLOW)/check/pin_stubs.log; exit 1; }
	@grep -E "^(NOTE|CHECK)" $(FLOW)/check/pin_stubs.log
	@grep -q "^CHECK 0 stub crossings" $(FLOW)/check/pin_stubs.log

# The check must refuse the final layout with one M1 wire laid across the V0 of an AO22x1 stub.
check-pin-stubs-bad: $(FLOW)/final.odb $(V0_CUTS)
	@if DESIGN_DB=$(FLOW)/final.odb V0_CUTS=$(V0_CUTS) DESIGN_FAULTS=tests/cases/stub_bad/faults.tcl \
	  $(LAYOUT) -log $(FLOW)/check/pin_stubs_bad.log scripts/check_stub_crossings.tcl > /dev/null; \
	then echo "stub check passed a bad layout"; exit 1; fi
	@inst=$$(sed -n 's|^fault: M1 across \([^ ]*\)/A1 .*|\1|p' $(FLOW)/check/pin_stubs_bad.log); \
	[ -n "$$inst" ] || { echo "stub check: the fault was not laid"; exit 1; }; \
	grep -F " $$inst " $(FLOW)/check/pin_stubs_bad.log | grep "^CROSSING" || { echo "stub check missed $$inst"; exit 1; }

# SCAN SHIFT
# Every chain shifted in simulation on the final netlist, against the chain table of stitching.
scan-sim: $(FLOW)/final.odb
	python3 tests/scan/run.py $(FLOW)/final.v $(FLOW)/reports/scan_chains.txt --work $(FLOW)/scan_sim

# ROUTED NETLIST BENCH
# The top-level testbench around the final netlist in place of the RTL, in functional mode,
# with the kit cells modelled from their Liberty functions as for the scan shift. Every run of
# NETLIST_RUNS runs, and each must end with BENCH PASS. The slices run ends with the
# dropped settings, so it holds the cases of the settings check.
NETLIST_RUNS ?= slices errors
NETLIST_BENCH := $(FLOW)/netlist_bench
NETLIST_MACROS := fakeregfile_64x64 fakeram7_256x256 fakeram_256x128
NETLIST_BUILD_LIMIT := 3600
NETLIST_RUN_LIMIT := 3600
BENCH_FILES := tb/dscd_tb.sv tb/dscd_tb_stream.sv tb/dscd_tb_pixel.sv
NETLIST_BENCH_FILES := $(NETLIST_BENCH)/cells.v $(addprefix rtl/models/,$(addsuffix .v,$(NETLIST_MACROS))) \
  $(FLOW)/final.v $(BENCH_FILES)

$(NETLIST_BENCH)/cells.v: $(FLOW)/final.v tests/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py $< $@ --skip $(NETLIST_MACROS)

$(NETLIST_BENCH)/obj/sim: $(NETLIST_BENCH_FILES) tools/simulation.mk
	@echo "building the netlist bench, log in $(NETLIST_BENCH)/build.log"
	@/usr/bin/time -f "%e %M" -o $(NETLIST_BENCH)/build.time timeout $(NETLIST_BUILD_LIMIT) \
	  $(BUILD_NETLIST_BENCH) $(NETLIST_BENCH)/obj $(NETLIST_BENCH_FILES) > $(NETLIST_BENCH)/build.log 2>&1 || \
	  { tail -5 $(NETLIST_BENCH)/build.log; echo "netlist bench: build failed or passed $(NETLIST_BUILD_LIMIT) s"; exit 1; }

# A run passes on exit 0 with BENCH PASS as its last bench line and no BENCH FAIL before it,
# because the bench ends every run with $finish, passed or not.
netlist-bench: $(NETLIST_BENCH)/obj/sim
	@set -- $$(tail -1 $(NETLIST_BENCH)/build.time); \
	echo "netlist bench built from $(FLOW)/final.v in $$1 s, peak $$(($$2 / 1024)) MB"
	@failures=""; \
	for run in $(NETLIST_RUNS); do \
	  log=$(NETLIST_BENCH)/$$run.log; \
	  /usr/bin/time -f "%e %M" -o $(NETLIST_BENCH)/$$run.time \
	    timeout $(NETLIST_RUN_LIMIT) $(NETLIST_BENCH)/obj/sim +test=$$run > $$log 2>&1; code=$$?; \
	  set -- $$(tail -1 $(NETLIST_BENCH)/$$run.time); seconds=$$1; memory=$$2; \
	  last=$$(grep "^BENCH " $$log | tail -1); \
	  if [ $$code = 124 ]; then verdict="timed out after $(NETLIST_RUN_LIMIT) s"; \
	  elif [ $$code != 0 ]; then verdict="exit $$code"; \
	  elif [ -z "$$last" ]; then verdict="no BENCH line"; \
	  elif [ "$$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $$log; then verdict="$$last"; \
	  else verdict=pass; fi; \
	  echo "netlist bench $$run: $$verdict, $$seconds s, peak $$((memory / 1024)) MB"; \
	  if [ "$$verdict" != pass ]; then \
	    grep "^BENCH FAIL" $$log | head -3; grep "^run .* frames" $$log; failures="$$failures $$run"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "netlist bench failed:$$failures"; exit 1; fi; \
	echo "netlist bench passed $(words $(NETLIST_RUNS)) runs"

# OCC NETLIST SIMULATION
# The OCC pulse test on the OCCs and the pclk test mux of the final netlist with the cells that
# feed them, cut out with the delays of the views' extraction, at SS and at FF.
OCC_CORNERS := ss ff

$(FLOW)/sums/sdf.sum: $(FLOW)/views/dscd.lef flow/write_sdf.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/sdf/written: $(FLOW)/sums/sdf.sum
	@mkdir -p $(@D)
	for corner in $(OCC_CORNERS); do \
	  CORNER=$$corner FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/sdf/write_$$corner.log flow/write_sdf.tcl > /dev/null || exit 1; \
	done
	@touch $@

occ-netlist: $(addprefix occ-netlist-,$(OCC_CORNERS))

occ-netlist-%: $(FLOW)/sdf/written FORCE
	python3 tests/occ/cut_netlist.py $(FLOW)/final.v --sdf $(FLOW)/sdf/dscd_$*.sdf --work $(FLOW)/occ_netlist/$*
	@if $(SIMULATE_NETLIST_$*) -f $(FLOW)/occ_netlist/$*/files.f --top occ_tb --seed 1 > $(FLOW)/occ_netlist/$*/sim.log 2>&1; \
	then grep -E "^phase sweep on|^widest|^OCC pulse test" $(FLOW)/occ_netlist/$*/sim.log; \
	else grep -E "ERROR:|FATAL:" $(FLOW)/occ_netlist/$*/sim.log | head -5; echo "OCC netlist test failed at $*"; exit 1; fi

# The test must refuse the netlist with the dsc_clk second-pulse flop's D tied low and with the
# pix_clk gate enables swapped, cases of tests/cases/occ_netlist_bad.
OCC_NETLIST_BAD := $(FLOW)/occ_netlist_bad

occ-netlist-faults: $(FLOW)/sdf/written
	python3 tests/occ/cut_netlist.py $(FLOW)/final.v --sdf $(FLOW)/sdf/dscd_ss.sdf \
	  --faults tests/cases/occ_netlist_bad/second_pulse.txt --work $(OCC_NETLIST_BAD)/second_pulse
	$(call must_fail,occ_second_pulse,$(SIMULATE_NETLIST_ss) -f $(OCC_NETLIST_BAD)/second_pulse/files.f --top occ_tb --seed 1)
	python3 tests/occ/cut_netlist.py $(FLOW)/final.v --sdf $(FLOW)/sdf/dscd_ss.sdf \
	  --faults tests/cases/occ_netlist_bad/swapped_enable.txt --work $(OCC_NETLIST_BAD)/swapped_enable
	$(call must_fail,occ_swapped_enable,$(SIMULATE_NETLIST_ss) -f $(OCC_NETLIST_BAD)/swapped_enable/files.f --top occ_tb --seed 1)

# AT-SPEED CAPTURE RECORD
# Capture and func on the final layout at SS and FF: each clock's worst paths, every OCC's own
# pulse-gating paths by name, and the unconstrained endpoints.
capture-report: $(FLOW)/final.odb
	for mode in capture func; do \
	  FLOW_DIR=$(FLOW) MODE=$$mode $(LAYOUT) -log $(FLOW)/reports/capture_record_$$mode.log flow/report_capture.tcl > /dev/null || exit 1; \
	done
	@cat $(FLOW)/reports/capture_record_capture.txt $(FLOW)/reports/capture_record_func.txt

# The record must stop on the final layout with the dsc_clk PLL-side gate enable disconnected.
capture-report-bad: $(FLOW)/final.odb
	@if FLOW_DIR=$(FLOW) MODE=capture DESIGN_FAULTS=tests/cases/capture_bad/faults.tcl REPORT_NAME=capture_bad \
	  $(LAYOUT) -log $(FLOW)/reports/capture_bad.log flow/report_capture.tcl > /dev/null; \
	then echo "capture record passed a layout without the gating path"; exit 1; fi
	@grep -E "no (setup|hold) path found" $(FLOW)/reports/capture_bad.log

# SIGN-OFF
# The layout to GDS and views, the project's sign-off, then the project's own checks. Each
# step runs, so that one run shows all that fails.
SIGNOFF_STEPS := signoff-full check-spares-frozen check-spares check-spares-bad scan-sim check-clock check-pin-stubs \
  check-pin-stubs-bad occ occ-netlist occ-netlist-faults capture-report capture-report-bad xprop check-handoff check-handoff-bad

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv (not in CI).
SIGNOFF_FLAGS :=

signoff-full: $(FLOW)/dscd.gds $(FLOW)/views/dscd.lef
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) -j 3 $(SIGNOFF_FLAGS) --out $(FLOW)/signoff

signoff: $(FLOW)/dscd.gds $(FLOW)/views/dscd.lef $(FLOW)/reports/final.timed
	@failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failures="$$failures $$step"; \
	done; \
	if [ -n "$$failures" ]; then echo "sign-off failed:$$failures"; exit 1; fi; \
	echo "sign-off passed"

# CONTINUOUS INTEGRATION
# Every step runs, so that one run shows all that fails; the layout's checks need the placed
# design and count as failed when placement fails. The last line counts the steps.
CI_STEPS := model-tests cases-check check-pin-order-bad unit-stream unit-decoder unit-sequencer unit-extract unit-front unit-parse \
  unit-lines unit-reconstruct unit-control unit-apb occ occ-faults xprop xprop-fault \
  signoff-function place check check-floorplan-bad cells check-cells-bad equivalence early
CI_LAYOUT_STEPS := check check-floorplan-bad cells check-cells-bad equivalence early

ci:
	@passed=0; failed=0; failures=""; placed=1; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if [ $$placed = 0 ] && echo " $(CI_LAYOUT_STEPS) " | grep -q " $$step "; then \
	    echo "$$step not run: placement failed"; ok=0; \
	  elif $(MAKE) --no-print-directory $$step; then ok=1; else ok=0; fi; \
	  if [ $$ok = 1 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; [ $$step = place ] && placed=0; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# $(call must_fail,NAME,COMMAND) passes only when COMMAND exits non-zero with an error of the
# bench, not of the build.
define must_fail
	@mkdir -p $(FLOW)/must_fail
	@if $(2) > $(FLOW)/must_fail/$(1).log 2>&1; then echo "$(1): the faulty design passed"; exit 1; fi
	@grep -E "ERROR:|FATAL:" $(FLOW)/must_fail/$(1).log | head -3
	@grep -q -E "ERROR:|FATAL:" $(FLOW)/must_fail/$(1).log || { echo "$(1): failed without an error of the bench"; exit 1; }
endef

model-tests:
	python3 -m pytest -q model/tests

cases-check:
	python3 tests/gen_cases.py --check

unit-stream:
	sh tests/unit/stream/run.sh

unit-decoder:
	sh tests/unit/slice_dec/run_decoder.sh

unit-sequencer:
	sh tests/unit/slice_dec/run_sequencer.sh

unit-extract:
	sh tests/unit/slice_dec/run_extract.sh

unit-front:
	sh tests/unit/slice_dec/run_front.sh

unit-parse:
	sh tests/unit/slice_dec/run_parse.sh

unit-lines:
	sh tests/unit/reconstruct/run_lines.sh

unit-reconstruct:
	sh tests/unit/reconstruct/run_top.sh

unit-control:
	$(SIMULATE) -f tests/unit/control/cfg.f --top cfg_tb --seed 1

unit-apb:
	$(SIMULATE) -f tests/unit/control/apb.f --top apb_tb --seed 1

occ:
	$(SIMULATE) -f tests/occ/occ.f --top occ_tb --seed 1

occ-faults:
	$(call must_fail,capture_leak,$(SIMULATE) -f tests/occ/faults/capture_leak.f --top occ_tb --seed 1)
	$(call must_fail,scan_handshake,$(SIMULATE) -f tests/occ/faults/scan_handshake.f --top occ_tb --seed 1)

xprop:
	$(SIMULATE) -f tests/xprop/xprop.f --top xprop_tb --seed 1

xprop-fault:
	$(call must_fail,missing_reset,$(SIMULATE) -f tests/xprop/faults/missing_reset.f --top xprop_tb --seed 1)

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

clean:
	rm -rf $(FLOW)

# PICTURE
# The README's picture of the final layout, drawn by OpenROAD and reduced to 640 pixels wide.
picture: $(FLOW)/final.def
	PICTURE_DEF=$(FLOW)/final.def PICTURE_PNG=$(FLOW)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/picture.tcl > $(FLOW)/picture.log 2>&1
	convert $(FLOW)/layout.png -resize 640x -colors 64 doc/layout.png
