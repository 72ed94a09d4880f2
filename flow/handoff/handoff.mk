# ==========================================================================
#  handoff.mk : hand-off views, timing reports and their checks
# ==========================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_CHECKS  := $(HANDOFF_DIR)/checks
HANDOFF_LEVELS  := rimu_engine rimu_bpd
HANDOFF_MODES   := func shift capture mbist
VIEW_CORNERS    := slow typical fast
REPORT_CORNERS  := slow fast

HANDOFF_THREADS ?= 2
$(HANDOFF_DIR)/%: PNR_THREADS := $(HANDOFF_THREADS)

# Kit corner of each view corner
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

HANDOFF_ENV = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' RC_FILE=$(RC_FILE) \
    RCX_RULES=$(RCX_RULES) SDC_HELPER_DIR=/opt/signoff

# The libraries and abstracts that each level is timed with at one corner:
# the engine with its macros, the top with the routed engine's views.
ENGINE_LEVEL_ENV = DESIGN=rimu_engine BUILD_DIR=$(ENGINE_DIR) MACRO_LEFS='$(MACRO_LEFS)' \
    LIB_FILES='$(call cell_libs,$(call kit_corner,$(1))) $(MACRO_LIBS)'
TOP_LEVEL_ENV = DESIGN=rimu_bpd BUILD_DIR=$(TOP_DIR) MACRO_LEFS='$(ENGINE_VIEWS)/rimu_engine.lef' \
    LIB_FILES='$(call cell_libs,$(call kit_corner,$(1))) $(ENGINE_VIEWS)/rimu_engine_$(1).lib'

# $(call handoff_run,SCRIPT,LOG,ENV)
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff $(2): $(HANDOFF_DIR)/logs/$(2).log"
	@$(HANDOFF_ENV) $(3) $(PNR_RUN) $(1) > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }
endef

# --------------------------------------------------------------------------
#  Engine views
# --------------------------------------------------------------------------
# The engine's abstract, models and parasitics are those that the top was
# laid out against, copied as they are. One key covers every copy.
HANDOFF_ENGINE := $(HANDOFF_DIR)/rimu_engine

ENGINE_VIEW_COPIES := $(HANDOFF_ENGINE)/rimu_engine.lef \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_ENGINE)/rimu_engine_$(corner).lib $(HANDOFF_ENGINE)/rimu_engine_$(corner).spef)

$(HANDOFF_WORK)/rimu_engine_copies.key: $(ENGINE_VIEW_FILES) $(ENGINE_DIR)/6_final.gds $(ENGINE_DIR)/6_final.v FORCE
	$(call write_key,$(filter-out FORCE,$^),)

$(ENGINE_VIEW_COPIES): $(HANDOFF_ENGINE)/%: $(HANDOFF_WORK)/rimu_engine_copies.key
	@mkdir -p $(@D)
	cp $(ENGINE_VIEWS)/$* $@

$(HANDOFF_ENGINE)/rimu_engine.gds: $(HANDOFF_WORK)/rimu_engine_copies.key
	@mkdir -p $(@D)
	cp $(ENGINE_DIR)/6_final.gds $@

$(HANDOFF_ENGINE)/rimu_engine.v: $(HANDOFF_WORK)/rimu_engine_copies.key
	@mkdir -p $(@D)
	cp $(ENGINE_DIR)/6_final.v $@

# --------------------------------------------------------------------------
#  Top views
# --------------------------------------------------------------------------
# One session a corner, from the constraints without set_driving_cell,
# whose driver the model would otherwise count into every arc.
HANDOFF_TOP   := $(HANDOFF_DIR)/rimu_bpd
TOP_VIEWS_SDC := $(HANDOFF_WORK)/rimu_bpd_views.sdc

$(HANDOFF_WORK)/rimu_bpd_views_sdc.key: $(TOP_SDC) FORCE
	$(call write_key,$(filter-out FORCE,$^),)

$(TOP_VIEWS_SDC): $(HANDOFF_WORK)/rimu_bpd_views_sdc.key
	@mkdir -p $(@D)
	@grep -v -E '^[[:space:]]*set_driving_cell' $(TOP_SDC) > $@
	@if grep -q set_driving_cell $@ || ! grep -q set_driving_cell $(TOP_SDC); then \
	    echo "handoff: set_driving_cell not taken out of $(TOP_SDC)"; rm -f $@; exit 1; fi

