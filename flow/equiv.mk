# ==========================================================================
#  equiv.mk : equivalence of the engine and top netlists with the RTL
# ==========================================================================

include tools/equiv.mk

EQUIV_DIR := $(BUILD)/equiv

# --------------------------------------------------------------------------
#  Engine
# --------------------------------------------------------------------------
# The last netlist of the CI flow is the placed engine, written from its
# database. Scan enable is held low, because scan flops and chains come in
# after synthesis. The flow's stages are named by path here, since this file
# is read before the engine's own.
EQUIV_ENGINE      := $(EQUIV_DIR)/engine
EQUIV_ENGINE_IN   := $(EQUIV_ENGINE)/in
EQUIV_ENGINE_FLOW := $(BUILD)/rimu_engine

EQUIV_ENGINE_CLOCKS := clk
EQUIV_ENGINE_HELD   := scan_en=0
EQUIV_ENGINE_CUT    := scan_out
EQUIV_ENGINE_LOCKUP := scan_lockup_*

# The synthesis run is made again with its stages and must give the flow's
# netlist byte for byte, or the stages would guide the check through another
# netlist. The flow's key holds the RTL and the synthesis settings.
$(EQUIV_ENGINE)/1_synth.key: $(EQUIV_ENGINE_FLOW)/1_synth.v $(EQUIV_ENGINE_FLOW)/1_synth.key tools/synth_stages.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(SYNTH_VERSION))

$(EQUIV_ENGINE)/1_synth.v: $(EQUIV_ENGINE)/1_synth.key
	@mkdir -p $(EQUIV_ENGINE)/reports $(EQUIV_ENGINE_IN)
	@rm -rf $(EQUIV_ENGINE_IN)/stages
	@echo "$(ENGINE) synthesis stages: $(EQUIV_ENGINE)/1_synth.log"
	@$(ENGINE_ENV) REPORT_DIR=$(EQUIV_ENGINE)/reports NETLIST=$@ STAGES_DIR=$(EQUIV_ENGINE_IN)/stages \
	    RTL_FILES='$(ENGINE_SYNTH_RTL)' RTL_INCLUDE='$(ENGINE_INC)' \
	    DONT_USE='$(DONT_USE)' THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_STAGES_RUN) > $(EQUIV_ENGINE)/1_synth.log 2>&1 \
	    || { tail -30 $(EQUIV_ENGINE)/1_synth.log; rm -f $@; exit 1; }
	@cmp -s $@ $(EQUIV_ENGINE_FLOW)/1_synth.v \
	    || { echo "equivalence: synthesis with stages gave another netlist than $(EQUIV_ENGINE_FLOW)/1_synth.v"; rm -f $@; exit 1; }

# The reference follows the content key of synthesis, which holds the RTL.
$(EQUIV_ENGINE_IN)/ref.v: $(EQUIV_ENGINE_FLOW)/1_synth.key
	@mkdir -p $(EQUIV_ENGINE_IN)
	@echo "$(ENGINE) reference: $(EQUIV_ENGINE)/ref.log"
	@$(call equiv_reference,$(ENGINE),$(SS_LIBS),,$(EQUIV_ENGINE_CUT),$@,$(ENGINE_SYNTH_RTL)) \
	    > $(EQUIV_ENGINE)/ref.log 2>&1 || { tail -30 $(EQUIV_ENGINE)/ref.log; rm -f $@; exit 1; }

# The placed netlist, the copy that is checked, and the copy with the
# planted fault.
EQUIV_FAULT_CASE := tests/cases/equiv_fault

$(EQUIV_ENGINE)/netlists.key: $(EQUIV_ENGINE_FLOW)/3_place.odb flow/lib/equiv_netlist.tcl $(EQUIV_FAULT_CASE)/fault.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(EQUIV_ENGINE_CUT) $(EQUIV_ENGINE_LOCKUP))

