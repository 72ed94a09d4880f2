# ==========================================================================
# rimu_engine.mk : engine partition stages, synthesis to hand-off
# ==========================================================================

ENGINE     := rimu_engine
ENGINE_DIR := $(BUILD)/$(ENGINE)
ENGINE_SDC := constraints/$(ENGINE).sdc

# The RTL list is the design description's, whose entries may be patterns.
ENGINE_JSON  := designs/$(ENGINE).json
json_list     = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))
ENGINE_RTL   := $(foreach pattern,$(call json_list,$(ENGINE_JSON),files),$(sort $(wildcard $(pattern))))
ENGINE_INC   := $(call json_list,$(ENGINE_JSON),inc)
# The macros' models are for simulation; synthesis takes their Liberty.
ENGINE_SYNTH_RTL := $(filter-out macros/%,$(ENGINE_RTL))

ENGINE_FLOW := flow/lib/flow.tcl flow/$(ENGINE)/setup.tcl
ENGINE_LAYOUT_SETTINGS = $(PNR_VERSION) $(SS_LIBS) $(CELL_LEFS) $(MACRO_LEFS) $(LAYOUT_DONT_USE)

# High effort took the placed engine from -90 to -17 ps of slack.
SYNTH_EFFORT  ?= high
SYNTH_THREADS ?= 8

# Layout results repeat exactly only at a fixed thread count.
ENGINE_THREADS ?= 4
$(ENGINE_DIR)/%: PNR_THREADS := $(ENGINE_THREADS)

# --------------------------------------------------------------------------
# Environment of every stage
# --------------------------------------------------------------------------
ENGINE_ENV = \
    DESIGN=$(ENGINE) \
    BUILD_DIR=$(ENGINE_DIR) \
    REPORT_DIR=$(ENGINE_DIR)/reports \
    SDC_FILE=$(ENGINE_SDC) \
    RIMU_MODE=func \
    SDC_HELPER_DIR=/opt/signoff \
    TECH_LEF='$(TECH_LEF)' \
    CELL_LEFS='$(CELL_LEFS)' \
    MACRO_LEFS='$(MACRO_LEFS)' \
    LIB_FILES='$(SS_LIBS)' \
    DONT_USE='$(LAYOUT_DONT_USE)' \
    RC_FILE=$(RC_FILE) \
    TRACKS_FILE=$(TRACKS_FILE)

# $(call engine_stage,SCRIPT,LOG,EXTRA_ENV)
define engine_stage
	@mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports
	@echo "$(ENGINE) $(2): $(ENGINE_DIR)/logs/$(2).log"
	@$(ENGINE_ENV) $(3) $(PNR_RUN) flow/$(ENGINE)/$(1) > $(ENGINE_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(ENGINE_DIR)/logs/$(2).log; exit 1; }
	@tail -12 $(ENGINE_DIR)/logs/$(2).log
endef

# --------------------------------------------------------------------------
# 1. Synthesis
# --------------------------------------------------------------------------
$(ENGINE_DIR)/1_synth.key: $(ENGINE_SYNTH_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) FORCE
	$(call write_key,$(filter-out FORCE,$^),$(SYNTH_VERSION) $(SS_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $(ENGINE_INC))

# A constraint that synthesis cannot apply is only a warning there, so the
# log is searched for it.
$(ENGINE_DIR)/1_synth.v: $(ENGINE_DIR)/1_synth.key
	@mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports
	@echo "$(ENGINE) 1_synth: $(ENGINE_DIR)/logs/1_synth.log"
	@$(ENGINE_ENV) NETLIST=$@ RTL_FILES='$(ENGINE_SYNTH_RTL)' RTL_INCLUDE='$(ENGINE_INC)' \
	    DONT_USE='$(DONT_USE)' THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN) > $(ENGINE_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(ENGINE_DIR)/logs/1_synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAULTS)' $(ENGINE_DIR)/logs/1_synth.log; then \
	    echo "synthesis: the constraints did not apply cleanly"; rm -f $@; exit 1; fi
	@grep -E '$(SYNTH_SUMMARY)' $(ENGINE_DIR)/logs/1_synth.log || true