TOP_VIEW_FILES := $(HANDOFF_TOP)/rimu_bpd.lef \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/rimu_bpd_$(corner).lib $(HANDOFF_TOP)/rimu_bpd_$(corner).spef)

TOP_VIEWS_ENV = VIEWS_DIR=$(HANDOFF_TOP) VIEWS_SDC=$(TOP_VIEWS_SDC)

# Libraries of every view corner
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(call cell_libs,$(call kit_corner,$(corner))))

$(HANDOFF_WORK)/rimu_bpd_views.key: $(TOP_DIR)/6_final.odb $(TOP_SDC) $(ENGINE_VIEW_FILES) $(TOP_FLOW) $(LAYOUT_EXTRAS) \
        flow/handoff/top_views.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(VIEW_LIBS) $(CELL_LEFS) $(RCX_RULES))

$(TOP_VIEW_FILES) &: $(HANDOFF_WORK)/rimu_bpd_views.key | $(TOP_VIEWS_SDC)
	$(call handoff_run,flow/handoff/top_views.tcl,rimu_bpd_views_slow,$(call TOP_LEVEL_ENV,slow) CORNER=slow $(TOP_VIEWS_ENV))
	$(call handoff_run,flow/handoff/top_views.tcl,rimu_bpd_views_typical,$(call TOP_LEVEL_ENV,typical) CORNER=typical $(TOP_VIEWS_ENV))
	$(call handoff_run,flow/handoff/top_views.tcl,rimu_bpd_views_fast,$(call TOP_LEVEL_ENV,fast) CORNER=fast $(TOP_VIEWS_ENV))

$(HANDOFF_WORK)/rimu_bpd_copies.key: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v FORCE
	$(call write_key,$(filter-out FORCE,$^),)

$(HANDOFF_TOP)/rimu_bpd.gds: $(HANDOFF_WORK)/rimu_bpd_copies.key
	@mkdir -p $(@D)
	cp $(TOP_DIR)/6_final.gds $@

$(HANDOFF_TOP)/rimu_bpd.v: $(HANDOFF_WORK)/rimu_bpd_copies.key
	@mkdir -p $(@D)
	cp $(TOP_DIR)/6_final.v $@

# --------------------------------------------------------------------------
#  Reports and mode constraints
# --------------------------------------------------------------------------
# One session a level, mode and corner, whose stem is MODE_CORNER, each
# with its own key. The slow session of each mode also writes the mode's
# constraints as they were read, so that the file needs no mode variable.
mode_of   = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
mode_sdc  = $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc

REPORT_STEMS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(REPORT_CORNERS),$(mode)_$(corner)))
REPORT_SUMMARIES := $(foreach level,$(HANDOFF_LEVELS),$(REPORT_STEMS:%=$(HANDOFF_REPORTS)/$(level)/%_summary.txt))

# $(call report_settings,STEM,MACRO_LIBS)
report_settings = $(PNR_VERSION) $(call cell_libs,$(call kit_corner,$(call corner_of,$(1)))) $(2) $(CELL_LEFS)

# $(call mode_sdc_written,LEVEL,STEM) fails the slow session that wrote no
# constraints, so that its summary is deleted with it.
mode_sdc_written = $(if $(filter slow,$(call corner_of,$(2))),@test -s $(call mode_sdc,$(1),$(call mode_of,$(2))) \
    || { echo "handoff: $@ written but no $(call mode_sdc,$(1),$(call mode_of,$(2)))"; exit 1; })

$(REPORT_STEMS:%=$(HANDOFF_WORK)/rimu_engine_%_reports.key): $(HANDOFF_WORK)/rimu_engine_%_reports.key: \
        $(ENGINE_DIR)/6_final.odb $(ENGINE_VIEW_FILES) $(ENGINE_SDC) $(ENGINE_FLOW) $(LAYOUT_EXTRAS) flow/handoff/reports.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(call report_settings,$*,$(MACRO_LIBS) $(MACRO_LEFS)))

