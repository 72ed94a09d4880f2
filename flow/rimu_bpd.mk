# ==========================================================================
#  rimu_bpd.mk : top-level stages, synthesis to placement
# ==========================================================================

include tools/top.mk

TOP     := rimu_bpd
TOP_DIR := $(BUILD)/$(TOP)
TOP_SDC := constraints/$(TOP).sdc

# The RTL list is the design description's, in its order.
TOP_JSON := designs/$(TOP).json
TOP_RTL  := $(foreach pattern,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)),$(sort $(wildcard $(pattern))))

TOP_FLOW := flow/lib/flow.tcl flow/$(TOP)/setup.tcl

# Asynchronous-reset and falling-edge flops stay usable here: the TAP and
# the reset synchronizers need them and are kept out of the scan chains.
# Layout keeps to the cells of synthesis from placement on, but may size
# the scan flops.
TOP_DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*
TOP_LAYOUT_DONT_USE := $(filter-out SDF*,$(TOP_DONT_USE))

# Layout results repeat exactly only at a fixed thread count. The top's
# layout of record was made on six.
TOP_THREADS ?= 6
$(TOP_DIR)/%: PNR_THREADS := $(TOP_THREADS)

# --------------------------------------------------------------------------
#  Engine views
# --------------------------------------------------------------------------
# The top is made with the routed engine's views from the floorplan on, so
# that the whole layout has the abstract and models that sign-off reads.
# They are taken whenever they exist, and always for a goal beyond
# placement, which then builds the engine first. Without them, as in CI,
# the top is placed against an abstract and timing models written from the
# placed engine, one session a corner. Its size and pins are fixed by the
# engine's floorplan, so only the timing is early.
TOP_ROUTED_VIEWS := $(BUILD)/rimu_engine/views
TOP_ROUTED_GOALS := cts-top route-top gds-top signoff-top signoff-layout-top bumps-top
TOP_ENGINE_VIEWS ?= $(if $(or $(filter $(TOP_ROUTED_GOALS),$(MAKECMDGOALS)),$(wildcard $(TOP_ROUTED_VIEWS)/rimu_engine.lef)),$(TOP_ROUTED_VIEWS),$(TOP_DIR)/engine_views)
TOP_ENGINE_LEF   := $(TOP_ENGINE_VIEWS)/rimu_engine.lef
TOP_ENGINE_LIB   := $(TOP_ENGINE_VIEWS)/rimu_engine_slow.lib

ENGINE_VIEW_ENV = DESIGN=rimu_engine BUILD_DIR=$(BUILD)/rimu_engine SDC_FILE=constraints/rimu_engine.sdc \
    RIMU_MODE=func VIEWS_DIR=$(TOP_DIR)/engine_views \
    TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' RC_FILE=$(RC_FILE)

$(TOP_DIR)/engine_views.key: $(BUILD)/rimu_engine/3_place.odb constraints/rimu_engine.sdc flow/$(TOP)/engine_views.tcl \
        $(TOP_FLOW) $(LAYOUT_EXTRAS) FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(CELL_LEFS) $(MACRO_LEFS))

$(TOP_DIR)/engine_views/rimu_engine.lef $(TOP_DIR)/engine_views/rimu_engine_slow.lib \
$(TOP_DIR)/engine_views/rimu_engine_typical.lib $(TOP_DIR)/engine_views/rimu_engine_fast.lib &: $(TOP_DIR)/engine_views.key
	@mkdir -p $(TOP_DIR)/engine_views $(TOP_DIR)/logs
	$(ENGINE_VIEW_ENV) CORNER=slow LIB_FILES='$(SS_LIBS)' $(PNR_RUN) flow/$(TOP)/engine_views.tcl \
	    > $(TOP_DIR)/logs/engine_views_slow.log 2>&1 || { tail -30 $(TOP_DIR)/logs/engine_views_slow.log; exit 1; }
	$(ENGINE_VIEW_ENV) CORNER=typical LIB_FILES='$(TT_LIBS)' $(PNR_RUN) flow/$(TOP)/engine_views.tcl \
	    > $(TOP_DIR)/logs/engine_views_typical.log 2>&1 || { tail -30 $(TOP_DIR)/logs/engine_views_typical.log; exit 1; }
	$(ENGINE_VIEW_ENV) CORNER=fast LIB_FILES='$(FF_LIBS)' $(PNR_RUN) flow/$(TOP)/engine_views.tcl \
	    > $(TOP_DIR)/logs/engine_views_fast.log 2>&1 || { tail -30 $(TOP_DIR)/logs/engine_views_fast.log; exit 1; }