# --------------------------------------------------------------------------
# 2. Floorplan and power grid
# --------------------------------------------------------------------------
$(ENGINE_DIR)/2_1_floorplan.key: $(ENGINE_DIR)/1_synth.v $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/floorplan.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_LAYOUT_SETTINGS))

$(ENGINE_DIR)/2_1_floorplan.odb: $(ENGINE_DIR)/2_1_floorplan.key
	$(call engine_stage,floorplan.tcl,2_1_floorplan)

$(ENGINE_DIR)/2_2_pdn.key: $(ENGINE_DIR)/2_1_floorplan.odb $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/pdn.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_LAYOUT_SETTINGS))

$(ENGINE_DIR)/2_2_pdn.odb: $(ENGINE_DIR)/2_2_pdn.key
	$(call engine_stage,pdn.tcl,2_2_pdn)

# --------------------------------------------------------------------------
# 3. Placement
# --------------------------------------------------------------------------
$(ENGINE_DIR)/3_1_gplace.key: $(ENGINE_DIR)/2_2_pdn.odb $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/place.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_LAYOUT_SETTINGS))

$(ENGINE_DIR)/3_1_gplace.odb: $(ENGINE_DIR)/3_1_gplace.key
	$(call engine_stage,place.tcl,3_1_gplace,PLACE_STEP=global)

$(ENGINE_DIR)/3_place.key: $(ENGINE_DIR)/3_1_gplace.odb $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/place.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_LAYOUT_SETTINGS))

$(ENGINE_DIR)/3_place.odb $(ENGINE_DIR)/3_place.def &: $(ENGINE_DIR)/3_place.key
	$(call engine_stage,place.tcl,3_place,PLACE_STEP=detail)

# Pictures of a DEF, keyed on the DEF and the viewer
ENGINE_PICTURE_SETTINGS = $(VIEWER_VERSION) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(ENGINE_DIR)/3_place_picture.key: $(ENGINE_DIR)/3_place.def flow/lib/picture.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_PICTURE_SETTINGS))

$(ENGINE_DIR)/3_place.png: $(ENGINE_DIR)/3_place_picture.key
	@echo "$(ENGINE) picture: $@"
	@$(ENGINE_ENV) DEF_FILE=$(ENGINE_DIR)/3_place.def PICTURE=$@ $(VIEWER_RUN) flow/lib/picture.tcl \
	    > $(ENGINE_DIR)/logs/3_place_picture.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/3_place_picture.log; exit 1; }

# Static drop of the placed engine at the typical corner, an estimate until
# the routed design runs the workload.
$(ENGINE_DIR)/3_place_ir.key: $(ENGINE_DIR)/3_place.odb $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/ir.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(TT_LIBS) $(CELL_LEFS) $(MACRO_LEFS))

$(ENGINE_DIR)/reports/3_place_ir.rpt: $(ENGINE_DIR)/3_place_ir.key
	$(call engine_stage,ir.tcl,3_place_ir,LIB_FILES='$(TT_LIBS)')

# --------------------------------------------------------------------------
# 4. Clock tree
# --------------------------------------------------------------------------
# From here on every stage times its modes at the slow and fast corners.
ENGINE_TIMED_SETTINGS = $(ENGINE_LAYOUT_SETTINGS) $(FF_LIBS)
ENGINE_TIMED_ENV      = FAST_LIB_FILES='$(FF_LIBS)'

$(ENGINE_DIR)/4_cts.key: $(ENGINE_DIR)/3_place.odb $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/cts.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_TIMED_SETTINGS))

$(ENGINE_DIR)/4_cts.odb: $(ENGINE_DIR)/4_cts.key
	$(call engine_stage,cts.tcl,4_cts,$(ENGINE_TIMED_ENV))

# --------------------------------------------------------------------------
# 5. Routing
# --------------------------------------------------------------------------
# The global route is judged for overflow and timing before the detailed
# route starts, which refuses a route that fails either.
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

$(ENGINE_DIR)/5_1_grt.key: $(ENGINE_DIR)/4_cts.odb $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/route.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_TIMED_SETTINGS))

$(ENGINE_DIR)/5_1_grt.odb: $(ENGINE_DIR)/5_1_grt.key
	$(call engine_stage,route.tcl,5_1_grt,$(ENGINE_TIMED_ENV) ROUTE_STEP=global)