$(REPORT_STEMS:%=$(HANDOFF_REPORTS)/rimu_engine/%_summary.txt): $(HANDOFF_REPORTS)/rimu_engine/%_summary.txt: \
        $(HANDOFF_WORK)/rimu_engine_%_reports.key
	$(call handoff_run,flow/handoff/reports.tcl,rimu_engine_reports_$*,$(call ENGINE_LEVEL_ENV,$(call corner_of,$*)) \
	    MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) SDC_FILE=$(ENGINE_SDC) \
	    SPEF_FILE=$(ENGINE_VIEWS)/rimu_engine_$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	    $(if $(filter slow,$(call corner_of,$*)),SDC_OUT=$(call mode_sdc,rimu_engine,$(call mode_of,$*))))
	$(call mode_sdc_written,rimu_engine,$*)

$(REPORT_STEMS:%=$(HANDOFF_WORK)/rimu_bpd_%_reports.key): $(HANDOFF_WORK)/rimu_bpd_%_reports.key: \
        $(TOP_DIR)/6_final.odb $(TOP_VIEW_FILES) $(ENGINE_VIEW_FILES) $(TOP_SDC) $(TOP_FLOW) $(LAYOUT_EXTRAS) \
        flow/handoff/reports.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(call report_settings,$*,))

$(REPORT_STEMS:%=$(HANDOFF_REPORTS)/rimu_bpd/%_summary.txt): $(HANDOFF_REPORTS)/rimu_bpd/%_summary.txt: \
        $(HANDOFF_WORK)/rimu_bpd_%_reports.key
	$(call handoff_run,flow/handoff/reports.tcl,rimu_bpd_reports_$*,$(call TOP_LEVEL_ENV,$(call corner_of,$*)) \
	    MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) SDC_FILE=$(TOP_SDC) \
	    SPEF_FILE=$(HANDOFF_TOP)/rimu_bpd_$(call corner_of,$*).spef REPORT_DIR=$(@D) \
	    $(if $(filter slow,$(call corner_of,$*)),SDC_OUT=$(call mode_sdc,rimu_bpd,$(call mode_of,$*))))
	$(call mode_sdc_written,rimu_bpd,$*)

# Each mode's constraints come with its slow summary.
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call mode_sdc,$(level),$(mode)): $(HANDOFF_REPORTS)/$(level)/$(mode)_slow_summary.txt ;)))

$(HANDOFF_WORK)/summary.key: $(REPORT_SUMMARIES) FORCE
	$(call write_key,$(filter-out FORCE,$^),)

$(HANDOFF_REPORTS)/summary.txt: $(HANDOFF_WORK)/summary.key
	cat $(REPORT_SUMMARIES) > $@

# --------------------------------------------------------------------------
#  Manifest
# --------------------------------------------------------------------------
level_views = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(1),$(mode)))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call level_views,$(level)))

# Rewritten at every run, since the commit and the tree's state are part
# of it.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) flow/handoff/manifest.sh FORCE
	bash flow/handoff/manifest.sh $(HANDOFF_DIR) $@ $(HANDOFF_VIEWS)

# --------------------------------------------------------------------------
#  Checks of the views
# --------------------------------------------------------------------------
# Like the project's own checks, these never build what they read, and a
# missing file fails them.
HANDOFF_TOLERANCE_PS := 10
PINS_CASE  := tests/cases/handoff_pins_fault
MODEL_CASE := tests/cases/handoff_model_fault
SDC_CASE   := tests/cases/handoff_sdc_fault

HANDOFF_CHECK_TARGETS := check-handoff-pins check-handoff-pins-fault \
    check-handoff-sdc check-handoff-sdc-fault \
    check-handoff-model check-handoff-model-fault

.PHONY: $(HANDOFF_CHECK_TARGETS)
$(HANDOFF_CHECK_TARGETS): PNR_THREADS := $(HANDOFF_THREADS)

# Abstract pins against the routed DEF, each level
check-handoff-pins:
	$(call require,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).lef $(BUILD)/$(level)/6_final.def))
	@failed=0; for level in $(HANDOFF_LEVELS); do \
	    python3 scripts/lef_pins.py check $$level $(HANDOFF_DIR)/$$level/$$level.lef $(BUILD)/$$level/6_final.def || failed=1; \
	done; exit $$failed