# --------------------------------------------------------------------------
#  Environment of every stage
# --------------------------------------------------------------------------
TOP_ENV = \
    DESIGN=$(TOP) \
    BUILD_DIR=$(TOP_DIR) \
    REPORT_DIR=$(TOP_DIR)/reports \
    SDC_FILE=$(TOP_SDC) \
    RIMU_MODE=func \
    SDC_HELPER_DIR=/opt/signoff \
    TECH_LEF='$(TECH_LEF)' \
    CELL_LEFS='$(CELL_LEFS)' \
    MACRO_LEFS='$(TOP_ENGINE_LEF)' \
    LIB_FILES='$(call cell_libs,SS) $(TOP_ENGINE_LIB)' \
    RC_FILE=$(RC_FILE) \
    TRACKS_FILE=$(TRACKS_FILE)

# $(call top_stage,SCRIPT,LOG,EXTRA_ENV)
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) $(3) $(PNR_RUN) flow/$(TOP)/$(1) > $(TOP_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }
	@tail -12 $(TOP_DIR)/logs/$(2).log
endef

# --------------------------------------------------------------------------
#  1. Synthesis
# --------------------------------------------------------------------------
# The engine is hardened apart, so synthesis keeps it as a black box.
$(TOP_DIR)/1_synth.key: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/top.mk FORCE
	$(call write_key,$(filter-out FORCE,$^),$(SYNTH_VERSION) $(call cell_libs,SS) $(TOP_DONT_USE) $(SYNTH_EFFORT))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.key
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) LIB_FILES='$(call cell_libs,SS)' NETLIST=$@ RTL_FILES='$(TOP_RTL)' RTL_INCLUDE='' \
	    DONT_USE='$(TOP_DONT_USE)' THREADS=$(TOP_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(TOP_SYNTH_RUN) > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAULTS)' $(TOP_DIR)/logs/1_synth.log; then \
	    echo "synthesis: the constraints did not apply cleanly"; rm -f $@; exit 1; fi
	@grep -E '$(SYNTH_SUMMARY)' $(TOP_DIR)/logs/1_synth.log || true

# --------------------------------------------------------------------------
#  2. Floorplan and power grid
# --------------------------------------------------------------------------
$(TOP_DIR)/2_1_floorplan.key: $(TOP_DIR)/1_synth.v $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB) $(TOP_SDC) $(TOP_FLOW) $(LAYOUT_EXTRAS) \
        flow/$(TOP)/floorplan.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(call cell_libs,SS) $(CELL_LEFS))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.key
	$(call top_stage,floorplan.tcl,2_1_floorplan)

$(TOP_DIR)/2_2_pdn.key: $(TOP_DIR)/2_1_floorplan.odb $(TOP_SDC) $(TOP_FLOW) $(LAYOUT_EXTRAS) flow/$(TOP)/pdn.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION))

$(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/2_2_pdn.def &: $(TOP_DIR)/2_2_pdn.key
	$(call top_stage,pdn.tcl,2_2_pdn)

# --------------------------------------------------------------------------
#  3. Placement
# --------------------------------------------------------------------------
$(TOP_DIR)/3_1_gplace.key: $(TOP_DIR)/2_2_pdn.odb $(TOP_SDC) $(TOP_ENGINE_LIB) $(TOP_FLOW) $(LAYOUT_EXTRAS) \
        flow/$(TOP)/place.tcl flow/$(TOP)/scan_chains.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(TOP_LAYOUT_DONT_USE))

$(TOP_DIR)/3_1_gplace.odb: $(TOP_DIR)/3_1_gplace.key
	$(call top_stage,place.tcl,3_1_gplace,PLACE_STEP=global DONT_USE='$(TOP_LAYOUT_DONT_USE)')

$(TOP_DIR)/3_place.key: $(TOP_DIR)/3_1_gplace.odb $(TOP_SDC) $(TOP_ENGINE_LIB) $(TOP_FLOW) $(LAYOUT_EXTRAS) flow/$(TOP)/place.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(TOP_LAYOUT_DONT_USE))

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(TOP_DIR)/3_place.key
	$(call top_stage,place.tcl,3_place,PLACE_STEP=detail DONT_USE='$(TOP_LAYOUT_DONT_USE)')

# Pictures of a DEF, keyed on the DEF, the engine's abstract and the viewer
TOP_PICTURE_SETTINGS = $(VIEWER_VERSION) $(TECH_LEF) $(CELL_LEFS)

