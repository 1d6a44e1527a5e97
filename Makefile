# Jeanel-URX implementation flow

# Revision: base, or final with the DFE (preprocessor name URX_FINAL)
REVISION ?= base
BUILD ?= build/urx_$(REVISION)
THREADS ?= 4
GLOBAL_ROUTE_THREADS ?= 8
ROUTE_THREADS ?= 14

# Design
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CANCEL_MULTS ?= 3
# Logic mapping's delay target in ps (flow/synth.tcl)
SYNTH_DELAY_PS ?= 4500
DEFINES ?= $(if $(filter final,$(REVISION)),URX_FINAL)
SDC_FILES ?= constraints/urx_func.sdc

# Floorplan: the plan's utilization sets the core unless the outline is given. The outline is
# held at the one that 0.52 gives for the netlist of the RTL freeze (commit 95c49b6); with
# CORE_WIDTH and CORE_HEIGHT empty, the floorplan derives it again from the netlist.
UTILIZATION ?= 0.52
HISTORY_CHANNEL_HEIGHT ?= 120
CORE_WIDTH ?= 1990.56
CORE_HEIGHT ?= 1330.56

# Placement and routing
PLACE_DENSITY ?= 0.62
# The cancellers' estimate datapath goes to the spine at its channel's mouth (spine), stays in the
# channel but for its estimate register (mouth), or stays there whole (channel)
ESTIMATE_PLACE ?= $(if $(filter final,$(REVISION)),channel,spine)
SIGNAL_LAYERS ?= Metal2-Metal5

# Global route: GCells that each global route may leave over capacity for the detailed router
GLOBAL_ROUTE_OVERFLOW ?= 100
GLOBAL_ROUTE_ITERATIONS ?= 20
# Rounds of repair and full reroute at global route (flow/global_route.tcl)
GLOBAL_ROUTE_ROUNDS ?= 1
# Clock skew stage after global route (flow/clock_skew.tcl): the clocks of paths under this setup
# slack in ns at the global route's estimate are moved before detailed routing. The base revision
# has it; the final revision, signed off without it (run V), routes from the global route stage.
CLOCK_SKEW_MARGIN ?= $(if $(filter final,$(REVISION)),,0.1)
ROUTE_FROM = $(if $(CLOCK_SKEW_MARGIN),clock_skew,global_route)

# Clock trees (flow/clock_tree.tcl): registers a clock gate or leaf buffer drives and their
# diameter in um, repeaters on the trunk and the top levels every so many um, SRAM clock pins
# early by this much at the slow corner
CLOCK_GATE_LOADS ?= 4
# Where the clock gates are cloned: at global placement (place), or ahead of the tree (cts)
CLONE_GATES_AT ?= $(if $(filter final,$(REVISION)),place,cts)
CTS_CLUSTER_DIAMETER ?= 60
CLOCK_REPEATER_DISTANCE ?= 300
SRAM_CLOCK_ADVANCE ?= 0.8
HOLD_MARGIN ?= 0.05
# Hold mending (flow/common.tcl): endpoints read by name before the first insertion (names), or
# from the timing paths as the base's sign-off run had it (paths)
HOLD_MEND ?= $(if $(filter final,$(REVISION)),names,paths)