# The case moves one syndrome pin by a track and drops corr_ok from the
# top's abstract.
check-handoff-pins-fault: $(PINS_CASE)/damage.awk $(PINS_CASE)/expected.txt
	$(call require,$(HANDOFF_TOP)/rimu_bpd.lef $(TOP_DIR)/6_final.def)
	@mkdir -p $(HANDOFF_CHECKS)
	awk -f $(PINS_CASE)/damage.awk $(HANDOFF_TOP)/rimu_bpd.lef > $(HANDOFF_CHECKS)/pins_fault.lef
	@bash scripts/expect_fault.sh $(PINS_CASE)/expected.txt $(HANDOFF_CHECKS)/pins_fault.log \
	    python3 scripts/lef_pins.py check rimu_bpd $(HANDOFF_CHECKS)/pins_fault.lef $(TOP_DIR)/6_final.def

# Each written mode SDC read back in a session without the mode variable,
# against the final netlist.
# $(call sdc_readback,LEVEL,MODE,SDC,LOG,NETLISTS,LIBS)
sdc_readback = $(HANDOFF_ENV) DESIGN=$(1) MODE=$(2) SDC_FILE=$(3) PROJECT_SDC=constraints/$(1).sdc LOG_FILE=$(4) \
    NETLISTS="$(5)" LIB_FILES="$(6)" \
    $(PNR_RUN) flow/handoff/sdc_readback.tcl
SDC_LIBS_rimu_engine = $(call cell_libs,SS) $(MACRO_LIBS)
SDC_LIBS_rimu_bpd    = $(call cell_libs,SS) $(HANDOFF_ENGINE)/rimu_engine_slow.lib

check-handoff-sdc:
	$(call require,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v \
	    $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(level),$(mode)))) $(HANDOFF_ENGINE)/rimu_engine_slow.lib)
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	    case $$level in \
	        rimu_bpd) libs='$(SDC_LIBS_rimu_bpd)' ;; \
	        *)        libs='$(SDC_LIBS_rimu_engine)' ;; \
	    esac; \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(HANDOFF_CHECKS)/sdc_$${level}_$$mode.log; \
	        $(call sdc_readback,$$level,$$mode,$(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc,$$log,$(HANDOFF_DIR)/$$level/$$level.v,$$libs) \
	            > $$log 2>&1 || failed=1; \
	        grep -m 10 '^fault: ' $$log || true; \
	        grep -E '^(PASS|FAIL)  ' $$log || { tail -5 $$log; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# The case reads the committed constraints, which need the mode variable,
# as if they were a written view, and then the top's func view with two
# constraints taken out, which reads cleanly.
check-handoff-sdc-fault: $(SDC_CASE)/expected.txt $(SDC_CASE)/damage.awk $(SDC_CASE)/expected_lost.txt
	$(call require,$(HANDOFF_TOP)/rimu_bpd.v $(HANDOFF_ENGINE)/rimu_engine_slow.lib $(call mode_sdc,rimu_bpd,func))
	@mkdir -p $(HANDOFF_CHECKS)
	@bash scripts/expect_fault.sh $(SDC_CASE)/expected.txt $(HANDOFF_CHECKS)/sdc_fault.log \
	    env $(call sdc_readback,rimu_bpd,func,$(TOP_SDC),$(HANDOFF_CHECKS)/sdc_fault_run.log,$(HANDOFF_TOP)/rimu_bpd.v,$(SDC_LIBS_rimu_bpd))
	awk -f $(SDC_CASE)/damage.awk $(call mode_sdc,rimu_bpd,func) > $(HANDOFF_CHECKS)/sdc_lost.sdc
	@bash scripts/expect_fault.sh $(SDC_CASE)/expected_lost.txt $(HANDOFF_CHECKS)/sdc_lost.log \
	    env $(call sdc_readback,rimu_bpd,func,$(HANDOFF_CHECKS)/sdc_lost.sdc,$(HANDOFF_CHECKS)/sdc_lost_run.log,$(HANDOFF_TOP)/rimu_bpd.v,$(SDC_LIBS_rimu_bpd))

# The top's model against flat timing of both netlists on the port paths,
# at the slow and fast corners. The model may differ by 10 ps at a port,
# about 1% of the core period.
MODEL_FILES = $(HANDOFF_ENGINE)/rimu_engine.v $(HANDOFF_TOP)/rimu_bpd.v $(TOP_VIEWS_SDC) \
    $(foreach corner,$(REPORT_CORNERS),$(HANDOFF_TOP)/rimu_bpd_$(corner).lib $(HANDOFF_TOP)/rimu_bpd_$(corner).spef \
        $(HANDOFF_ENGINE)/rimu_engine_$(corner).spef)

# $(call model_timing,ROLE,CORNER,TABLE,MODEL_LIB,FLAT_TABLE,LIBS)
model_timing = ROLE=$(1) CORNER=$(2) TABLE=$(3) MODEL_LIB=$(4) FLAT_TABLE=$(5) LIB_FILES="$(6)" \
    TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) SDC_FILE=$(TOP_VIEWS_SDC) SDC_HELPER_DIR=/opt/signoff \
    ENGINE_NETLIST=$(HANDOFF_ENGINE)/rimu_engine.v TOP_NETLIST=$(HANDOFF_TOP)/rimu_bpd.v \
    ENGINE_SPEF=$(HANDOFF_ENGINE)/rimu_engine_$(2).spef TOP_SPEF=$(HANDOFF_TOP)/rimu_bpd_$(2).spef \
    $(PNR_RUN) scripts/model_timing.tcl
FLAT_LIBS_slow = $(call cell_libs,SS) $(MACRO_LIBS)
FLAT_LIBS_fast = $(call cell_libs,FF) $(MACRO_LIBS)

check-handoff-model:
	$(call require,$(MODEL_FILES))
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for corner in $(REPORT_CORNERS); do \
	    case $$corner in \
	        slow) libs='$(FLAT_LIBS_slow)' ;; \
	        fast) libs='$(FLAT_LIBS_fast)' ;; \
	    esac; \
	    flat=$(HANDOFF_CHECKS)/model_flat_$$corner; \
	    model=$(HANDOFF_CHECKS)/model_$$corner; \
	    $(call model_timing,flat,$$corner,$$flat.txt,,,$$libs) > $$flat.log 2>&1 \
	        || { tail -5 $$flat.log; echo "FAIL  checks.handoff_model.$$corner  flat timing did not run"; exit 1; }; \
	    $(call model_timing,model,$$corner,$$model.txt,$(HANDOFF_TOP)/rimu_bpd_$$corner.lib,$$flat.txt,) \
	        > $$model.log 2>&1 || failed=1; \
	    sed -n '/^group /,$$p' $$model.log | grep -v -E '^(fault:|Error)'; \
	    grep -q -E '^(PASS|FAIL)  ' $$model.log || { tail -5 $$model.log; failed=1; }; \
	done; \
	exit $$failed

