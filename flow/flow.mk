# Implementation flow for jtx_lane and jtx_top, from RTL to GDS and hand-off views

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD ?= build
FLOW_DIR := flow
export FLOW_HOME NUM_CORES BUILD FLOW_DIR

FLOW_STAGES := synth floorplan pdn global_place place cts global_route route eco patch final
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk

.PHONY: $(addprefix lane-,$(FLOW_STAGES) views image check check-reject esc-counts probe-tree) \
        $(addprefix top-,$(FLOW_STAGES) views image check) flow-counts ci-flow FORCE

ifndef FLOW_BLOCK

# Public targets
$(addprefix lane-,$(FLOW_STAGES) views image check check-reject esc-counts probe-tree):
	@$(FLOW_MAKE) FLOW_BLOCK=jtx_lane $(patsubst lane-%,%,$@)

# The top is built against the lane's abstract and timing views. These come from the
# lane's final database unless VIEW_STAGE names another (CI passes place).
top-synth:
	@$(FLOW_MAKE) FLOW_BLOCK=jtx_top synth

$(addprefix top-,$(filter-out synth,$(FLOW_STAGES)) views image check): lane-views
	@$(FLOW_MAKE) FLOW_BLOCK=jtx_top $(patsubst top-%,%,$@)

# Cell counts by unit for both levels and the lane's escape widths
flow-counts: lane-synth top-synth lane-esc-counts
	tclsh $(FLOW_DIR)/lib/cell_counts.tcl $(BUILD) > runs/synthesis_cells.rst

# CI subset: the lane through global placement, with its constraint, log and floorplan checks.
# Timing-driven global placement is left out to keep it near 15 minutes on 4 threads, as CI
# judges constraints, macros, supplies and the floorplan rather than slack.
ci-flow:
	@$(FLOW_MAKE) FLOW_BLOCK=jtx_lane GPL_TIMING_DRIVEN=0 check check-reject

else

include $(FLOW_DIR)/$(FLOW_BLOCK)/config.mk

DESIGN_JSON ?= designs/$(FLOW_BLOCK).json
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
RUN_DIR := $(BUILD)/$(FLOW_BLOCK)
BLOCK_DIR := $(FLOW_DIR)/$(FLOW_BLOCK)
CORNERS := slow
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_COUNT_ONLY := 0
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/$(block).lef \
                 $(BUILD)/$(block)/views/$(block)_slow.lib $(BUILD)/$(block)/views/$(block)_fast.lib)
LIB := $(FLOW_DIR)/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
empty :=
space := $(empty) $(empty)

SYNTH_VARIABLES := DESIGN_NAME CLOCK_PERIOD MACROS DONT_USE_CELLS SYNTH_FLATTEN_MODULES \
                   SYNTH_BLACKBOXES SYNTH_PARAMETERS
FLOORPLAN_VARIABLES := CORNERS VT_FLAVORS BLOCKS CORE_UTILIZATION ASPECT_RATIO CELL_GROWTH \
                       HOLD_BUFFERS_PER_SRAM_INPUT CORE_MARGIN SRAM_CHANNEL MACRO_HALO PIN_LAYER CLOCK_PIN_LAYER \
                       LANE_CHANNEL SPINE_HEIGHT DIE_MARGIN REGION_DENSITY EDGE_REGION_WIDTH REPEATER_STRIP \
                       WEST_REGION_CELLS EAST_REGION_CELLS MIDDLE_REGION_CELLS SCAN_ENABLE
PDN_VARIABLES := VT_FLAVORS POWER_PIN_LAYER MACRO_HALO
PLACE_VARIABLES := CORNERS VT_FLAVORS PLACE_DENSITY GPL_ROUTABILITY_DRIVEN GPL_TIMING_DRIVEN SCAN_CHAINS BLOCK_SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Clock tree and routing
# From the tree on, repair and reports see the slow and the fast corner together.
CLOSING_CORNERS ?= slow fast
MIN_CLOCK_ROUTING_LAYER ?= M4
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 10
ROUTING_ADJUSTMENT ?= 0.25
DETAILED_ROUTE_WNS_FLOOR ?= -20
DETAILED_ROUTE_ITERATIONS ?= 64
GDS_ALLOW_EMPTY ?= $(subst $(space),|,$(strip $(foreach macro,$(MACROS),\
                     $(if $(wildcard $(PLATFORM_DIR)/gds/$(macro).gds),,$(macro)))))