$(EQUIV_ENGINE)/3_place.v $(EQUIV_ENGINE_IN)/placed.v $(EQUIV_ENGINE_IN)/fault.v &: $(EQUIV_ENGINE)/netlists.key
	@mkdir -p $(EQUIV_ENGINE_IN)
	@echo "$(ENGINE) netlists: $(EQUIV_ENGINE)/netlist.log"
	@DB_FILE=$(EQUIV_ENGINE_FLOW)/3_place.odb NETLIST=$(EQUIV_ENGINE)/3_place.v CHECK_NETLIST=$(EQUIV_ENGINE_IN)/placed.v \
	    CUT_PORTS='$(EQUIV_ENGINE_CUT)' LOCKUP_PATTERN='$(EQUIV_ENGINE_LOCKUP)' \
	    FAULT_SCRIPT=$(EQUIV_FAULT_CASE)/fault.tcl FAULT_NETLIST=$(EQUIV_ENGINE_IN)/fault.v \
	    $(PNR_RUN) flow/lib/equiv_netlist.tcl > $(EQUIV_ENGINE)/netlist.log 2>&1 \
	    || { tail -30 $(EQUIV_ENGINE)/netlist.log; exit 1; }
	@grep -E '^(equivalence copy|fault):' $(EQUIV_ENGINE)/netlist.log

# The job files follow their template, the command that fills it and its
# values.
EQUIV_JOB_SETTINGS = $(EQUIV_THREADS) $(EQUIV_BUDGET)

$(EQUIV_ENGINE)/jobs.key: $(EQUIV_JOB_TEMPLATE) tools/equiv.mk FORCE
	$(call write_key,$(filter-out FORCE,$^),$(EQUIV_JOB_SETTINGS) $(SS_LIBS) $(EQUIV_ENGINE_CLOCKS) $(EQUIV_ENGINE_HELD))

$(EQUIV_ENGINE)/placed.yaml $(EQUIV_ENGINE)/fault.yaml: $(EQUIV_ENGINE)/%.yaml: $(EQUIV_ENGINE)/jobs.key
	@mkdir -p $(EQUIV_ENGINE)
	@$(call equiv_job,$@,$*,$(ENGINE),$*.v,$(SS_LIBS),$(EQUIV_ENGINE_CLOCKS),$(EQUIV_ENGINE_HELD))

EQUIV_ENGINE_INPUTS := $(EQUIV_ENGINE)/1_synth.v $(EQUIV_ENGINE_IN)/ref.v

# The proof must end equivalent. No answer within the budget is a failure.
$(EQUIV_ENGINE)/placed.key: $(EQUIV_ENGINE)/placed.yaml $(EQUIV_ENGINE_IN)/placed.v $(EQUIV_ENGINE_INPUTS) FORCE
	$(call write_key,$(filter-out FORCE,$^),$(EQUIV_VERSION))

$(EQUIV_ENGINE)/placed.pass: $(EQUIV_ENGINE)/placed.key
	@rm -f $@ $(EQUIV_ENGINE)/placed.json
	@echo "$(ENGINE) equivalence, placed netlist: $(EQUIV_ENGINE)/placed.log"
	@status=0; ( $(call equiv_run,$(EQUIV_ENGINE),placed) ) > $(EQUIV_ENGINE)/placed.out 2>&1 || status=$$?; \
	$(call equiv_summary,$(EQUIV_ENGINE),placed) || tail -5 $(EQUIV_ENGINE)/placed.out; \
	if [ $$status -ne $(EQUIV_EQUAL) ]; then echo "equivalence: placed engine not proved (exit $$status)"; exit 1; fi
	@touch $@

# The faulty copy must end not equivalent, at every point that the case
# expects.
$(EQUIV_ENGINE)/fault.key: $(EQUIV_ENGINE)/fault.yaml $(EQUIV_ENGINE_IN)/fault.v $(EQUIV_ENGINE_INPUTS) \
        $(EQUIV_FAULT_CASE)/expected.txt FORCE
	$(call write_key,$(filter-out FORCE,$^),$(EQUIV_VERSION))