$(ENGINE_DIR)/5_route.key: $(ENGINE_DIR)/5_1_grt.odb $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/route.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_TIMED_SETTINGS))

$(ENGINE_DIR)/5_route.odb: $(ENGINE_DIR)/5_route.key
	$(call engine_stage,route.tcl,5_route,$(ENGINE_TIMED_ENV) ROUTE_STEP=detail)

# The ECO stage repairs the routed database on extracted wires.
$(ENGINE_DIR)/5_eco.key: $(ENGINE_DIR)/5_route.odb $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/$(ENGINE)/eco.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_TIMED_SETTINGS) $(RCX_RULES))

$(ENGINE_DIR)/5_eco.odb: $(ENGINE_DIR)/5_eco.key
	$(call engine_stage,eco.tcl,5_eco,$(ENGINE_TIMED_ENV) RCX_RULES=$(RCX_RULES))

# --------------------------------------------------------------------------
# 6. Final layout and GDS
# --------------------------------------------------------------------------
$(ENGINE_DIR)/6_final.key: $(ENGINE_DIR)/5_eco.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/$(ENGINE)/finish.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_TIMED_SETTINGS) $(RCX_RULES))

$(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_final.def $(ENGINE_DIR)/6_final.v &: $(ENGINE_DIR)/6_final.key
	$(call engine_stage,finish.tcl,6_final,$(ENGINE_TIMED_ENV) RCX_RULES=$(RCX_RULES))

# KLayout merges the kit's cell layouts into the routed DEF. The kit has no
# layout of its fake memories, so they stay empty cells.
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_VERSION  = $(shell $(KLAYOUT_PYTHON) -c 'import klayout.db; print("klayout", klayout.db.__version__)' 2>/dev/null)
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_SETTINGS     = $(KLAYOUT_VERSION) $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS)

$(ENGINE_DIR)/6_final_gds.key: $(ENGINE_DIR)/6_final.def flow/lib/gds_merge.py FORCE
	$(call write_key,$(filter-out FORCE,$^),$(GDS_SETTINGS) $(MACRO_LEFS))

$(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/6_final_gds.key
	@echo "$(ENGINE) gds: $@"
	@DEF_FILE=$(ENGINE_DIR)/6_final.def GDS_FILE=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	    MACRO_LEFS='$(MACRO_LEFS)' CELL_GDS='$(CELL_GDS)' ALLOW_EMPTY='fake(ram|regfile).*' \
	    $(KLAYOUT_PYTHON) flow/lib/gds_merge.py > $(ENGINE_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(ENGINE_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -3 $(ENGINE_DIR)/logs/6_final_gds.log

$(ENGINE_DIR)/6_final_picture.key: $(ENGINE_DIR)/6_final.def flow/lib/picture.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_PICTURE_SETTINGS))

$(ENGINE_DIR)/6_final.png: $(ENGINE_DIR)/6_final_picture.key
	@echo "$(ENGINE) picture: $@"
	@$(ENGINE_ENV) DEF_FILE=$(ENGINE_DIR)/6_final.def PICTURE=$@ $(VIEWER_RUN) flow/lib/picture.tcl \
	    > $(ENGINE_DIR)/logs/6_final_picture.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/6_final_picture.log; exit 1; }

# --------------------------------------------------------------------------
# 7. Hand-off views
# --------------------------------------------------------------------------
# Abstract, timing model and SPEF of each corner, one session a corner. The
# models' constraints are the engine's without set_driving_cell.
ENGINE_VIEWS     := $(ENGINE_DIR)/views
ENGINE_VIEWS_SDC := $(ENGINE_VIEWS)/rimu_engine_views.sdc
ENGINE_CORNERS   := slow typical fast

ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/rimu_engine.lef \
    $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/rimu_engine_$(corner).lib $(ENGINE_VIEWS)/rimu_engine_$(corner).spef)

$(ENGINE_DIR)/7_views.key: $(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_final.v $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) \
        flow/$(ENGINE)/views.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ENGINE_TIMED_SETTINGS) $(TT_LIBS) $(RCX_RULES))

