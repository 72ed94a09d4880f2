# ==========================================================================
#  ci.mk : checks run at every landing
# ==========================================================================

SIGNOFF ?= signoff
CI_DIR  := $(BUILD)/ci

# The steps in three lanes that run side by side: the top's mutants alone
# in the first, on CI_TOP_JOBS cores; the sign-off of the engine's sources,
# the coverage of both levels and the own RTL checks in the second, on
# CI_JOBS cores; the placement of both levels with their equivalence, early
# sign-off and floorplan checks in the third, whose flows keep their own
# thread counts. The first lane is the longest, so it takes what the
# machine has beyond the other two (at least four cores). A step that fails
# is open when signoff/pending lists it as ci.STEP with its reason, and a
# listed step that passes is a fault.
CI_CORES    := $(shell nproc 2>/dev/null || echo 8)
CI_JOBS     ?= 3
CI_TOP_JOBS ?= $(shell c=$$(( $(CI_CORES) - $(CI_JOBS) - 2 )); [ $$c -lt 4 ] && c=4; echo $$c)

CI_STEPS := \
    function-top \
    -- \
    function-engine \
    coverage-engine \
    coverage-top \
    $(CHECKS_CI) \
    -- \
    place-engine \
    equiv-engine \
    early-engine \
    check-floorplan-engine \
    check-floorplan-faults \
    place-top \
    early-top \
    check-floorplan-top \
    check-scan-join-fault \
    equiv-top

.PHONY: ci $(filter-out -- place-engine place-top equiv-engine equiv-top,$(CI_STEPS))

ci:
	CI_LOG_DIR=$(CI_DIR)/lanes bash scripts/ci.sh $(CI_STEPS)

# --------------------------------------------------------------------------
#  Sign-off of the sources
# --------------------------------------------------------------------------
# The design's description, the lock, the bench and its mutants at each
# level. The mutant builds take most of the CI's time, so they share the
# cores of their lane.
function-engine:
	$(SIGNOFF) run signoff/rimu_engine.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_DIR)/function_rimu_engine

function-top:
	$(SIGNOFF) run signoff/rimu_bpd.toml --only lock,design,bench,mutants -j $(CI_TOP_JOBS) --out $(CI_DIR)/function_rimu_bpd

# --------------------------------------------------------------------------
#  Coverage of the RTL
# --------------------------------------------------------------------------
# The command reads each level's bench from its design description. A check
# that fails on a row of signoff/pending leaves the command's verdict open,
# with exit 0, so each step also reads the coverage check's own status in
# the report and fails unless it passed.

# $(call check_passed,REPORT,CHECK) prints the check's status and fails
# unless it is a pass. A missing report or check fails too.
check_passed = python3 -c 'import json, sys; \
    status = json.load(open(sys.argv[1]))["checks"].get(sys.argv[2], {}).get("status", "not run"); \
    print(f"{sys.argv[2]}: {status} in {sys.argv[1]}"); sys.exit(status != "pass")' $(1) $(2)

coverage-engine:
	$(SIGNOFF) run signoff/rimu_engine.toml --only coverage -j $(CI_JOBS) --out $(CI_DIR)/coverage_rimu_engine
	@$(call check_passed,$(CI_DIR)/coverage_rimu_engine/report.json,coverage)

coverage-top:
	$(SIGNOFF) run signoff/rimu_bpd.toml --only coverage -j $(CI_JOBS) --out $(CI_DIR)/coverage_rimu_bpd
	@$(call check_passed,$(CI_DIR)/coverage_rimu_bpd/report.json,coverage)

# --------------------------------------------------------------------------
#  Early sign-off
# --------------------------------------------------------------------------
# Constraints, exceptions and taps of each placed level. The top takes the
# engine views written from the placed engine.
early-engine: $(BUILD)/rimu_engine/3_place.def
	$(SIGNOFF) run signoff/rimu_engine.toml --early $< --out $(CI_DIR)/early_rimu_engine

early-top: $(BUILD)/rimu_bpd/3_place.def
	$(SIGNOFF) run signoff/rimu_bpd.toml --early $< -D engine_views=$(TOP_ENGINE_VIEWS) --out $(CI_DIR)/early_rimu_bpd

# --------------------------------------------------------------------------
#  Floorplan and scan targets
# --------------------------------------------------------------------------
CHECK_ENGINE_ENV = LEVEL=rimu_engine TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)'
CHECK_TOP_ENV    = LEVEL=rimu_bpd TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_ENGINE_LEF)'