# The case judges the slow model against flat timing at the fast corner,
# as a fast view that took the slow corner's arcs would stand.
check-handoff-model-fault: $(MODEL_CASE)/expected.txt
	$(call require,$(HANDOFF_CHECKS)/model_flat_fast.txt $(HANDOFF_TOP)/rimu_bpd_slow.lib)
	@bash scripts/expect_fault.sh $(MODEL_CASE)/expected.txt $(HANDOFF_CHECKS)/model_fault.log \
	    env $(call model_timing,model,fast,$(HANDOFF_CHECKS)/model_fault.txt,$(HANDOFF_TOP)/rimu_bpd_slow.lib,$(HANDOFF_CHECKS)/model_flat_fast.txt,)

# --------------------------------------------------------------------------
#  Pin table of the integration notes
# --------------------------------------------------------------------------
PIN_TABLE := doc/integration_pins.rst

.PHONY: pin-table
pin-table: scripts/lef_pins.py
	$(call require,$(HANDOFF_TOP)/rimu_bpd.lef)
	python3 scripts/lef_pins.py table $(HANDOFF_TOP)/rimu_bpd.lef $(PIN_TABLE)

# --------------------------------------------------------------------------
#  Targets
# --------------------------------------------------------------------------
# Both levels are brought to GDS and the engine's views first, as for the
# full sign-off, so that the top is never laid out against the placed
# engine's early views. The checks run last, through the runner of the
# own checks, and fail the target after the views and manifest are made.
.PHONY: handoff handoff-views handoff-reports

handoff-views: $(HANDOFF_VIEWS)
handoff-reports: $(HANDOFF_REPORTS)/summary.txt

handoff:
	$(MAKE) --no-print-directory TOP_ENGINE_VIEWS=$(ENGINE_VIEWS) gds-engine views-engine gds-top
	$(MAKE) --no-print-directory TOP_ENGINE_VIEWS=$(ENGINE_VIEWS) handoff-views handoff-reports $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST
	bash scripts/run_checks.sh $(HANDOFF_CHECKS)/logs $(HANDOFF_CHECK_TARGETS)