$(TOP_DIR)/3_place_picture.key: $(TOP_DIR)/3_place.def $(TOP_ENGINE_LEF) flow/lib/picture.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(TOP_PICTURE_SETTINGS))

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place_picture.key
	$(TOP_ENV) DEF_FILE=$(TOP_DIR)/3_place.def PICTURE=$@ $(VIEWER_RUN) flow/lib/picture.tcl \
	    > $(TOP_DIR)/logs/3_place_picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/3_place_picture.log; exit 1; }

# --------------------------------------------------------------------------
#  Targets
# --------------------------------------------------------------------------
.PHONY: synth-top floorplan-top place-top

synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_2_pdn.odb
place-top: $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.png

# --------------------------------------------------------------------------
#  Bump feed points for sign-off
# --------------------------------------------------------------------------
# Written from the power grid into the committed sign-off file, whenever the
# die changes with the engine's size.
$(TOP_DIR)/bumps.key: $(TOP_DIR)/2_2_pdn.odb $(TOP_SDC) $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB) flow/$(TOP)/bumps.tcl \
        $(TOP_FLOW) $(LAYOUT_EXTRAS) FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(call cell_libs,SS) $(CELL_LEFS))

signoff/rimu_bpd_bumps.toml: $(TOP_DIR)/bumps.key
	$(call top_stage,bumps.tcl,bumps,BUMPS_FILE=$@)

.PHONY: bumps-top
bumps-top: signoff/rimu_bpd_bumps.toml

# --------------------------------------------------------------------------
#  Static drop estimate
# --------------------------------------------------------------------------
# At the typical corner, each engine at its placed estimate until its
# workload gives its power, on the DEF of one stage: the grid alone by
# default (make ir-top), or a later stage (make ir-top IR_STAGE=6_final).
# The map of each net, with its bumps, needs the open tool's window.
# IR_ENGINE_MW sets each engine's power in mW, as the engine's sign-off run
# gives it on the workload (make ir-map-top IR_STAGE=6_final IR_ENGINE_MW=77.77);
# left empty, the setup's estimate stands.
IR_STAGE ?= 2_2_pdn
IR_ENGINE_MW ?=
TOP_IR_ENV = LIB_FILES='$(call cell_libs,TT) $(TOP_ENGINE_VIEWS)/rimu_engine_typical.lib' IR_STAGE=$(IR_STAGE) \
    $(if $(IR_ENGINE_MW),IR_ENGINE_MW=$(IR_ENGINE_MW))

# $(call top_ir,RUN,LOG,EXTRA_ENV)
define top_ir
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) $(TOP_IR_ENV) $(3) $(1) flow/$(TOP)/ir.tcl > $(TOP_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

# The estimate and the map share one key.
$(TOP_DIR)/$(IR_STAGE)_ir.key: $(TOP_DIR)/$(IR_STAGE).def $(TOP_SDC) $(TOP_ENGINE_LEF) $(TOP_ENGINE_VIEWS)/rimu_engine_typical.lib \
        $(TOP_FLOW) flow/$(TOP)/ir.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(VIEWER_VERSION) $(call cell_libs,TT) $(CELL_LEFS) engine_mw=$(IR_ENGINE_MW))

$(TOP_DIR)/reports/$(IR_STAGE)_ir.rpt: $(TOP_DIR)/$(IR_STAGE)_ir.key
	$(call top_ir,$(IR_RUN),$(IR_STAGE)_ir)
	@cat $@

$(TOP_DIR)/reports/$(IR_STAGE)_ir_VDD.png: $(TOP_DIR)/$(IR_STAGE)_ir.key
	$(call top_ir,$(IR_MAP_RUN),$(IR_STAGE)_ir_map,IR_MAP=1)

.PHONY: ir-top ir-map-top
ir-top: $(TOP_DIR)/reports/$(IR_STAGE)_ir.rpt
ir-map-top: $(TOP_DIR)/reports/$(IR_STAGE)_ir_VDD.png

# --------------------------------------------------------------------------
#  4. Clock tree
# --------------------------------------------------------------------------
# From here on every stage times its modes at the slow and fast corners,
# with the engine's model of each corner.
TOP_ENGINE_FAST_LIB := $(TOP_ENGINE_VIEWS)/rimu_engine_fast.lib

TOP_TIMED_ENV = DONT_USE='$(TOP_LAYOUT_DONT_USE)' FAST_LIB_FILES='$(call cell_libs,FF) $(TOP_ENGINE_FAST_LIB)'
TOP_TIMED_INPUTS := $(TOP_SDC) $(TOP_FLOW) $(LAYOUT_EXTRAS) $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB) $(TOP_ENGINE_FAST_LIB)
TOP_TIMED_SETTINGS = $(PNR_VERSION) $(call cell_libs,SS) $(call cell_libs,FF) $(CELL_LEFS) $(TOP_LAYOUT_DONT_USE)

