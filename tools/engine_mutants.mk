# ==========================================================================
# engine_mutants.mk : equivalence of surviving engine mutants
# ==========================================================================
# Read after the Makefile, which gives the kit, the engine's RTL list and
# the equivalence functions:
#   make -f Makefile -f tools/engine_mutants.mk engine-mutant-proofs

ENGINE_MUTANTS         ?= 4 9 96
ENGINE_MUTANT_DIR      := $(BUILD)/engine_mutants
ENGINE_MUTANT_CASES    := tests/cases/engine/mutants
ENGINE_MUTANT_THREADS  ?= 2
ENGINE_MUTANT_BUDGET   ?= 1800
ENGINE_MUTANT_JOB      := tools/engine_mutant_job.yaml

# The specified minimum of 64 cycles plus the boundary register, with a
# margin.
ENGINE_MUTANT_RESET    := 70

# With registers that no reset sets held fixed, the jobs of mutants 4 and
# 96 ended with no answer after 1,384 and 1,433 s, the tool naming this
# setting as the way out. Mutant 96 then ended with no answer after 1,153 s
# as well.
ENGINE_MUTANT_UNSET    ?= chosen_after_reset

# Scan enable is held low in every job. Mutant 4 also holds bist_mode low,
# because the port rules allow BIST only while no decode runs and an
# unconstrained bist_mode would cut a decode's posterior reads.
ENGINE_MUTANT_HELD     := scan_en=0
ENGINE_MUTANT_HELD_4   := scan_en=0 bist_mode=0

mutant_rtl  = $(patsubst rtl/%,$(ENGINE_MUTANT_DIR)/$(1)/rtl/%,$(ENGINE_SYNTH_RTL))
mutant_held = $(or $(ENGINE_MUTANT_HELD_$(1)),$(ENGINE_MUTANT_HELD))

# --------------------------------------------------------------------------
# Reference of the unchanged RTL
# --------------------------------------------------------------------------
$(ENGINE_MUTANT_DIR)/ref/ref.v: $(ENGINE_SYNTH_RTL)
	@mkdir -p $(@D)
	@echo "$(ENGINE) reference: $(@D)/ref.log"
	@$(call equiv_reference,$(ENGINE),$(SS_LIBS),,,$@,$(ENGINE_SYNTH_RTL)) \
	    > $(@D)/ref.log 2>&1 || { tail -30 $(@D)/ref.log; rm -f $@; exit 1; }

# --------------------------------------------------------------------------
# Mutant RTL and its synthesis with stages
# --------------------------------------------------------------------------
$(ENGINE_MUTANT_DIR)/%/rtl.done: $(ENGINE_MUTANT_CASES)/%.patch $(ENGINE_SYNTH_RTL)
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@cd $(@D) && patch -p1 -s --no-backup-if-mismatch < $(abspath $<)
	@touch $@

# Low effort is enough, since the netlist is only proved, never laid out.
$(ENGINE_MUTANT_DIR)/%/in/mutant.v: $(ENGINE_MUTANT_DIR)/%/rtl.done tools/synth_stages.tcl
	@rm -rf $(@D)/stages
	@mkdir -p $(@D) $(ENGINE_MUTANT_DIR)/$*/reports
	@echo "$(ENGINE) mutant $* synthesis: $(ENGINE_MUTANT_DIR)/$*/synth.log"
	@$(ENGINE_ENV) REPORT_DIR=$(ENGINE_MUTANT_DIR)/$*/reports NETLIST=$@ STAGES_DIR=$(@D)/stages \
	    RTL_FILES='$(call mutant_rtl,$*)' RTL_INCLUDE='$(ENGINE_INC)' \
	    DONT_USE='$(DONT_USE)' THREADS=$(ENGINE_MUTANT_THREADS) SYNTH_EFFORT=low \
	    $(SYNTH_STAGES_RUN) > $(ENGINE_MUTANT_DIR)/$*/synth.log 2>&1 \
	    || { tail -30 $(ENGINE_MUTANT_DIR)/$*/synth.log; rm -f $@; exit 1; }

$(ENGINE_MUTANT_DIR)/%/in/ref.v: $(ENGINE_MUTANT_DIR)/ref/ref.v
	@mkdir -p $(@D)
	@cp $< $@
	@cp $<.boxes $@.boxes

# --------------------------------------------------------------------------
# Job and proof
# --------------------------------------------------------------------------
$(ENGINE_MUTANT_DIR)/%/mutant.yaml: $(ENGINE_MUTANT_JOB) tools/engine_mutants.mk
	@mkdir -p $(@D)
	@sed -e "s|@LIBS@|$(call equiv_list,$(SS_LIBS))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(call mutant_held,$*)))|" \
	    -e "s|@RESET_CYCLES@|$(ENGINE_MUTANT_RESET)|" \
	    -e "s|@UNSET@|$(ENGINE_MUTANT_UNSET)|" \
	    -e "s|@THREADS@|$(ENGINE_MUTANT_THREADS)|" \
	    -e "s|@BUDGET@|$(ENGINE_MUTANT_BUDGET)|" \
	    $< > $@

# Exit 0 proves the mutant equal to the RTL after reset, exit 1 gives the
# points where it differs, and any other exit is a failure of the proof.
$(ENGINE_MUTANT_DIR)/%/verdict.txt: $(ENGINE_MUTANT_DIR)/%/mutant.yaml \
        $(ENGINE_MUTANT_DIR)/%/in/mutant.v $(ENGINE_MUTANT_DIR)/%/in/ref.v
	@rm -f $@ $(ENGINE_MUTANT_DIR)/$*/mutant.json
	@echo "$(ENGINE) mutant $* equivalence: $(ENGINE_MUTANT_DIR)/$*/mutant.log"
	@status=0; ( $(call equiv_run,$(ENGINE_MUTANT_DIR)/$*,mutant) ) > $(ENGINE_MUTANT_DIR)/$*/mutant.out 2>&1 \
	    || status=$$?; \
	{ echo "mutant $*, held $(call mutant_held,$*), unset registers $(ENGINE_MUTANT_UNSET): exit $$status"; \
	  $(call equiv_summary,$(ENGINE_MUTANT_DIR)/$*,mutant) || tail -5 $(ENGINE_MUTANT_DIR)/$*/mutant.out; \
	  if [ $$status -eq $(EQUIV_DIFFERENT) ]; then $(call equiv_points,$(ENGINE_MUTANT_DIR)/$*,mutant); fi; \
	} > $@.new; \
	cat $@.new; \
	if [ $$status -ne $(EQUIV_EQUAL) ] && [ $$status -ne $(EQUIV_DIFFERENT) ]; then \
	    echo "equivalence: mutant $* not decided (exit $$status)"; exit 1; fi
	@mv $@.new $@

# Kept between runs, so that a new job reuses the synthesized mutants
.PRECIOUS: $(ENGINE_MUTANT_DIR)/%/rtl.done $(ENGINE_MUTANT_DIR)/%/in/mutant.v \
           $(ENGINE_MUTANT_DIR)/%/in/ref.v $(ENGINE_MUTANT_DIR)/%/mutant.yaml

.PHONY: engine-mutant-proofs
engine-mutant-proofs: $(foreach number,$(ENGINE_MUTANTS),$(ENGINE_MUTANT_DIR)/$(number)/verdict.txt)