$(EQUIV_ENGINE)/fault.caught: $(EQUIV_ENGINE)/fault.key
	@rm -f $@ $(EQUIV_ENGINE)/fault.json
	@echo "$(ENGINE) equivalence, planted fault: $(EQUIV_ENGINE)/fault.log"
	@status=0; ( $(call equiv_run,$(EQUIV_ENGINE),fault) ) > $(EQUIV_ENGINE)/fault.out 2>&1 || status=$$?; \
	$(call equiv_summary,$(EQUIV_ENGINE),fault) || tail -5 $(EQUIV_ENGINE)/fault.out; \
	if [ $$status -ne $(EQUIV_DIFFERENT) ]; then echo "equivalence: the planted fault was not found (exit $$status)"; exit 1; fi
	@$(call equiv_points,$(EQUIV_ENGINE),fault) > $(EQUIV_ENGINE)/fault.points
	@missing=0; while read -r point; do \
	    if grep -qxF "$$point" $(EQUIV_ENGINE)/fault.points; then echo "caught: $$point"; \
	    else echo "missed: $$point"; missing=1; fi; \
	done < $(EQUIV_FAULT_CASE)/expected.txt; exit $$missing
	@touch $@

.PHONY: equiv-engine
equiv-engine: $(EQUIV_ENGINE)/placed.pass $(EQUIV_ENGINE)/fault.caught

# --------------------------------------------------------------------------
#  Top
# --------------------------------------------------------------------------
# The top's synthesized netlist, with the engines as black boxes compared
# at their pins. Scan chains come in after synthesis, so nothing is held.
EQUIV_TOP      := $(EQUIV_DIR)/top
EQUIV_TOP_IN   := $(EQUIV_TOP)/in
EQUIV_TOP_FLOW := $(BUILD)/rimu_bpd

EQUIV_TOP_CLOCKS := clk ring_clk tck
EQUIV_TOP_BOXES  := rimu_engine

$(EQUIV_TOP)/1_synth.key: $(EQUIV_TOP_FLOW)/1_synth.v $(EQUIV_TOP_FLOW)/1_synth.key tools/synth_stages.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(SYNTH_VERSION))