# ECO routing: full (every net again from a fresh global route) or incremental (changed nets and
# neighbours from an incremental global route, one round, and the full form where it leaves a
# violation or a net without a wire). The base routes its clock steps in the detailed-route stage
# (CLOCK_SKEW_MARGIN), so its ECO keeps those wires: on run X the full reroute came out 0.19 ns
# worse than the detailed route that it replaced (-0.711 against -0.518 ns extracted).
ECO_ROUTE ?= $(if $(filter final,$(REVISION)),full,incremental)
# Slew margin of the ECO's electrical repairs in percent. The full reroute changes every wire,
# and on run P (final) five pins that the fresh global route put at 0.67 to 0.91 ns came out at
# 1.01 to 1.03 ns, so the final revision repairs to a quarter below the limit.
ECO_SLEW_MARGIN ?= $(if $(filter final,$(REVISION)),25,5)
# Repair at the ECO's fresh global route: electrical only, or timing too (flow/eco.tcl). Both
# revisions repair timing there and run the incremental cycles below, since both now end on the
# receive units' FFE tap update (base run W at global route, final runs R and V), which the
# final revision's run V closed so (+0.001 ns after its ECO stage's full reroute).
ECO_GLOBAL_REPAIR ?= timing
# Incremental ECO cycles on the antenna stage's routed database (flow/eco_incremental.tcl), each with
# up to ECO_INCREMENTAL_ROUNDS detailed-route rounds of up to ECO_INCREMENTAL_ITERATIONS
# iterations; with none, the antenna stage's database is the final one. Each later cycle repairs what the
# one before left, kept or not, against its extracted wires: within a cycle, a net that repair
# changes keeps its old wire's parasitics, or has none where it is new, until the cycle's
# extraction (run R: +0.053 ns after the first cycle's repair, -0.275 ns extracted). One cycle:
# each routing session starts the next and waits for it, so that memory grows with every session,
# and run X's third cycle ran the machine out of memory; base run Y closed in its first.
ECO_INCREMENTAL_CYCLES ?= 1
ECO_INCREMENTAL_ROUNDS ?= 3
ECO_INCREMENTAL_ITERATIONS ?= 30

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export BUILD THREADS RTL_FILES CANCEL_MULTS SYNTH_DELAY_PS DEFINES SDC_FILES UTILIZATION HISTORY_CHANNEL_HEIGHT \
  CORE_WIDTH CORE_HEIGHT PLACE_DENSITY ESTIMATE_PLACE SIGNAL_LAYERS PLATFORM_DIR SRAM_DIR \
  CLOCK_GATE_LOADS CTS_CLUSTER_DIAMETER CLOCK_REPEATER_DISTANCE SRAM_CLOCK_ADVANCE HOLD_MARGIN HOLD_MEND ECO_ROUTE ECO_SLEW_MARGIN ECO_GLOBAL_REPAIR ECO_INCREMENTAL_CYCLES ECO_INCREMENTAL_ROUNDS ECO_INCREMENTAL_ITERATIONS CLOCK_SKEW_MARGIN ROUTE_FROM GLOBAL_ROUTE_OVERFLOW GLOBAL_ROUTE_ITERATIONS GLOBAL_ROUTE_ROUNDS CLONE_GATES_AT

YOSYS = yosys -q
OPENROAD = openroad -no_splash -exit -threads $(THREADS)

.PHONY: all synth floorplan place cts route eco gds signoff signoff-revision flow-ci check-floorplan test-floorplan-check images clean FORCE
all: gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/detail_place.odb $(BUILD)/utilization_detail.rpt
cts: $(BUILD)/cts.odb $(BUILD)/clock_cts.rpt
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Everything from the RTL, then the sign-off run on the result and the project's own checks
# Both revisions, the base first, since the final revision is compared with its placement
signoff:
	$(MAKE) signoff-revision REVISION=base
	$(MAKE) signoff-revision REVISION=final

# SIGNOFF_ARGS: further arguments of the sign-off run, such as --record or -j 8
SIGNOFF_ARGS ?=
signoff-revision: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/synth.v
	signoff run signoff/urx_$(REVISION).toml -D build=$(BUILD) $(SIGNOFF_ARGS)
	$(MAKE) check-xprop check-xprop-netlist check-scan test-xprop-check test-xprop-check-final test-scan-check
	$(if $(filter final,$(REVISION)),$(MAKE) check-compare)

# CI: the flow through global placement, held to the floorplan targets
flow-ci: check-floorplan test-floorplan-check

