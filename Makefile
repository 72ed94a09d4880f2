# ==========================================================================
# Makefile : Rimu-BPD implementation flow
# ==========================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF    := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS   := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_FILE     := $(PLATFORM_DIR)/setRC.tcl
TRACKS_FILE := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

MACROS      := fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32
MACRO_LEFS  := $(MACROS:%=$(KIT_LEF_DIR)/%.lef)
MACRO_LIBS  := $(MACROS:%=$(KIT_LIB_DIR)/%.lib)

# Cell libraries of one corner (SS, TT or FF) in all three thresholds. The
# macros have one typical view, which serves every corner.
cell_libs = $(foreach vt,RVT LVT SLVT, \
              $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call cell_libs,SS) $(MACRO_LIBS)
TT_LIBS := $(call cell_libs,TT) $(MACRO_LIBS)
FF_LIBS := $(call cell_libs,FF) $(MACRO_LIBS)

# Cells kept out of synthesis. The small xp cells crowd the pins, DFFHQx4
# and the falling-edge and asynchronous flops have no scan twin, scan flops
# come in after the floorplan, and clock gates only as instantiated.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG*

# Layout repairs keep to the same cells, but may size the scan flops that
# replace the plain ones.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE))

# --------------------------------------------------------------------------
# Content keys
# --------------------------------------------------------------------------
# A stage depends on its key file, which is rewritten only when the content
# of the stage's inputs or its settings change. Dates alone redo nothing.
# The key lines run under make -n too, so that a dry run lists only the
# stages whose inputs changed. There an input that make would build first
# marks its key as changed, and the key that a dry run replaces is kept
# beside it (.kept), so that an edit undone before the next build redoes
# nothing.
# $(call write_key,FILES,SETTINGS)
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

# A prerequisite that make counts as newer than the key, though the file on
# disk is not, is one that the dry run would build first.
dry_run_rebuilt = for file in $(filter-out FORCE,$?); do test $$file -nt $@ || echo "to be built: $$file"; done

define write_key
	+@mkdir -p $(@D)
	+@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1) $(if $(DRY_RUN),2> /dev/null || true; $(dry_run_rebuilt)); } > $@.new
	+@if cmp -s $@.new $@; then \
	    rm -f $@.new $(if $(DRY_RUN),,$@.kept); \
	elif cmp -s $@.new $@.kept; then \
	    mv -f $@.kept $@; rm -f $@.new; \
	else \
	    $(if $(DRY_RUN),test -e $@.kept || cp -p $@ $@.kept 2> /dev/null || true,rm -f $@.kept); \
	    mv -f $@.new $@; echo "inputs changed: $@"; \
	fi
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------------
# Blocks
# --------------------------------------------------------------------------
include tools/tools.mk
include $(sort $(wildcard flow/*.mk))

# The hand-off rules name files of both levels, so they come after them.
include flow/handoff/handoff.mk

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# --------------------------------------------------------------------------
# Full sign-off
# --------------------------------------------------------------------------
# Both levels are built to GDS, the engine and its views first, because the
# top is laid out against the routed engine's views, and then the hand-off
# views and reports, which the hand-off checks read. Each level then gets
# one whole sign-off run with its figures recorded, the engine first, since
# the top's levels check reads the engine's run. The own checks read only
# the final layouts and views, so they run beside the top's run. A failed
# build stops the target. A failed run or
# check lets the rest go on, and the target fails at its end unless both
# levels gave SIGNOFF PASS and every check passed. A check that stands open
# in signoff/pending is a miss too, because the design is signed off only
# when every target is met, and so is a 'tool:' row, whose item the sign-off
# command did not judge.
SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt
CHECKS_SUMMARY := $(BUILD)/checks_summary.txt

# $(call signoff_verdict,REPORT) prints a whole run's verdict and fails
# unless it is a pass. A missing report fails too.
signoff_verdict = python3 -c 'import json, sys; \
    verdict = json.load(open(sys.argv[1]))["verdict"]; \
    print(f"SIGNOFF {verdict} in {sys.argv[1]}"); sys.exit(verdict != "PASS")' $(1)

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)
	@rm -f $(SIGNOFF_MISSES) $(CHECKS_SUMMARY)
	$(MAKE) --no-print-directory TOP_ENGINE_VIEWS=$(ENGINE_VIEWS) gds-engine views-engine gds-top
	$(MAKE) --no-print-directory TOP_ENGINE_VIEWS=$(ENGINE_VIEWS) handoff-views handoff-reports
	$(SIGNOFF) run signoff/rimu_engine.toml -j $(SIGNOFF_JOBS) --record || true
	@$(call signoff_verdict,$(BUILD)/signoff/rimu_engine/report.json) || echo rimu_engine >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory -j 2 signoff-top-run signoff-checks-run
	@open=$$(awk '/^open: /{ print $$2 }' $(CHECKS_SUMMARY)); \
	    if [ "$${open:-missing}" != 0 ]; then echo "checks open: $${open:-no summary}" >> $(SIGNOFF_MISSES); fi
	@tool=$$(awk '$$2 ~ /^tool:/' signoff/pending | wc -l); \
	    if [ "$$tool" != 0 ]; then echo "tool rows open: $$tool" >> $(SIGNOFF_MISSES); fi
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "not signed off:" $$(cat $(SIGNOFF_MISSES)); exit 1; fi
	@echo "signed off: both levels SIGNOFF PASS, own checks passed"

.PHONY: signoff-top-run signoff-checks-run
signoff-top-run:
	$(SIGNOFF) run signoff/rimu_bpd.toml -j $(SIGNOFF_JOBS) --record || true
	@$(call signoff_verdict,$(BUILD)/signoff/rimu_bpd/report.json) || echo rimu_bpd >> $(SIGNOFF_MISSES)

signoff-checks-run:
	$(MAKE) --no-print-directory ENGINE_CHECK_STAGE=final TOP_CHECK_STAGE=final checks > $(CHECKS_SUMMARY) 2>&1 \
	    || echo checks >> $(SIGNOFF_MISSES)
	@sed -n '/^==== summary/,$$p' $(CHECKS_SUMMARY)