# The engine's check writes its chain lengths, which the top's check adds
# to its own segments.
$(CI_DIR)/engine_chains.key: $(BUILD)/rimu_engine/3_place.def scripts/check_floorplan.tcl flow/lib/flow.tcl \
        flow/rimu_engine/setup.tcl $(LAYOUT_EXTRAS) signoff/rimu_engine.limits.toml signoff/pending FORCE
	$(call write_key,$(filter-out FORCE,$^),$(PNR_VERSION) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(CI_DIR)/engine_chains.txt: $(CI_DIR)/engine_chains.key
	@mkdir -p $(CI_DIR)
	$(CHECK_ENGINE_ENV) DEF_FILE=$(BUILD)/rimu_engine/3_place.def CHAIN_RECORD=$@ \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(CI_DIR)/check_floorplan_engine.log 2>&1 \
	    || { grep -E '^(PASS|FAIL|OPEN)|check_floorplan|Error' $(CI_DIR)/check_floorplan_engine.log; rm -f $@; exit 1; }
	@grep -E '^(PASS|FAIL|OPEN)|check_floorplan' $(CI_DIR)/check_floorplan_engine.log

check-floorplan-engine: $(CI_DIR)/engine_chains.txt

check-floorplan-top: $(BUILD)/rimu_bpd/3_place.def $(CI_DIR)/engine_chains.txt
	$(CHECK_TOP_ENV) DEF_FILE=$< ENGINE_CHAINS=$(CI_DIR)/engine_chains.txt \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(CI_DIR)/check_floorplan_top.log 2>&1 \
	    || { grep -E '^(PASS|FAIL|OPEN)|check_floorplan|Error' $(CI_DIR)/check_floorplan_top.log; exit 1; }
	@grep -E '^(PASS|FAIL|OPEN)|check_floorplan' $(CI_DIR)/check_floorplan_top.log

# The check must fail on the serial joins that the case damages in the
# placed top: a lockup latch bypassed, one moved to ring_clk and one made
# open while the clock is high.
JOIN_CASE := tests/cases/scan_join_fault

check-scan-join-fault: $(BUILD)/rimu_bpd/3_place.def $(CI_DIR)/engine_chains.txt $(JOIN_CASE)/damage.tcl $(JOIN_CASE)/expected.txt
	@mkdir -p $(CI_DIR)
	$(CHECK_TOP_ENV) DEF_FILE=$< BAD_DEF=$(CI_DIR)/scan_join_fault.def \
	    $(PNR_RUN) $(JOIN_CASE)/damage.tcl > $(CI_DIR)/scan_join_fault_damage.log 2>&1 \
	    || { tail -20 $(CI_DIR)/scan_join_fault_damage.log; exit 1; }
	@bash scripts/expect_fault.sh $(JOIN_CASE)/expected.txt $(CI_DIR)/scan_join_fault_check.log \
	    env $(CHECK_TOP_ENV) DEF_FILE=$(CI_DIR)/scan_join_fault.def ENGINE_CHAINS=$(CI_DIR)/engine_chains.txt \
	    $(PNR_RUN) scripts/check_floorplan.tcl

# The check must fail on the faults that the case plants in the placed
# engine, each on its expected item.
FAULTS_CASE := tests/cases/floorplan_faults

check-floorplan-faults: $(BUILD)/rimu_engine/3_place.def $(FAULTS_CASE)/damage.tcl $(FAULTS_CASE)/expected.txt
	@mkdir -p $(CI_DIR)
	$(CHECK_ENGINE_ENV) DEF_FILE=$< BAD_DEF=$(CI_DIR)/floorplan_faults.def \
	    $(PNR_RUN) $(FAULTS_CASE)/damage.tcl > $(CI_DIR)/floorplan_faults_damage.log 2>&1 \
	    || { tail -20 $(CI_DIR)/floorplan_faults_damage.log; exit 1; }
	@if $(CHECK_ENGINE_ENV) DEF_FILE=$(CI_DIR)/floorplan_faults.def \
	        $(PNR_RUN) scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_faults_check.log 2>&1; then \
	    echo "check_floorplan passed a damaged engine"; exit 1; fi
	@missing=0; while read -r key; do \
	    if grep -qE "^FAIL +$$key " $(CI_DIR)/floorplan_faults_check.log; then echo "caught: $$key"; \
	    else echo "missed: $$key"; missing=1; fi; \
	done < $(FAULTS_CASE)/expected.txt; exit $$missing