# Stage inputs. A stage reruns when the content of its inputs or settings changes.
# The OpenROAD stages run in this order, each from the database of the one before.
flow_common = flow/common.tcl flow/rc.tcl
STAGES = floorplan pdn ties global_place scan resize detail_place cts global_route clock_skew detail_route eco antenna eco_incremental
synth_inputs = $(RTL_FILES) flow/synth.tcl flow/scan_flops.v flow/abc.script
synth_settings = $(CANCEL_MULTS) $(DEFINES) $(SYNTH_DELAY_PS)
floorplan_inputs = $(BUILD)/synth.v flow/floorplan.tcl $(flow_common)
floorplan_settings = $(UTILIZATION) $(HISTORY_CHANNEL_HEIGHT) $(CORE_WIDTH) $(CORE_HEIGHT)
pdn_inputs = $(BUILD)/floorplan.odb flow/pdn.tcl flow/channels.tcl $(flow_common)
ties_inputs = $(BUILD)/pdn.odb flow/ties.tcl $(flow_common)
global_place_inputs = $(BUILD)/ties.odb flow/global_place.tcl flow/clock_gates.tcl $(flow_common) $(SDC_FILES)
global_place_settings = $(PLACE_DENSITY) $(ESTIMATE_PLACE) $(SIGNAL_LAYERS) $(CLONE_GATES_AT) $(CLOCK_GATE_LOADS) $(CTS_CLUSTER_DIAMETER)
scan_inputs = $(BUILD)/global_place.odb flow/scan.tcl $(flow_common)
resize_inputs = $(BUILD)/scan.odb flow/resize.tcl flow/channels.tcl $(flow_common) $(SDC_FILES)
detail_place_inputs = $(BUILD)/resize.odb flow/detail_place.tcl $(flow_common) $(SDC_FILES)
cts_inputs = $(BUILD)/detail_place.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_tree.tcl $(flow_common) flow/channels.tcl $(SDC_FILES)
cts_settings = $(CLOCK_GATE_LOADS) $(CTS_CLUSTER_DIAMETER) $(CLOCK_REPEATER_DISTANCE) $(SRAM_CLOCK_ADVANCE) $(HOLD_MARGIN)
global_route_inputs = $(BUILD)/cts.odb flow/global_route.tcl flow/route_layers.tcl flow/sram_pins.tcl $(flow_common) $(SDC_FILES)
global_route_settings = $(HOLD_MARGIN) $(HOLD_MEND) $(GLOBAL_ROUTE_OVERFLOW) $(GLOBAL_ROUTE_ITERATIONS) $(GLOBAL_ROUTE_ROUNDS)
clock_skew_inputs = $(BUILD)/global_route.odb flow/clock_skew.tcl flow/clock_skew_repair.tcl flow/clock_skew_procs.tcl flow/clock_steps.tcl flow/eco_procs.tcl flow/route_layers.tcl $(flow_common) $(SDC_FILES)
clock_skew_settings = $(CLOCK_SKEW_MARGIN) $(HOLD_MARGIN) $(HOLD_MEND) $(GLOBAL_ROUTE_OVERFLOW) $(GLOBAL_ROUTE_ITERATIONS)
detail_route_inputs = $(BUILD)/$(ROUTE_FROM).odb flow/detail_route.tcl $(flow_common)
detail_route_settings = $(ROUTE_FROM)
eco_inputs = $(BUILD)/detail_route.odb $(BUILD)/detail_route.spef flow/eco.tcl flow/eco_procs.tcl flow/eco_common.tcl flow/eco_route.tcl flow/route_layers.tcl $(flow_common) $(SDC_FILES)
eco_settings = $(HOLD_MARGIN) $(ECO_ROUTE) $(ECO_SLEW_MARGIN) $(ECO_GLOBAL_REPAIR) $(GLOBAL_ROUTE_OVERFLOW) $(GLOBAL_ROUTE_ITERATIONS) $(ECO_INCREMENTAL_ITERATIONS)
antenna_inputs = $(BUILD)/eco.odb flow/antenna.tcl flow/eco_procs.tcl $(flow_common)
antenna_settings =
eco_incremental_inputs = $(BUILD)/antenna.odb $(BUILD)/antenna.spef flow/eco_incremental.tcl flow/eco_incremental_route.tcl flow/eco_incremental_procs.tcl flow/clock_steps.tcl flow/eco_procs.tcl flow/eco_common.tcl flow/route_layers.tcl $(flow_common) $(SDC_FILES)
eco_incremental_settings = $(HOLD_MARGIN) $(ECO_INCREMENTAL_CYCLES) $(ECO_INCREMENTAL_ROUNDS) $(ECO_INCREMENTAL_ITERATIONS)

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.stamp $(BUILD)/%_extract.stamp $(BUILD)/%.odb

$(BUILD)/synth.stamp $(STAGES:%=$(BUILD)/%.stamp): $(BUILD)/%.stamp: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo '$($*_settings)'; sha256sum $($*_inputs); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(YOSYS) -l $(BUILD)/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(BUILD)/synth.stat.txt