$(EQUIV_TOP)/1_synth.v: $(EQUIV_TOP)/1_synth.key
	@mkdir -p $(EQUIV_TOP)/reports $(EQUIV_TOP_IN)
	@rm -rf $(EQUIV_TOP_IN)/stages
	@echo "$(TOP) synthesis stages: $(EQUIV_TOP)/1_synth.log"
	@$(TOP_ENV) LIB_FILES='$(call cell_libs,SS)' REPORT_DIR=$(EQUIV_TOP)/reports NETLIST=$@ \
	    STAGES_DIR=$(EQUIV_TOP_IN)/stages RTL_FILES='$(TOP_RTL)' RTL_INCLUDE='' \
	    DONT_USE='$(TOP_DONT_USE)' THREADS=$(TOP_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(TOP_SYNTH_STAGES_RUN) > $(EQUIV_TOP)/1_synth.log 2>&1 \
	    || { tail -30 $(EQUIV_TOP)/1_synth.log; rm -f $@; exit 1; }
	@cmp -s $@ $(EQUIV_TOP_FLOW)/1_synth.v \
	    || { echo "equivalence: synthesis with stages gave another netlist than $(EQUIV_TOP_FLOW)/1_synth.v"; rm -f $@; exit 1; }

$(EQUIV_TOP_IN)/ref.v: $(EQUIV_TOP_FLOW)/1_synth.key
	@mkdir -p $(EQUIV_TOP_IN)
	@echo "$(TOP) reference: $(EQUIV_TOP)/ref.log"
	@$(call equiv_reference,$(TOP),$(call cell_libs,SS),$(EQUIV_TOP_BOXES),,$@,$(TOP_RTL)) \
	    > $(EQUIV_TOP)/ref.log 2>&1 || { tail -30 $(EQUIV_TOP)/ref.log; rm -f $@; exit 1; }

$(EQUIV_TOP_IN)/synthesized.v: $(EQUIV_TOP)/1_synth.key
	@mkdir -p $(EQUIV_TOP_IN)
	@cp $(EQUIV_TOP_FLOW)/1_synth.v $@

$(EQUIV_TOP)/jobs.key: $(EQUIV_JOB_TEMPLATE) tools/equiv.mk FORCE
	$(call write_key,$(filter-out FORCE,$^),$(EQUIV_JOB_SETTINGS) $(call cell_libs,SS) $(EQUIV_TOP_CLOCKS))

$(EQUIV_TOP)/synthesized.yaml: $(EQUIV_TOP)/jobs.key
	@mkdir -p $(EQUIV_TOP)
	@$(call equiv_job,$@,synthesized,$(TOP),synthesized.v,$(call cell_libs,SS),$(EQUIV_TOP_CLOCKS),)

$(EQUIV_TOP)/synthesized.key: $(EQUIV_TOP)/synthesized.yaml $(EQUIV_TOP_IN)/synthesized.v \
        $(EQUIV_TOP)/1_synth.v $(EQUIV_TOP_IN)/ref.v FORCE
	$(call write_key,$(filter-out FORCE,$^),$(EQUIV_VERSION))

$(EQUIV_TOP)/synthesized.pass: $(EQUIV_TOP)/synthesized.key
	@rm -f $@ $(EQUIV_TOP)/synthesized.json
	@echo "$(TOP) equivalence, synthesized netlist: $(EQUIV_TOP)/synthesized.log"
	@status=0; ( $(call equiv_run,$(EQUIV_TOP),synthesized) ) > $(EQUIV_TOP)/synthesized.out 2>&1 || status=$$?; \
	$(call equiv_summary,$(EQUIV_TOP),synthesized) || tail -5 $(EQUIV_TOP)/synthesized.out; \
	if [ $$status -ne $(EQUIV_EQUAL) ]; then echo "equivalence: synthesized top not proved (exit $$status)"; exit 1; fi
	@touch $@

.PHONY: equiv-top
equiv-top: $(EQUIV_TOP)/synthesized.pass

# --------------------------------------------------------------------------
#  Mutants proved against the RTL
# --------------------------------------------------------------------------
# A mutant that no input at the ports can show is proved instead. The
# mutated module is synthesized with its stages and checked against the
# reference of the unmutated RTL, and then against the reference of the
# mutated RTL, which shows that the netlist is the mutant's. A case whose
# verdict is "different" holds a mutant that the ports do show, and its
# first check must end not equivalent.
MUTANT_CASES_DIR := tests/cases/mutant_equiv
MUTANT_CASES     := $(patsubst $(MUTANT_CASES_DIR)/%/rtl.patch,%,$(wildcard $(MUTANT_CASES_DIR)/*/rtl.patch))
EQUIV_MUTANTS    := $(EQUIV_DIR)/mutants
MUTANT_RTL       := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))

mutant_field = $(shell awk '$$1 == "$(2)" { print $$2 }' $(MUTANT_CASES_DIR)/$(1)/case.txt)

$(EQUIV_MUTANTS)/%/verdict: $(MUTANT_CASES_DIR)/%/rtl.patch $(MUTANT_CASES_DIR)/%/case.txt \
        $(MUTANT_RTL) tools/synth_stages.tcl $(EQUIV_JOB_TEMPLATE)
	@rm -rf $(EQUIV_MUTANTS)/$* && mkdir -p $(EQUIV_MUTANTS)/$*/reports
	@cp -r rtl $(EQUIV_MUTANTS)/$*/
	@patch -s -d $(EQUIV_MUTANTS)/$* -p1 < $<
	@echo "mutant $*: $(EQUIV_MUTANTS)/$*"

	@# Mutated netlist with its stages, one copy for each check
	@DESIGN=$(call mutant_field,$*,top) REPORT_DIR=$(EQUIV_MUTANTS)/$*/reports \
	    NETLIST=$(EQUIV_MUTANTS)/$*/mutant.v STAGES_DIR=$(EQUIV_MUTANTS)/$*/stages \
	    SDC_FILE=$(MUTANT_CASES_DIR)/$(call mutant_field,$*,sdc) SDC_HELPER_DIR=/opt/signoff RIMU_MODE=func \
	    TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' RC_FILE=$(RC_FILE) \
	    LIB_FILES='$(call cell_libs,SS)' DONT_USE='$(TOP_DONT_USE)' THREADS=$(EQUIV_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    RTL_FILES='$(MUTANT_RTL:%=$(EQUIV_MUTANTS)/$*/%)' RTL_INCLUDE='' \
	    $(SYNTH_STAGES_RUN) > $(EQUIV_MUTANTS)/$*/synth.log 2>&1 \
	    || { tail -30 $(EQUIV_MUTANTS)/$*/synth.log; exit 1; }
	@for check in original mutated; do \
	    mkdir -p $(EQUIV_MUTANTS)/$*/$$check/in && \
	    cp $(EQUIV_MUTANTS)/$*/mutant.v $(EQUIV_MUTANTS)/$*/$$check/in/ && \
	    cp -r $(EQUIV_MUTANTS)/$*/stages $(EQUIV_MUTANTS)/$*/$$check/in/ || exit 1; \
	done

	@# References of the unmutated and the mutated RTL
	@$(call equiv_reference,$(call mutant_field,$*,top),$(call cell_libs,SS),,,$(EQUIV_MUTANTS)/$*/original/in/ref.v,$(MUTANT_RTL)) \
	    > $(EQUIV_MUTANTS)/$*/original/ref.log 2>&1 || { tail -30 $(EQUIV_MUTANTS)/$*/original/ref.log; exit 1; }
	@$(call equiv_reference,$(call mutant_field,$*,top),$(call cell_libs,SS),,,$(EQUIV_MUTANTS)/$*/mutated/in/ref.v,$(MUTANT_RTL:%=$(EQUIV_MUTANTS)/$*/%)) \
	    > $(EQUIV_MUTANTS)/$*/mutated/ref.log 2>&1 || { tail -30 $(EQUIV_MUTANTS)/$*/mutated/ref.log; exit 1; }

	@# Checks and verdict
	@for check in original mutated; do \
	    $(call equiv_job,$(EQUIV_MUTANTS)/$*/$$check/check.yaml,check,$(call mutant_field,$*,top),mutant.v,$(call cell_libs,SS),$(call mutant_field,$*,clocks),) || exit 1; \
	    status=0; ( $(call equiv_run,$(EQUIV_MUTANTS)/$*/$$check,check) ) > $(EQUIV_MUTANTS)/$*/$$check/check.out 2>&1 || status=$$?; \
	    echo "$$check $$status" >> $(EQUIV_MUTANTS)/$*/status.txt; \
	    printf '%-9s ' $$check; $(call equiv_summary,$(EQUIV_MUTANTS)/$*/$$check,check) || tail -5 $(EQUIV_MUTANTS)/$*/$$check/check.out; \
	done
	@expected=$(if $(filter different,$(call mutant_field,$*,verdict)),$(EQUIV_DIFFERENT),$(EQUIV_EQUAL)); \
	grep -qx "original $$expected" $(EQUIV_MUTANTS)/$*/status.txt \
	    || { echo "mutant $*: against the unmutated RTL, expected exit $$expected"; exit 1; }; \
	grep -qx "mutated $(EQUIV_EQUAL)" $(EQUIV_MUTANTS)/$*/status.txt \
	    || { echo "mutant $*: the netlist is not proved to be the mutant's"; exit 1; }
	@cp $(EQUIV_MUTANTS)/$*/status.txt $@

.PHONY: equiv-mutants
equiv-mutants: $(MUTANT_CASES:%=$(EQUIV_MUTANTS)/%/verdict)