$(ENGINE_VIEW_FILES) &: $(ENGINE_DIR)/7_views.key
	@mkdir -p $(ENGINE_VIEWS)
	@grep -v -E '^[[:space:]]*set_driving_cell' $(ENGINE_SDC) > $(ENGINE_VIEWS_SDC)
	@if grep -q set_driving_cell $(ENGINE_VIEWS_SDC) || ! grep -q set_driving_cell $(ENGINE_SDC); then \
	    echo "views: set_driving_cell not taken out of $(ENGINE_SDC)"; rm -f $(ENGINE_VIEWS_SDC); exit 1; fi
	$(call engine_stage,views.tcl,7_views_slow,VIEWS_DIR=$(ENGINE_VIEWS) VIEWS_SDC=$(ENGINE_VIEWS_SDC) RCX_RULES=$(RCX_RULES) CORNER=slow)
	$(call engine_stage,views.tcl,7_views_typical,VIEWS_DIR=$(ENGINE_VIEWS) VIEWS_SDC=$(ENGINE_VIEWS_SDC) RCX_RULES=$(RCX_RULES) CORNER=typical LIB_FILES='$(TT_LIBS)')
	$(call engine_stage,views.tcl,7_views_fast,VIEWS_DIR=$(ENGINE_VIEWS) VIEWS_SDC=$(ENGINE_VIEWS_SDC) RCX_RULES=$(RCX_RULES) CORNER=fast LIB_FILES='$(FF_LIBS)')
	@cp $(ENGINE_SDC) $(ENGINE_VIEWS)/rimu_engine.sdc
	@cp $(ENGINE_DIR)/6_final.v $(ENGINE_VIEWS)/rimu_engine.v

# --------------------------------------------------------------------------
# 8. Sign-off
# --------------------------------------------------------------------------
# A whole run of the engine took more memory than the machine had free
# beside other work, so its jobs can be capped.
SIGNOFF_JOBS ?= 4

signoff-engine: $(ENGINE_DIR)/6_final.def $(ENGINE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/$(ENGINE).toml -j $(SIGNOFF_JOBS)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
# Drop map of each rail on the routed engine, in the open tool's window
$(ENGINE_DIR)/6_final_ir.key: $(ENGINE_DIR)/6_final.def $(ENGINE_SDC) $(ENGINE_FLOW) flow/$(ENGINE)/ir_map.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(VIEWER_VERSION) $(TT_LIBS) $(CELL_LEFS) $(MACRO_LEFS))

$(ENGINE_DIR)/reports/6_final_ir_VDD.png: $(ENGINE_DIR)/6_final_ir.key
	@mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports
	$(ENGINE_ENV) LIB_FILES='$(TT_LIBS)' $(IR_MAP_RUN) flow/$(ENGINE)/ir_map.tcl > $(ENGINE_DIR)/logs/6_final_ir_map.log 2>&1 \
	    || { tail -30 $(ENGINE_DIR)/logs/6_final_ir_map.log; exit 1; }
	@grep -E 'Worstcase|Average|IR drop|voltage' $(ENGINE_DIR)/reports/6_final_ir.rpt | head -12

.PHONY: ir-map-engine
ir-map-engine: $(ENGINE_DIR)/reports/6_final_ir_VDD.png

.PHONY: synth-engine floorplan-engine place-engine ir-engine ci-engine
.PHONY: cts-engine route-engine eco-engine gds-engine views-engine signoff-engine

cts-engine: $(ENGINE_DIR)/4_cts.odb
route-engine: $(ENGINE_DIR)/5_route.odb
eco-engine: $(ENGINE_DIR)/5_eco.odb
gds-engine: $(ENGINE_DIR)/6_final.gds $(ENGINE_DIR)/6_final.png
views-engine: $(ENGINE_VIEW_FILES)

synth-engine: $(ENGINE_DIR)/1_synth.v
floorplan-engine: $(ENGINE_DIR)/2_2_pdn.odb
place-engine: $(ENGINE_DIR)/3_place.def $(ENGINE_DIR)/3_place.png
ir-engine: $(ENGINE_DIR)/reports/3_place_ir.rpt

# The flow through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-engine: $(ENGINE_DIR)/3_1_gplace.odb