$(TOP_DIR)/4_cts.key: $(TOP_DIR)/3_place.odb $(TOP_TIMED_INPUTS) flow/$(TOP)/cts.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(TOP_TIMED_SETTINGS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.key
	$(call top_stage,cts.tcl,4_cts,$(TOP_TIMED_ENV))

# --------------------------------------------------------------------------
#  5. Routing
# --------------------------------------------------------------------------
# The global route is judged for overflow and timing before the detailed
# route starts, which refuses a route that fails either.
TOP_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

$(TOP_DIR)/5_1_grt.key: $(TOP_DIR)/4_cts.odb $(TOP_TIMED_INPUTS) flow/$(TOP)/route.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(TOP_TIMED_SETTINGS))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.key
	$(call top_stage,route.tcl,5_1_grt,$(TOP_TIMED_ENV) ROUTE_STEP=global)

$(TOP_DIR)/5_route.key: $(TOP_DIR)/5_1_grt.odb $(TOP_TIMED_INPUTS) flow/$(TOP)/route.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(TOP_TIMED_SETTINGS))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.key
	$(call top_stage,route.tcl,5_route,$(TOP_TIMED_ENV) ROUTE_STEP=detail)

# The ECO stage repairs the routed database on extracted wires.
$(TOP_DIR)/5_eco.key: $(TOP_DIR)/5_route.odb $(TOP_TIMED_INPUTS) flow/$(TOP)/eco.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(TOP_TIMED_SETTINGS) $(TOP_RCX_RULES))

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_eco.key
	$(call top_stage,eco.tcl,5_eco,$(TOP_TIMED_ENV) RCX_RULES=$(TOP_RCX_RULES))

# --------------------------------------------------------------------------
#  6. Final layout and GDS
# --------------------------------------------------------------------------
$(TOP_DIR)/6_final.key: $(TOP_DIR)/5_eco.odb $(TOP_TIMED_INPUTS) flow/$(TOP)/finish.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(TOP_TIMED_SETTINGS) $(TOP_RCX_RULES))

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v &: $(TOP_DIR)/6_final.key
	$(call top_stage,finish.tcl,6_final,$(TOP_TIMED_ENV) RCX_RULES=$(TOP_RCX_RULES))

# The engine's routed GDS fills its eight instances, and the kit's layouts
# the cells. The kit has no layout of the engine's fake memories, so they
# stay empty cells.
TOP_ENGINE_GDS := $(BUILD)/rimu_engine/6_final.gds

$(TOP_DIR)/6_final_gds.key: $(TOP_DIR)/6_final.def $(TOP_ENGINE_GDS) $(TOP_ENGINE_LEF) flow/lib/gds_merge.py FORCE
	$(call write_key,$(filter-out FORCE,$^),$(GDS_SETTINGS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final_gds.key
	DEF_FILE=$(TOP_DIR)/6_final.def GDS_FILE=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	    MACRO_LEFS='$(TOP_ENGINE_LEF)' BLOCK_GDS='$(TOP_ENGINE_GDS)' CELL_GDS='$(CELL_GDS)' \
	    ALLOW_EMPTY='fake(ram|regfile).*' \
	    $(KLAYOUT_PYTHON) flow/lib/gds_merge.py > $(TOP_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -4 $(TOP_DIR)/logs/6_final_gds.log

$(TOP_DIR)/6_final_picture.key: $(TOP_DIR)/6_final.def $(TOP_ENGINE_LEF) flow/lib/picture.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(TOP_PICTURE_SETTINGS))

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final_picture.key
	$(TOP_ENV) DEF_FILE=$(TOP_DIR)/6_final.def PICTURE=$@ $(VIEWER_RUN) flow/lib/picture.tcl \
	    > $(TOP_DIR)/logs/6_final_picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_final_picture.log; exit 1; }

# --------------------------------------------------------------------------
#  7. Sign-off
# --------------------------------------------------------------------------
# The whole run needs the engine's own whole run to have passed on the
# same GDS. The layout checks alone run apart, into their own folder.
TOP_LAYOUT_CHECKS := slack,electrical,clocks,placement,routing,grid,ir,macros

signoff-top: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds
	$(SIGNOFF) run signoff/$(TOP).toml

signoff-layout-top: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds
	$(SIGNOFF) run signoff/$(TOP).toml --only $(TOP_LAYOUT_CHECKS) -j 4 --out $(TOP_DIR)/so_layout

.PHONY: cts-top route-top gds-top signoff-top signoff-layout-top

cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
gds-top: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.png