# Global and detailed routing, the latter in its own stage, the ECO and the antenna stage, take their own thread
# counts; each count is pinned, so that a run repeats exactly
stage_threads = $(if $(filter detail_route eco antenna eco_incremental,$(1)),$(ROUTE_THREADS),$(if $(filter global_route clock_skew,$(1)),$(GLOBAL_ROUTE_THREADS),$(THREADS)))

$(STAGES:%=$(BUILD)/%.odb): $(BUILD)/%.odb: $(BUILD)/%.stamp
	THREADS=$(call stage_threads,$*) openroad -no_splash -exit -threads $(call stage_threads,$*) flow/$*.tcl \
	  > $(BUILD)/$*.log 2>&1 || { tail -30 $(BUILD)/$*.log; exit 1; }

# Extracted parasitics of a routed database, extracted again when the content of the database or
# of the scripts changes. By their dates alone, a fresh checkout's scripts are newer than every
# database, and a new extraction differs in its date line, which would run the ECO stage again.
$(BUILD)/%_extract.stamp: $(BUILD)/%.odb flow/extract.tcl $(flow_common) FORCE
	@sha256sum $(BUILD)/$*.odb flow/extract.tcl $(flow_common) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%.spef: $(BUILD)/%_extract.stamp
	DB=$(BUILD)/$*.odb SPEF=$@ $(OPENROAD) flow/extract.tcl > $(BUILD)/$*_extract.log 2>&1 || { tail -30 $(BUILD)/$*_extract.log; exit 1; }

# Clock latency and skew at each corner, from the database after the tree
$(BUILD)/clock_%.rpt: $(BUILD)/%.odb scripts/clock_report.tcl flow/rc.tcl
	for corner in slow typ fast; do \
	  DB=$< CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clock_$*_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/clock_$*_$$corner.log >&2; exit 1; }; \
	  grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license" $(BUILD)/clock_$*_$$corner.log; \
	done > $@
	@cat $@

# The final database is the routed one after the ECO and antenna stages, or after the incremental
# cycles where there are any, and the GDS is streamed from its DEF
eco_last = $(if $(filter 0,$(ECO_INCREMENTAL_CYCLES)),antenna,eco_incremental)
$(BUILD)/final.odb: $(BUILD)/$(eco_last).odb
	cp $(BUILD)/$(eco_last).odb $@
	cp $(BUILD)/$(eco_last).def $(BUILD)/final.def

# Gate netlist of the final database, for the project's own checks
$(BUILD)/final.v: $(BUILD)/final.odb scripts/write_netlist.tcl
	DB=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(BUILD)/final_netlist.log 2>&1 || { tail -20 $(BUILD)/final_netlist.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd sram=$(SRAM_DIR) > $(BUILD)/gds.log 2>&1 || { tail -30 $(BUILD)/gds.log; exit 1; }

# Utilization by both formulas, and the density of each channel and the spine
$(BUILD)/utilization_%.rpt: $(BUILD)/%_place.odb scripts/utilization.tcl flow/channels.tcl
	DB=$< $(OPENROAD) scripts/utilization.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^license" $@.log > $@
	@cat $@

# Floorplan check on the globally placed design, and once on a bad copy that it must reject.
# A constraint that matches nothing stops CI too.
check-floorplan: $(BUILD)/global_place.odb $(BUILD)/utilization_global.rpt
	@if grep -E "STA-[0-9]+.*not found" $(BUILD)/global_place.log; then echo "a constraint matches nothing"; exit 1; fi
	DB=$(BUILD)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

test-floorplan-check: $(BUILD)/global_place.odb
	DB=$(BUILD)/global_place.odb BAD_DB=$(BUILD)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad.tcl \
	  > $(BUILD)/floorplan_bad.log 2>&1 || { tail -20 $(BUILD)/floorplan_bad.log; exit 1; }
	@if DB=$(BUILD)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad_check.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	  grep FAIL $(BUILD)/floorplan_bad_check.log; echo "floorplan check rejected the bad floorplan"; \
	fi

# Layout pictures
images: $(BUILD)/final.odb
	DB=$< IMAGE=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/layout_image.tcl \
	  > $(BUILD)/images.log 2>&1

clean:
	rm -rf $(BUILD)

# Own checks and CI
include checks.mk

# Hand-off views of the final database
include handoff.mk