VIEW_STAGE ?= final
CTS_VARIABLES := CLOSING_CORNERS VT_FLAVORS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
                 SETUP_MARGIN HOLD_MARGIN
ROUTE_VARIABLES := $(CTS_VARIABLES) ROUTING_ADJUSTMENT DETAILED_ROUTE_WNS_FLOOR DETAILED_ROUTE_ITERATIONS
# ECO on the routed block: rounds of repair on its own extraction, then incremental routing.
# Clock pins over ECO_CLOCK_SLEW ps at the slow corner get a larger driver.
ECO_ROUNDS ?= 1
ECO_SETUP_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10
ECO_CLOCK_SLEW ?= 65
# Wires that come off before the round's detailed route: all, or only the touched nets'
ECO_REROUTE ?= all
ECO_VARIABLES := $(ROUTE_VARIABLES) ECO_ROUNDS ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW ECO_REROUTE
FINAL_FROM ?= eco
# Corners that the final stage's swaps and report load; sign-off also judges TT
FINAL_CORNERS ?= $(CLOSING_CORNERS)

export DESIGN_NAME SDC_FILE CLOCK_PERIOD MACROS BLOCKS RUN_DIR BLOCK_DIR CORNERS DONT_USE_CELLS \
       SYNTH_COUNT_ONLY RTL_FILES $(SYNTH_VARIABLES) $(FLOORPLAN_VARIABLES) $(PDN_VARIABLES) \
       $(PLACE_VARIABLES) $(ECO_VARIABLES) SCAN_ENABLE VIEW_STAGE FINAL_FROM

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# A stage reruns only when the contents of its inputs or its settings change. Its stamp
# holds their hashes and is rewritten only when they differ, so a touched file costs nothing.
define stamp
	@mkdir -p $(@D)
	@( sha256sum $(1); $(foreach variable,$(2),echo '$(variable)=$($(variable))';) ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run
	@mkdir -p $(RUN_DIR)/logs
	@echo "$(FLOW_BLOCK): $(1)"
	@$(2) > $(RUN_DIR)/logs/$(1).log 2>&1 || { tail -40 $(RUN_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: $(FLOW_STAGES) views image check check-reject esc-counts probe-tree probe-cts probe-eco probe-cts-gates probe-gate-lead probe-trunk probe-ir

synth: $(RUN_DIR)/synth.v
floorplan: $(RUN_DIR)/floorplan.odb
pdn: $(RUN_DIR)/pdn.odb
global_place: $(RUN_DIR)/global_place.odb
place: $(RUN_DIR)/place.odb
cts: $(RUN_DIR)/cts.odb
global_route: $(RUN_DIR)/global_route.odb
route: $(RUN_DIR)/route.odb
eco: $(RUN_DIR)/eco.odb
patch: $(RUN_DIR)/patch.odb
final: $(RUN_DIR)/final.gds
views: $(RUN_DIR)/views/$(DESIGN_NAME).lef
image: $(RUN_DIR)/images/$(DESIGN_NAME)_route.png

# Clock tree probe on the placed block (scripts/lane_tree_probe.tcl,
# scripts/top_tree_probe.tcl): the builder's tree with other arguments, gate splits or
# gate cells, before any balancing; it saves nothing. It reads the placed database as it
# stands and rebuilds nothing (FLOW_BLOCK=jtx_top probe-tree for the top).
ifeq ($(FLOW_BLOCK),jtx_lane)
PROBE_ARGS ?= -sink_clustering_size 30 -sink_clustering_max_diameter 60
PROBE_GATE_SINKS ?= 250
else
PROBE_ARGS ?=
PROBE_GATE_SINKS ?= 0
endif
PROBE_ICG ?= ICGx2_ASAP7_75t_SL
PROBE_GATE_DRIVE ?= 0
probe-tree:
	@test -f $(RUN_DIR)/place.odb || { echo "probe-tree: no $(RUN_DIR)/place.odb"; exit 1; }
	env CORNERS=slow PROBE_ARGS="$(PROBE_ARGS)" PROBE_GATE_SINKS=$(PROBE_GATE_SINKS) PROBE_ICG=$(PROBE_ICG) PROBE_GATE_DRIVE=$(PROBE_GATE_DRIVE) \
	  $(OPENROAD) scripts/$(patsubst jtx_%,%,$(FLOW_BLOCK))_tree_probe.tcl

# Top clock stage probe (scripts/top_cts_probe.tcl): the stage's hook (PROBE_HOOK) on the
# placed top up to legalisation, timing before repair, then the registers' and lane pins'
# clock arrivals at each corner (scripts/clock_spread.py). It rebuilds nothing, and writes
# the hook's intermediate databases to the run folder, so give it a BUILD of its own.
PROBE_HOOK ?= $(BLOCK_DIR)/cts.tcl
probe-cts:
	@test -f $(RUN_DIR)/place.odb || { echo "probe-cts: no $(RUN_DIR)/place.odb"; exit 1; }
	@mkdir -p $(RUN_DIR)/logs
	env CORNERS="$(CLOSING_CORNERS)" PROBE_HOOK=$(PROBE_HOOK) $(OPENROAD) scripts/top_cts_probe.tcl \
	  > $(RUN_DIR)/logs/probe_cts.log 2>&1 || { tail -20 $(RUN_DIR)/logs/probe_cts.log; exit 1; }
	@grep '^cts:\|^probe:' $(RUN_DIR)/logs/probe_cts.log
	for corner in slow fast; do \
	  env CORNERS=$$corner CLOCK_ODB=$(RUN_DIR)/probe_cts.odb CLOCK_TSV=$(RUN_DIR)/probe_cts_$$corner.tsv \
	    $(OPENROAD) $(BLOCK_DIR)/clock_arrivals.tcl > $(RUN_DIR)/logs/probe_cts_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/clock_spread.py $(RUN_DIR)/probe_cts_slow.tsv $(RUN_DIR)/probe_cts_fast.tsv

# Gate-drive probe (scripts/gate_drive_hook.py): probe-cts with a variant of the top's hook
# in which each spine gate, of GATE_MASTER and split at GATE_SINKS registers, drives its
# registers itself; then each gate's lead over its registers (scripts/gate_lead.tcl).
# probe-gate-lead reads the same figures from the last probe-cts of a run folder.
GATE_MASTER ?= ICGx5_ASAP7_75t_SL
GATE_SINKS ?= 24
probe-cts-gates:
	@mkdir -p $(RUN_DIR)
	python3 scripts/gate_drive_hook.py $(BLOCK_DIR)/cts.tcl $(RUN_DIR)/cts_gate_drive.tcl $(GATE_MASTER) $(GATE_SINKS)
	@$(FLOW_MAKE) FLOW_BLOCK=$(FLOW_BLOCK) PROBE_HOOK=$(RUN_DIR)/cts_gate_drive.tcl probe-cts
	@$(FLOW_MAKE) FLOW_BLOCK=$(FLOW_BLOCK) probe-gate-lead

probe-gate-lead:
	@test -f $(RUN_DIR)/probe_cts.odb || { echo "probe-gate-lead: no $(RUN_DIR)/probe_cts.odb"; exit 1; }
	env CORNERS=slow CLOCK_ODB=$(RUN_DIR)/probe_cts.odb LEAD_TSV=$(RUN_DIR)/gate_lead.tsv \
	  $(OPENROAD) scripts/gate_lead.tcl > $(RUN_DIR)/logs/gate_lead.log 2>&1 || { tail -20 $(RUN_DIR)/logs/gate_lead.log; exit 1; }
	@grep '^gate lead' $(RUN_DIR)/logs/gate_lead.log

# Trunk probe on the placed top (scripts/top_trunk_probe.tcl): the lanes' clk pin arrival
# for each trunk of PROBE_TRUNKS (repeater, root, largest spacing in um, wire layer). It
# saves nothing.
PROBE_TRUNKS ?= {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L 150 M5}
probe-trunk:
	@test -f $(RUN_DIR)/place.odb || { echo "probe-trunk: no $(RUN_DIR)/place.odb"; exit 1; }
	@mkdir -p $(RUN_DIR)/logs
	env CORNERS=slow PROBE_TRUNKS="$(PROBE_TRUNKS)" $(OPENROAD) scripts/top_trunk_probe.tcl \
	  > $(RUN_DIR)/logs/probe_trunk.log 2>&1 || { tail -20 $(RUN_DIR)/logs/probe_trunk.log; exit 1; }
	@grep '^probe' $(RUN_DIR)/logs/probe_trunk.log

# IR probe (scripts/top_ir_probe.tcl, scripts/lane_ir_probe.tcl): the flow's static IR
# estimate. At the top, on the placed top with other M8 and M9 strap pitches and M7 strap
# widths; at the lane, on the lane at PROBE_STAGE with each SRAM at PROBE_SRAM_MW. It saves
# nothing.
PROBE_MESH_PITCH ?= 10.8
PROBE_M7_WIDTH ?= 0.544
PROBE_M7_PITCH ?= 5.4
PROBE_MESH_WIDTH ?= 2.0
PROBE_NETS ?= VDD
PROBE_STAGE ?= place
PROBE_SRAM_MW ?= 6.0
probe-ir:
	@test -f $(RUN_DIR)/$(PROBE_STAGE).odb || { echo "probe-ir: no $(RUN_DIR)/$(PROBE_STAGE).odb"; exit 1; }
	@mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/ir $(RUN_DIR)/reports
	env CORNERS=slow PROBE_MESH_PITCH=$(PROBE_MESH_PITCH) PROBE_MESH_WIDTH=$(PROBE_MESH_WIDTH) PROBE_M7_WIDTH=$(PROBE_M7_WIDTH) PROBE_M7_PITCH=$(PROBE_M7_PITCH) PROBE_NETS="$(PROBE_NETS)" \
	  PROBE_STAGE=$(PROBE_STAGE) PROBE_SRAM_MW=$(PROBE_SRAM_MW) \
	  $(OPENROAD) scripts/$(patsubst jtx_%,%,$(FLOW_BLOCK))_ir_probe.tcl > $(RUN_DIR)/logs/probe_ir.log 2>&1 || { tail -20 $(RUN_DIR)/logs/probe_ir.log; exit 1; }
	@grep '^probe\|^bumps\|Net  \|Worstcase\|Percentage\|^Total' $(RUN_DIR)/logs/probe_ir.log

# ECO probe on the routed block (scripts/top_eco_probe.tcl): the ECO stage's first round up
# to its detailed route, on eco.odb and eco.spef in the run folder. It saves nothing.
# Extra options of the probe's hold repair, for example -max_buffer_percent 100, and the
# spine clock rebalance on routed arrivals (scripts/clock_rebalance.tcl) ahead of repair
PROBE_HOLD_ARGS ?=
PROBE_HOLD_CALLS ?= 1
PROBE_CLOCK_REBALANCE ?= 0
PROBE_GATE_SKEW ?= 0
probe-eco:
	@test -f $(RUN_DIR)/eco.odb -a -f $(RUN_DIR)/eco.spef || { echo "probe-eco: no $(RUN_DIR)/eco.odb or eco.spef"; exit 1; }
	@mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	env CORNERS="$(CLOSING_CORNERS)" PROBE_HOLD_ARGS="$(PROBE_HOLD_ARGS)" PROBE_CLOCK_REBALANCE=$(PROBE_CLOCK_REBALANCE) PROBE_HOLD_CALLS=$(PROBE_HOLD_CALLS) PROBE_GATE_SKEW=$(PROBE_GATE_SKEW) $(OPENROAD) scripts/top_eco_probe.tcl > $(RUN_DIR)/logs/probe_eco.log 2>&1 \
	  || { tail -20 $(RUN_DIR)/logs/probe_eco.log; exit 1; }
	@grep '^probe\|^eco hook' $(RUN_DIR)/logs/probe_eco.log

# Synthesis
$(RUN_DIR)/synth.stamp: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(LIB)/synth.tcl,$(SYNTH_VARIABLES))

$(RUN_DIR)/synth.v: $(RUN_DIR)/synth.stamp
	$(call run,synth,yosys -c $(LIB)/synth.tcl)

# Floorplan, taps and scan flops
$(RUN_DIR)/floorplan.stamp: $(RUN_DIR)/synth.v $(BLOCK_VIEWS) FORCE
	$(call stamp,$(RUN_DIR)/synth.v $(RUN_DIR)/units.tsv $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl \
	  $(LIB)/floorplan.tcl $(LIB)/scan.tcl $(BLOCK_DIR)/floorplan.tcl,$(FLOORPLAN_VARIABLES))

$(RUN_DIR)/floorplan.odb: $(RUN_DIR)/floorplan.stamp
	$(call run,floorplan,$(OPENROAD) $(LIB)/floorplan.tcl)

# Power grid
$(RUN_DIR)/pdn.stamp: $(RUN_DIR)/floorplan.odb FORCE
	$(call stamp,$(RUN_DIR)/floorplan.odb $(SDC_FILE) $(LIB)/setup.tcl $(LIB)/pdn.tcl $(BLOCK_DIR)/pdn.tcl,$(PDN_VARIABLES))

$(RUN_DIR)/pdn.odb: $(RUN_DIR)/pdn.stamp
	$(call run,pdn,$(OPENROAD) $(LIB)/pdn.tcl)

# Global placement and scan chains
$(RUN_DIR)/global_place.stamp: $(RUN_DIR)/pdn.odb FORCE
	$(call stamp,$(RUN_DIR)/pdn.odb $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl $(LIB)/global_place.tcl \
	  $(LIB)/scan.tcl,$(PLACE_VARIABLES))

$(RUN_DIR)/global_place.odb: $(RUN_DIR)/global_place.stamp
	$(call run,global_place,$(OPENROAD) $(LIB)/global_place.tcl)

# Port buffers, repair and legalization
$(RUN_DIR)/place.stamp: $(RUN_DIR)/global_place.odb FORCE
	$(call stamp,$(RUN_DIR)/global_place.odb $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl $(LIB)/place.tcl \
	  $(LIB)/report.tcl,$(PLACE_VARIABLES))

$(RUN_DIR)/place.odb: $(RUN_DIR)/place.stamp
	$(call run,place,$(OPENROAD) $(LIB)/place.tcl)

# Clock tree, with setup and hold repair at both corners
$(RUN_DIR)/cts.stamp: $(RUN_DIR)/place.odb FORCE
	$(call stamp,$(RUN_DIR)/place.odb $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl $(LIB)/report.tcl \
	  $(LIB)/clocks.tcl $(LIB)/cts.tcl $(LIB)/hold_repair.tcl $(wildcard $(BLOCK_DIR)/cts.tcl),$(CTS_VARIABLES))

$(RUN_DIR)/cts.odb: $(RUN_DIR)/cts.stamp
	$(call run,cts,env CORNERS="$(CLOSING_CORNERS)" $(OPENROAD) $(LIB)/cts.tcl)

# Global route and repair on its parasitics. It stops on overflow or on setup too far
# from closure, so that detailed routing starts only from a clean global route.
$(RUN_DIR)/global_route.stamp: $(RUN_DIR)/cts.odb FORCE
	$(call stamp,$(RUN_DIR)/cts.odb $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl $(LIB)/report.tcl \
	  $(LIB)/clocks.tcl $(LIB)/global_route.tcl $(LIB)/hold_repair.tcl $(wildcard $(BLOCK_DIR)/global_route.tcl),$(ROUTE_VARIABLES))

$(RUN_DIR)/global_route.odb: $(RUN_DIR)/global_route.stamp
	$(call run,global_route,env CORNERS="$(CLOSING_CORNERS)" $(OPENROAD) $(LIB)/global_route.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(RUN_DIR)/logs/global_route.log \
	  > $(RUN_DIR)/reports/global_route_usage.rpt

# Detailed route, antenna check and fill
$(RUN_DIR)/route.stamp: $(RUN_DIR)/global_route.odb FORCE
	$(call stamp,$(RUN_DIR)/global_route.odb $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl \
	  $(LIB)/route.tcl $(wildcard $(BLOCK_DIR)/route.tcl),$(ROUTE_VARIABLES))

$(RUN_DIR)/route.odb: $(RUN_DIR)/route.stamp
	$(call run,route,env CORNERS="$(CLOSING_CORNERS)" $(OPENROAD) $(LIB)/route.tcl)

# ECO on the routed block's own extraction
$(RUN_DIR)/eco.stamp: $(RUN_DIR)/route.odb FORCE
	$(call stamp,$(RUN_DIR)/route.odb $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl $(LIB)/report.tcl \
	  $(LIB)/clocks.tcl $(LIB)/eco.tcl $(LIB)/hold_repair.tcl $(wildcard $(BLOCK_DIR)/eco.tcl),$(ECO_VARIABLES))

$(RUN_DIR)/eco.odb: $(RUN_DIR)/eco.stamp
	$(call run,eco,env CORNERS="$(CLOSING_CORNERS)" $(OPENROAD) $(LIB)/eco.tcl)

# Slew and capacitance repair on the ECO stage's routed block, rerouting only the touched
# nets (flow/lib/patch.tcl). The final stage starts from FINAL_FROM: eco, or patch where a
# block's configuration names it.
$(RUN_DIR)/patch.stamp: $(RUN_DIR)/eco.odb FORCE
	$(call stamp,$(RUN_DIR)/eco.odb $(RUN_DIR)/eco.spef $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl \
	  $(LIB)/report.tcl $(LIB)/clocks.tcl $(LIB)/patch.tcl,$(ROUTE_VARIABLES) ECO_SLEW_MARGIN)

$(RUN_DIR)/patch.odb: $(RUN_DIR)/patch.stamp
	$(call run,patch,env CORNERS="$(CLOSING_CORNERS)" $(OPENROAD) $(LIB)/patch.tcl)

# Final database, netlist and DEF, then the GDS streamed by KLayout. The kit's cells come
# from its GDS. A macro without one (GDS_ALLOW_EMPTY) stays an empty cell of its name.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
            $(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/$(block).lef)
KIT_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
           $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final.gds)

$(RUN_DIR)/final.stamp: $(RUN_DIR)/$(FINAL_FROM).odb FORCE
	$(call stamp,$(RUN_DIR)/$(FINAL_FROM).odb $(SDC_FILE) $(BLOCK_VIEWS) $(LIB)/setup.tcl $(LIB)/report.tcl \
	  $(LIB)/clocks.tcl $(LIB)/final.tcl $(wildcard $(BLOCK_DIR)/final.tcl) \
	  $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final.gds),FINAL_CORNERS GDS_ALLOW_EMPTY FINAL_FROM)

$(RUN_DIR)/final.odb: $(RUN_DIR)/final.stamp
	$(call run,final,env CORNERS="$(FINAL_CORNERS)" $(OPENROAD) $(LIB)/final.tcl)

# The technology file's LEF paths count from the DEF's folder. Streamed with paths that
# do not resolve, the GDS loses its vias with a warning only.
$(RUN_DIR)/final.gds: $(RUN_DIR)/final.odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(RUN_DIR)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(RUN_DIR)
	$(call run,gds,env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RUN_DIR)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(RUN_DIR)/final.tmp.gds -rd tech_file=$(RUN_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@grep -i "warning\|error" $(RUN_DIR)/logs/gds.log || true
	@mv -f $(RUN_DIR)/final.tmp.gds $(RUN_DIR)/final.gds

# Hand-off views from one stage's database: netlist, SDC and SPEF, then the abstract and
# a timing model for each corner, each in a session of its own. With several corners
# loaded, every model would get the slow corner's clock-to-output.
$(RUN_DIR)/views.stamp: $(RUN_DIR)/$(VIEW_STAGE).odb FORCE
	$(call stamp,$(RUN_DIR)/$(VIEW_STAGE).odb $(SDC_FILE) $(LIB)/setup.tcl $(LIB)/views.tcl,VIEW_STAGE)

$(RUN_DIR)/views/$(DESIGN_NAME).lef: $(RUN_DIR)/views.stamp
	$(call run,views_netlist,env CORNERS=slow VIEW_PART=netlist $(OPENROAD) $(LIB)/views.tcl)
	$(call run,views_slow,env CORNERS=slow VIEW_PART=slow $(OPENROAD) $(LIB)/views.tcl)
	$(call run,views_fast,env CORNERS=fast VIEW_PART=fast $(OPENROAD) $(LIB)/views.tcl)
	$(call run,views_typical,env CORNERS=typical VIEW_PART=typical $(OPENROAD) $(LIB)/views.tcl)
	$(call run,views_lef,env VIEW_PART=abstract $(OPENROAD) $(LIB)/views.tcl)

# Picture of the routed block
$(RUN_DIR)/images/$(DESIGN_NAME)_route.png: $(RUN_DIR)/$(FINAL_FROM).odb scripts/layout_dump.tcl scripts/layout_image.py
	@mkdir -p $(RUN_DIR)/images
	$(call run,image,env IMAGE_ODB=$< IMAGE_TSV=$(RUN_DIR)/images/$(DESIGN_NAME)_route.tsv \
	  openroad -no_init -no_splash -exit scripts/layout_dump.tcl)
	python3 scripts/layout_image.py $(RUN_DIR)/images/$(DESIGN_NAME)_route.tsv $@

# Constraints, logs and floorplan of the placed block
check: $(RUN_DIR)/place.odb
	$(call run,check_constraints,$(OPENROAD) $(LIB)/check_constraints.tcl)
	@tclsh $(LIB)/check_logs.tcl $(RUN_DIR)/logs/synth.log $(RUN_DIR)/logs/floorplan.log \
	  $(RUN_DIR)/logs/pdn.log $(RUN_DIR)/logs/global_place.log $(RUN_DIR)/logs/place.log \
	  $(RUN_DIR)/logs/check_constraints.log
	$(call run,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	@cat $(RUN_DIR)/reports/check_floorplan_place.rpt

# The floorplan check must reject a placed lane with known faults
check-reject: $(RUN_DIR)/place.odb
	$(call run,bad_floorplan,$(OPENROAD) tests/cases/bad_floorplan.tcl)
	@if CHECK_ODB=$(RUN_DIR)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(RUN_DIR)/logs/check_reject.log 2>&1; then \
	  echo "check_floorplan passed a faulty floorplan"; exit 1; fi
	@grep "^FAIL" $(RUN_DIR)/logs/check_reject.log
	@for fault in "not upright" "clk is on the south side" "chain .* splits or ends" "scan flops on no chain"; do \
	  grep -q "$$fault" $(RUN_DIR)/logs/check_reject.log || { echo "missed: $$fault"; exit 1; }; done
	@echo "check_floorplan rejects the faulty floorplan"

# Cells at each escape width, counted without building a netlist
esc-counts:
	@for bytes in 8 12 16; do \
	  mkdir -p $(RUN_DIR)/esc_$$bytes/logs; \
	  echo "$(FLOW_BLOCK): synthesis count at ESC_BYTES=$$bytes"; \
	  env RUN_DIR=$(RUN_DIR)/esc_$$bytes SYNTH_PARAMETERS=ESC_BYTES=$$bytes SYNTH_COUNT_ONLY=1 \
	    yosys -c $(LIB)/synth.tcl > $(RUN_DIR)/esc_$$bytes/logs/synth.log 2>&1 || exit 1; \
	done

endif

FORCE:
