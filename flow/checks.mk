# ==========================================================================
#  checks.mk : the project's own checks beside sign-off
# ==========================================================================

include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_ENV  = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)'

$(CHECK_DIR)/%: PNR_THREADS := $(CHECK_THREADS)

# Each level is checked at its final layout once that exists, else at its
# placement. The checks never build a layout: the layout files are not
# prerequisites, so that a check can't start a flow run, and a missing one
# fails the check. What they derive here is written afresh at every run.
ENGINE_CHECK_STAGE ?= $(if $(wildcard $(BUILD)/rimu_engine/6_final.def),final,place)
TOP_CHECK_STAGE    ?= $(if $(wildcard $(BUILD)/rimu_bpd/6_final.def),final,place)

# --------------------------------------------------------------------------
#  Netlists, layouts and parasitics of each level
# --------------------------------------------------------------------------
ENGINE_CHECK_DEF := $(BUILD)/rimu_engine/$(if $(filter final,$(ENGINE_CHECK_STAGE)),6_final,3_place).def
TOP_CHECK_DEF    := $(BUILD)/rimu_bpd/$(if $(filter final,$(TOP_CHECK_STAGE)),6_final,3_place).def

ENGINE_CHECK_NETLIST := $(if $(filter final,$(ENGINE_CHECK_STAGE)),$(BUILD)/rimu_engine/6_final.v,$(CHECK_DIR)/rimu_engine_place.v)
TOP_CHECK_NETLIST    := $(if $(filter final,$(TOP_CHECK_STAGE)),$(BUILD)/rimu_bpd/6_final.v,$(CHECK_DIR)/rimu_bpd_place.v)

# The engine views that the top's flow takes: the routed engine's once
# they exist, else the early ones written from the placed engine.
CHECK_MACRO_LEFS := $(MACRO_LEFS)
TOP_CHECK_VIEWS  := $(if $(wildcard $(BUILD)/rimu_engine/views/rimu_engine.lef),$(BUILD)/rimu_engine/views,$(BUILD)/rimu_bpd/engine_views)

# Wall-clock limits, past which a check fails: a simulator can stand on one
# time step without end.
SCAN_LIMIT_ENGINE := 40m
SCAN_LIMIT_TOP    := 4h
SCAN_LIMIT_SERIAL := 2h
FLAT_LIMIT        := 30m

# $(call require,FILES) stops a recipe on the first file that is missing.
require = @for file in $(1); do test -e $$file || { echo "FAIL  cannot run: $$file is missing"; exit 1; }; done

$(CHECK_DIR)/rimu_engine_place.v: scripts/def_netlist.tcl FORCE
	$(call require,$(BUILD)/rimu_engine/3_place.def)
	@mkdir -p $(@D)
	$(CHECK_ENV) MACRO_LEFS='$(CHECK_MACRO_LEFS)' DEF_FILE=$(BUILD)/rimu_engine/3_place.def NETLIST=$@ \
	    $(PNR_RUN) scripts/def_netlist.tcl > $(CHECK_DIR)/rimu_engine_place_netlist.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/rimu_engine_place_netlist.log; exit 1; }

$(CHECK_DIR)/rimu_bpd_place.v: scripts/def_netlist.tcl FORCE
	$(call require,$(BUILD)/rimu_bpd/3_place.def $(TOP_CHECK_VIEWS)/rimu_engine.lef)
	@mkdir -p $(@D)
	$(CHECK_ENV) MACRO_LEFS='$(TOP_CHECK_VIEWS)/rimu_engine.lef' DEF_FILE=$(BUILD)/rimu_bpd/3_place.def NETLIST=$@ \
	    $(PNR_RUN) scripts/def_netlist.tcl > $(CHECK_DIR)/rimu_bpd_place_netlist.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/rimu_bpd_place_netlist.log; exit 1; }

# Parasitics: the routed engine's hand-off SPEF of each corner, and for
# every other layout one file from this folder, extracted when routed and
# estimated when placed.
ENGINE_CHECK_SPEF_SLOW := $(if $(filter final,$(ENGINE_CHECK_STAGE)),$(BUILD)/rimu_engine/views/rimu_engine_slow.spef,$(CHECK_DIR)/rimu_engine_place.spef)
ENGINE_CHECK_SPEF_FAST := $(if $(filter final,$(ENGINE_CHECK_STAGE)),$(BUILD)/rimu_engine/views/rimu_engine_fast.spef,$(CHECK_DIR)/rimu_engine_place.spef)
TOP_CHECK_SPEF         := $(CHECK_DIR)/rimu_bpd_$(TOP_CHECK_STAGE).spef

$(CHECK_DIR)/rimu_engine_place.spef: scripts/level_spef.tcl FORCE
	$(call require,$(BUILD)/rimu_engine/3_place.def)
	@mkdir -p $(@D)
	$(CHECK_ENV) MACRO_LEFS='$(CHECK_MACRO_LEFS)' LIB_FILES='$(SS_LIBS)' DEF_FILE=$(BUILD)/rimu_engine/3_place.def RC_FILE=$(RC_FILE) \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$@ \
	    $(PNR_RUN) scripts/level_spef.tcl > $(CHECK_DIR)/rimu_engine_place_spef.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/rimu_engine_place_spef.log; exit 1; }

$(TOP_CHECK_SPEF): scripts/level_spef.tcl FORCE
	$(call require,$(TOP_CHECK_DEF) $(TOP_CHECK_VIEWS)/rimu_engine.lef $(TOP_CHECK_VIEWS)/rimu_engine_slow.lib)
	@mkdir -p $(@D)
	$(CHECK_ENV) MACRO_LEFS='$(TOP_CHECK_VIEWS)/rimu_engine.lef' \
	    LIB_FILES='$(call cell_libs,SS) $(TOP_CHECK_VIEWS)/rimu_engine_slow.lib' DEF_FILE=$(TOP_CHECK_DEF) RC_FILE=$(RC_FILE) \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$@ \
	    $(PNR_RUN) scripts/level_spef.tcl > $(CHECK_DIR)/rimu_bpd_spef.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/rimu_bpd_spef.log; exit 1; }

# --------------------------------------------------------------------------
#  Cell models and chain tables
# --------------------------------------------------------------------------
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS    := $(MACROS:%=macros/%.v)
CELL_MODELS     := $(CHECK_DIR)/cell_models.v

$(CHECK_DIR)/cell_models.key: scripts/cell_models.py $(KIT_CELL_MODELS) FORCE
	$(call write_key,$(filter-out FORCE,$^),)

$(CELL_MODELS): $(CHECK_DIR)/cell_models.key
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@ $(KIT_CELL_MODELS)

# Chains traced from each scan_out back to its scan_in: flops, lockup
# latches, inversions and the flops inside engines.
$(CHECK_DIR)/rimu_engine_chains.txt: $(CELL_MODELS) scripts/scan_chains.py $(filter $(CHECK_DIR)/%,$(ENGINE_CHECK_NETLIST)) FORCE
	$(call require,$(ENGINE_CHECK_NETLIST))
	python3 scripts/scan_chains.py --top rimu_engine --out $@ --models $(CELL_MODELS) $(MACRO_MODELS) -- $(ENGINE_CHECK_NETLIST)

# The top's second table follows each scan_out back to scan_in[0] with
# SCAN_SETUP.SERIAL set.
$(CHECK_DIR)/rimu_bpd_chains.txt $(CHECK_DIR)/rimu_bpd_serial_chains.txt &: $(CELL_MODELS) scripts/scan_chains.py \
        $(filter $(CHECK_DIR)/%,$(TOP_CHECK_NETLIST) $(ENGINE_CHECK_NETLIST)) FORCE
	$(call require,$(TOP_CHECK_NETLIST) $(ENGINE_CHECK_NETLIST))
	python3 scripts/scan_chains.py --top rimu_bpd --out $(CHECK_DIR)/rimu_bpd_chains.txt \
	    --serial-out $(CHECK_DIR)/rimu_bpd_serial_chains.txt --models $(CELL_MODELS) $(MACRO_MODELS) -- \
	    $(TOP_CHECK_NETLIST) $(ENGINE_CHECK_NETLIST)

# --------------------------------------------------------------------------
#  Unknown control outputs after reset
# --------------------------------------------------------------------------
CHECK_RTL := $(foreach pattern,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rimu_bpd.json"))["files"]))'),$(sort $(wildcard $(pattern))))
RESET_X_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(1) scripts/reset_x_tb.sv
RESET_X_CASE := tests/cases/reset_x_fault

.PHONY: check-reset-x check-reset-x-fault

check-reset-x: $(CELL_MODELS)
	$(call sim_rtl,reset_x_tb,$(call RESET_X_FILES,$(CHECK_RTL))) > $(CHECK_DIR)/reset_x.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/reset_x.log; exit 1; }
	@grep -E '^PASS  checks\.reset_x ' $(CHECK_DIR)/reset_x.log

# The case's patch applied to a copy of the RTL
check-reset-x-fault: $(CELL_MODELS) $(RESET_X_CASE)/rtl.patch $(RESET_X_CASE)/expected.txt
	@rm -rf $(CHECK_DIR)/reset_x_fault && mkdir -p $(CHECK_DIR)/reset_x_fault
	@cp -r rtl $(CHECK_DIR)/reset_x_fault/
	@patch -s -d $(CHECK_DIR)/reset_x_fault -p1 < $(RESET_X_CASE)/rtl.patch
	@bash scripts/expect_fault.sh $(RESET_X_CASE)/expected.txt $(CHECK_DIR)/reset_x_fault/run.log \
	    $(call sim_rtl,reset_x_tb,$(call RESET_X_FILES,$(CHECK_RTL:%=$(CHECK_DIR)/reset_x_fault/%)))

# --------------------------------------------------------------------------
#  Mutants of the BIST controller
# --------------------------------------------------------------------------
# The sign-off mutant check puts no mutant in rimu_mbist, so listed mutants
# of it run against the bench's runs that start, refuse or cut a BIST run
# or read its status. The fault case keeps only the register run, which
# must leave too many of them alive.
MBIST_MUTANTS      := tests/cases/mbist_mutants
MBIST_MUTANT_FILES  = $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_RTL) $(sort $(wildcard tb/*.sv))
MBIST_MUTANT_RUNS  := $(shell python3 -c 'import json; \
    runs = json.load(open("designs/rimu_bpd.json"))["bench"]["plusargs"]; \
    print(";".join(run for run in runs if any(test in run for test in ("test=mbist", "test=reset_all", "test=registers"))))')

# $(call mbist_mutants,RUNS,OUT_DIR)
mbist_mutants = SIM_COMMAND='$(call sim_rtl_command,rimu_bpd_tb)' SIM_FILES='$(MBIST_MUTANT_FILES)' \
    BENCH_RUNS='$(1)' BAR_PERCENT=85 MUTANT_JOBS=4 \
    python3 scripts/mbist_mutants.py $(MBIST_MUTANTS)/mutants.txt rtl/top/rimu_mbist.sv $(2)

.PHONY: check-mbist-mutants check-mbist-mutants-fault

check-mbist-mutants check-mbist-mutants-fault: CHECK_THREADS := 2

check-mbist-mutants: $(CELL_MODELS)
	@rm -rf $(CHECK_DIR)/mbist_mutants
	$(call mbist_mutants,$(MBIST_MUTANT_RUNS),$(CHECK_DIR)/mbist_mutants)

check-mbist-mutants-fault: $(CELL_MODELS) $(MBIST_MUTANTS)/expected.txt
	@rm -rf $(CHECK_DIR)/mbist_mutants_fault && mkdir -p $(CHECK_DIR)/mbist_mutants_fault
	@bash scripts/expect_fault.sh $(MBIST_MUTANTS)/expected.txt $(CHECK_DIR)/mbist_mutants_fault/run.log \
	    env $(call mbist_mutants,+test=registers,$(CHECK_DIR)/mbist_mutants_fault)

# --------------------------------------------------------------------------
#  Scan shift and capture through every chain
# --------------------------------------------------------------------------
SCAN_TB := scripts/scan_check_pkg.sv scripts/scan_capture_probe.sv
SCAN_CASE := tests/cases/scan_fault

# $(call scan_sim,CHAINS,TABLE,LEVEL,NETLISTS,HARNESS)
scan_sim = $(call sim_netlist,scan_shift_tb,CHAINS=$(1),+chains=$(2) +level=$(3) \
    $(CELL_MODELS) $(MACRO_MODELS) $(4) $(SCAN_TB) $(5) scripts/scan_shift_tb.sv)

.PHONY: check-scan-engine check-scan-top check-scan-fault

check-scan-engine: $(CHECK_DIR)/rimu_engine_chains.txt $(CELL_MODELS)
	timeout $(SCAN_LIMIT_ENGINE) $(call scan_sim,3,$<,rimu_engine,$(ENGINE_CHECK_NETLIST),scripts/scan_engine_harness.sv) \
	    > $(CHECK_DIR)/scan_rimu_engine.log 2>&1 || { echo "exit $$? (124: past $(SCAN_LIMIT_ENGINE))"; tail -20 $(CHECK_DIR)/scan_rimu_engine.log; exit 1; }
	@grep -E '^(PASS|FAIL)  checks\.' $(CHECK_DIR)/scan_rimu_engine.log

check-scan-top: $(CHECK_DIR)/rimu_bpd_chains.txt $(CELL_MODELS)
	timeout $(SCAN_LIMIT_TOP) $(call scan_sim,24,$<,rimu_bpd,$(ENGINE_CHECK_NETLIST) $(TOP_CHECK_NETLIST),scripts/scan_top_harness.sv) \
	    > $(CHECK_DIR)/scan_rimu_bpd.log 2>&1 || { echo "exit $$? (124: past $(SCAN_LIMIT_TOP))"; tail -20 $(CHECK_DIR)/scan_rimu_bpd.log; exit 1; }
	@grep -E '^(PASS|FAIL)  checks\.' $(CHECK_DIR)/scan_rimu_bpd.log

# --------------------------------------------------------------------------
#  Scan shift through the serial chain
# --------------------------------------------------------------------------
# The chains are loaded in parallel, SERIAL is set through the TAP, and the
# block shifts on as one chain for the longest chain and the pattern, so
# that every join carries at least the pattern's length. ring_clk lags clk
# by 2 ns at every edge, which a join from clk into ring_clk without a
# lockup latch does not survive in the simulator. A bit changes with a
# chance of one in eight, which keeps the netlist's activity low. The
# whole serial length would take over ten times as many cycles.
SERIAL_CASE := tests/cases/scan_serial_fault
RING_LAG_NS := 2.0
SCAN_TOGGLE := 8

# $(call serial_sim,CHAINS_TABLE,SERIAL_TABLE,TOP_NETLIST)
serial_sim = $(call sim_netlist,scan_shift_tb,CHAINS=24,+chains=$(1) +serial_chains=$(2) +level=rimu_bpd \
    +ring_lag=$(RING_LAG_NS) +toggle=$(SCAN_TOGGLE) $(CELL_MODELS) $(MACRO_MODELS) $(ENGINE_CHECK_NETLIST) $(3) \
    $(SCAN_TB) scripts/scan_top_harness.sv scripts/scan_shift_tb.sv)

.PHONY: check-scan-serial check-scan-serial-fault

check-scan-serial: $(CHECK_DIR)/rimu_bpd_chains.txt $(CHECK_DIR)/rimu_bpd_serial_chains.txt $(CELL_MODELS)
	timeout $(SCAN_LIMIT_SERIAL) $(call serial_sim,$(CHECK_DIR)/rimu_bpd_chains.txt,$(CHECK_DIR)/rimu_bpd_serial_chains.txt,$(TOP_CHECK_NETLIST)) \
	    > $(CHECK_DIR)/scan_serial_rimu_bpd.log 2>&1 || { echo "exit $$? (124: past $(SCAN_LIMIT_SERIAL))"; tail -30 $(CHECK_DIR)/scan_serial_rimu_bpd.log; exit 1; }
	@grep -E '^(PASS|FAIL)  checks\.' $(CHECK_DIR)/scan_serial_rimu_bpd.log

# The case bypasses the lockup latch of one join and puts another on the
# clock of the flop that it feeds, in a copy of the top netlist.
check-scan-serial-fault: $(CELL_MODELS) $(SERIAL_CASE)/damage.py $(SERIAL_CASE)/expected.txt \
        $(filter $(CHECK_DIR)/%,$(TOP_CHECK_NETLIST) $(ENGINE_CHECK_NETLIST))
	$(call require,$(TOP_CHECK_NETLIST) $(ENGINE_CHECK_NETLIST))
	@mkdir -p $(CHECK_DIR)/scan_serial_fault
	python3 $(SERIAL_CASE)/damage.py $(TOP_CHECK_NETLIST) $(CHECK_DIR)/scan_serial_fault/rimu_bpd.v
	python3 scripts/scan_chains.py --top rimu_bpd --out $(CHECK_DIR)/scan_serial_fault/chains.txt \
	    --serial-out $(CHECK_DIR)/scan_serial_fault/serial_chains.txt --models $(CELL_MODELS) $(MACRO_MODELS) -- \
	    $(CHECK_DIR)/scan_serial_fault/rimu_bpd.v $(ENGINE_CHECK_NETLIST)
	@bash scripts/expect_fault.sh $(SERIAL_CASE)/expected.txt $(CHECK_DIR)/scan_serial_fault/run.log \
	    timeout $(SCAN_LIMIT_SERIAL) $(call serial_sim,$(CHECK_DIR)/scan_serial_fault/chains.txt,$(CHECK_DIR)/scan_serial_fault/serial_chains.txt,$(CHECK_DIR)/scan_serial_fault/rimu_bpd.v)

# The case damages two scan enables of the engine netlist, which the chain
# trace does not see.
check-scan-fault: $(CELL_MODELS) $(SCAN_CASE)/damage.py $(SCAN_CASE)/expected.txt $(filter $(CHECK_DIR)/%,$(ENGINE_CHECK_NETLIST))
	$(call require,$(ENGINE_CHECK_NETLIST))
	@mkdir -p $(CHECK_DIR)/scan_fault
	python3 $(SCAN_CASE)/damage.py $(ENGINE_CHECK_NETLIST) $(CHECK_DIR)/scan_fault/rimu_engine.v
	python3 scripts/scan_chains.py --top rimu_engine --out $(CHECK_DIR)/scan_fault/chains.txt \
	    --models $(CELL_MODELS) $(MACRO_MODELS) -- $(CHECK_DIR)/scan_fault/rimu_engine.v
	@bash scripts/expect_fault.sh $(SCAN_CASE)/expected.txt $(CHECK_DIR)/scan_fault/run.log \
	    timeout $(SCAN_LIMIT_ENGINE) $(call scan_sim,3,$(CHECK_DIR)/scan_fault/chains.txt,rimu_engine,$(CHECK_DIR)/scan_fault/rimu_engine.v,scripts/scan_engine_harness.sv)

# --------------------------------------------------------------------------
#  FIFO latch array through scan capture
# --------------------------------------------------------------------------
# The FIFO latches are on no chain. One latch bit is stuck in a copy of the
# engine netlist, and one pattern loads its stuck value into the whole array
# in shift, writes the opposite into its slot in the first capture cycle and
# reads it into a lane flop in the second. The fault-free unload must hold
# the written word, and the stuck unload must differ from it at that flop.
FIFO_DIR    := $(CHECK_DIR)/fifo_capture
FIFO_CASE   := tests/cases/fifo_capture_fault
FIFO_SLOT   := 13
FIFO_BIT    := 304
FIFO_STUCK  := 1
FIFO_MODELS  = $(CELL_MODELS) $(MACRO_MODELS)
FIFO_SCRIPT := python3 scripts/fifo_capture.py

# $(call fifo_sim,NETLIST,IMAGE)
fifo_sim = timeout $(SCAN_LIMIT_ENGINE) $(call sim_netlist,fifo_capture_tb,CHAINS=3,+load=$(FIFO_DIR)/load.memb \
    +image=$(2) +cycles=$$(grep -cv '^//' $(FIFO_DIR)/load.memb) $(FIFO_MODELS) $(1) \
    scripts/scan_engine_harness.sv scripts/fifo_capture_tb.sv)

# $(call fifo_judge,GOOD_IMAGE,STUCK_IMAGE,STUCK_VALUE)
fifo_judge = $(FIFO_SCRIPT) judge --expect $(FIFO_DIR)/expect.json --order $(FIFO_DIR)/chain_order.txt \
    --good $(1) $(if $(2),--stuck-image $(2) --stuck-value $(3))

.PHONY: check-fifo-capture check-fifo-capture-fault

check-fifo-capture check-fifo-capture-fault: CHECK_THREADS := 1

# The two runs go side by side on one thread each.
check-fifo-capture: $(CELL_MODELS) scripts/fifo_capture.py scripts/fifo_capture_tb.sv scripts/scan_engine_harness.sv
	$(call require,$(ENGINE_CHECK_NETLIST) $(MACRO_MODELS))
	@rm -rf $(FIFO_DIR) && mkdir -p $(FIFO_DIR)
	@sha256sum $(ENGINE_CHECK_NETLIST) | tee $(FIFO_DIR)/netlist.txt
	$(FIFO_SCRIPT) reach --models $(FIFO_MODELS) --out $(FIFO_DIR)/reach.txt $(ENGINE_CHECK_NETLIST)
	$(FIFO_SCRIPT) pattern --models $(FIFO_MODELS) --slot $(FIFO_SLOT) --bit $(FIFO_BIT) --stuck $(FIFO_STUCK) \
	    --out $(FIFO_DIR) $(ENGINE_CHECK_NETLIST)
	$(FIFO_SCRIPT) stuck --slot $(FIFO_SLOT) --bit $(FIFO_BIT) --value $(FIFO_STUCK) \
	    $(ENGINE_CHECK_NETLIST) $(FIFO_DIR)/rimu_engine_stuck.v
	$(call fifo_sim,$(ENGINE_CHECK_NETLIST),$(FIFO_DIR)/good.image) > $(FIFO_DIR)/good.log 2>&1 & good=$$!; \
	$(call fifo_sim,$(FIFO_DIR)/rimu_engine_stuck.v,$(FIFO_DIR)/stuck.image) > $(FIFO_DIR)/stuck.log 2>&1 & stuck=$$!; \
	good_status=0; wait $$good || good_status=$$?; \
	stuck_status=0; wait $$stuck || stuck_status=$$?; \
	for run in good:$$good_status stuck:$$stuck_status; do \
	    if [ $${run#*:} -ne 0 ]; then \
	        echo "FAIL  checks.fifo_capture.simulation  the $${run%:*} run exited $${run#*:} (124: past $(SCAN_LIMIT_ENGINE))"; \
	        tail -20 $(FIFO_DIR)/$${run%:*}.log; exit 1; \
	    fi; \
	    grep -E '^fifo_capture_tb: ' $(FIFO_DIR)/$${run%:*}.log || { echo "FAIL  checks.fifo_capture.simulation  the $${run%:*} run printed no summary"; exit 1; }; \
	done
	$(call fifo_judge,$(FIFO_DIR)/good.image,$(FIFO_DIR)/stuck.image,$(FIFO_STUCK))

# The case judges the stuck unload as the fault-free one, runs the
# structural reach on the stuck netlist, whose latch output is cut, and
# simulates the latch stuck at the value that capture writes, which no
# pattern of this kind can see.
check-fifo-capture-fault: scripts/fifo_capture.py $(wildcard $(FIFO_CASE)/*)
	$(call require,$(FIFO_DIR)/expect.json $(FIFO_DIR)/good.image $(FIFO_DIR)/stuck.image $(FIFO_DIR)/rimu_engine_stuck.v)
	@rm -rf $(FIFO_DIR)/fault && mkdir -p $(FIFO_DIR)/fault
	@bash scripts/expect_fault.sh $(FIFO_CASE)/expected_fault_free.txt $(FIFO_DIR)/fault/fault_free.log \
	    $(call fifo_judge,$(FIFO_DIR)/stuck.image)
	@bash scripts/expect_fault.sh $(FIFO_CASE)/expected_reach.txt $(FIFO_DIR)/fault/reach.log \
	    $(FIFO_SCRIPT) reach --models $(FIFO_MODELS) --out $(FIFO_DIR)/fault/reach.txt $(FIFO_DIR)/rimu_engine_stuck.v
	$(FIFO_SCRIPT) stuck --slot $(FIFO_SLOT) --bit $(FIFO_BIT) --value $$((1 - $(FIFO_STUCK))) \
	    $(ENGINE_CHECK_NETLIST) $(FIFO_DIR)/fault/rimu_engine_written.v
	$(call fifo_sim,$(FIFO_DIR)/fault/rimu_engine_written.v,$(FIFO_DIR)/fault/written.image) \
	    > $(FIFO_DIR)/fault/written_sim.log 2>&1 || { tail -20 $(FIFO_DIR)/fault/written_sim.log; exit 1; }
	@bash scripts/expect_fault.sh $(FIFO_CASE)/expected_stuck_bit.txt $(FIFO_DIR)/fault/stuck_bit.log \
	    $(call fifo_judge,$(FIFO_DIR)/good.image,$(FIFO_DIR)/fault/written.image,$$((1 - $(FIFO_STUCK))))

# --------------------------------------------------------------------------
#  Memory BIST on the final netlists
# --------------------------------------------------------------------------
# The testbench's two mbist runs, side by side on one thread each, with a
# monitor on the TAP pins that prints every STATUS read. March C- must pass
# in every macro of every engine, or fail in the one faulty macro alone.
MBIST_DIR        := $(CHECK_DIR)/mbist_gates
MBIST_LIMIT      := 6000
MBIST_FAULT      := u_engine_5 u_msg_1
MBIST_WALL_LIMIT := 3h
MBIST_CASE       := tests/cases/mbist_gates_fault
MBIST_FILES       = $(CELL_MODELS) $(MACRO_MODELS) $(ENGINE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) \
                    $(sort $(wildcard tb/*.sv)) scripts/mbist_gate_tb.sv

# $(call mbist_sim,PLUSARGS)
mbist_sim = timeout $(MBIST_WALL_LIMIT) $(call sim_netlist,mbist_gate_tb,,$(MBIST_FILES) +test=mbist $(1))

# $(call mbist_verdict,KEY,LOG,STATUS,OPTIONS)
mbist_verdict = python3 scripts/mbist_gate_check.py --key $(1) --limit $(MBIST_LIMIT) --status $(3) $(4) $(2)

.PHONY: check-mbist-gates check-mbist-gates-fault

check-mbist-gates: CHECK_THREADS := 1
check-mbist-gates: $(CELL_MODELS) scripts/mbist_gate_tb.sv scripts/mbist_gate_check.py
	$(call require,$(ENGINE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(MBIST_FILES))
	@mkdir -p $(MBIST_DIR)
	@sha256sum $(ENGINE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) | tee $(MBIST_DIR)/netlists.txt
	$(call mbist_sim,) > $(MBIST_DIR)/pass.log 2>&1 & pass=$$!; \
	$(call mbist_sim,+fault_engine=$(word 1,$(MBIST_FAULT)) +fault_macro=$(word 2,$(MBIST_FAULT))) \
	    > $(MBIST_DIR)/fault.log 2>&1 & fault=$$!; \
	pass_status=0; wait $$pass || pass_status=$$?; \
	fault_status=0; wait $$fault || fault_status=$$?; \
	failed=0; \
	$(call mbist_verdict,checks.mbist_gates.march_c,$(MBIST_DIR)/pass.log,$$pass_status) || failed=1; \
	$(call mbist_verdict,checks.mbist_gates.diagnosis,$(MBIST_DIR)/fault.log,$$fault_status,--fault $(MBIST_FAULT)) || failed=1; \
	exit $$failed

# The case judges the logs of check-mbist-gates the wrong way round: the
# fault run as a pass run, against a limit below March C-'s own length, and
# the pass run as the fault run.
check-mbist-gates-fault: scripts/mbist_gate_check.py $(wildcard $(MBIST_CASE)/*)
	$(call require,$(MBIST_DIR)/pass.log $(MBIST_DIR)/fault.log)
	@bash scripts/expect_fault.sh $(MBIST_CASE)/expected_march_c.txt $(MBIST_DIR)/fault_case_march_c.log \
	    python3 scripts/mbist_gate_check.py --key checks.mbist_gates.march_c --limit 2000 $(MBIST_DIR)/fault.log
	@bash scripts/expect_fault.sh $(MBIST_CASE)/expected_diagnosis.txt $(MBIST_DIR)/fault_case_diagnosis.log \
	    $(call mbist_verdict,checks.mbist_gates.diagnosis,$(MBIST_DIR)/pass.log,0,--fault $(MBIST_FAULT))

# --------------------------------------------------------------------------
#  Flat timing across the hierarchy
# --------------------------------------------------------------------------
# Clocks are propagated once the top has its tree, and the parasitics are
# sign-off's only when both levels are routed.
FLAT_MODES := func shift capture mbist
FLAT_CASE  := tests/cases/flat_timing_fault
SKEW_CASE  := tests/cases/port_skew_fault
comma := ,
FLAT_PARASITICS := $(if $(filter place,$(ENGINE_CHECK_STAGE) $(TOP_CHECK_STAGE)),parasitics estimated where placed (engine $(ENGINE_CHECK_STAGE)$(comma) top $(TOP_CHECK_STAGE)),extracted)

# Port registers of the engines and the top may differ in clock arrival by
# the skew that the engine's port budgets allow, common-path credit taken.
PORT_SKEW_LIMIT_PS := 85

# $(call flat_timing,MODE,ENGINE_SPEF_SLOW,ENGINE_SPEF_FAST,CLOCKS,REPORTS[,TOP_SPEF])
flat_timing = LIB_FILES='$(SS_LIBS)' FAST_LIB_FILES='$(FF_LIBS)' \
    ENGINE_NETLIST=$(ENGINE_CHECK_NETLIST) TOP_NETLIST=$(TOP_CHECK_NETLIST) \
    ENGINE_SPEF_SLOW=$(2) ENGINE_SPEF_FAST=$(3) TOP_SPEF_SLOW=$(or $(6),$(TOP_CHECK_SPEF)) TOP_SPEF_FAST=$(or $(6),$(TOP_CHECK_SPEF)) \
    SDC_FILE=constraints/rimu_bpd.sdc MODE=$(1) CLOCKS=$(4) PARASITICS='$(FLAT_PARASITICS)' \
    REPORT_DIR=$(5) SKEW_LIMIT_PS=$(PORT_SKEW_LIMIT_PS) $(PNR_RUN) scripts/flat_timing.tcl

FLAT_FILES  := $(ENGINE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(ENGINE_CHECK_SPEF_SLOW) $(ENGINE_CHECK_SPEF_FAST) $(TOP_CHECK_SPEF)
FLAT_INPUTS := $(sort $(filter $(CHECK_DIR)/%,$(FLAT_FILES))) constraints/rimu_bpd.sdc scripts/flat_timing.tcl
FLAT_CLOCKS := $(if $(filter final,$(TOP_CHECK_STAGE)),propagated,ideal)

.PHONY: $(FLAT_MODES:%=check-flat-timing-%) check-flat-timing-fault check-port-skew-fault

# One session a mode, one mode after the other
$(FLAT_MODES:%=check-flat-timing-%): check-flat-timing-%: $(FLAT_INPUTS)
	$(call require,$(FLAT_FILES))
	timeout $(FLAT_LIMIT) env $(call flat_timing,$*,$(ENGINE_CHECK_SPEF_SLOW),$(ENGINE_CHECK_SPEF_FAST),$(FLAT_CLOCKS),$(CHECK_DIR)/flat_timing) \
	    > $(CHECK_DIR)/flat_timing_$*.log 2>&1 || { grep -E '^(PASS|FAIL)  ' $(CHECK_DIR)/flat_timing_$*.log || tail -20 $(CHECK_DIR)/flat_timing_$*.log; exit 1; }
	@grep -E '^(PASS|FAIL)  ' $(CHECK_DIR)/flat_timing_$*.log

# The case's engine parasitics carry twenty times their capacitance, and
# the clocks are propagated whether the top has a tree or not.
check-flat-timing-fault: $(FLAT_INPUTS) $(FLAT_CASE)/scale_caps.awk $(FLAT_CASE)/expected.txt
	$(call require,$(FLAT_FILES))
	@mkdir -p $(CHECK_DIR)/flat_timing_fault
	awk -v factor=20 -f $(FLAT_CASE)/scale_caps.awk $(ENGINE_CHECK_SPEF_SLOW) > $(CHECK_DIR)/flat_timing_fault/engine.spef
	@bash scripts/expect_fault.sh $(FLAT_CASE)/expected.txt $(CHECK_DIR)/flat_timing_fault/run.log \
	    timeout $(FLAT_LIMIT) env $(call flat_timing,func,$(CHECK_DIR)/flat_timing_fault/engine.spef,$(CHECK_DIR)/flat_timing_fault/engine.spef,propagated,$(CHECK_DIR)/flat_timing_fault)

# The case's top parasitics put 100 fF more on the clk pin of one engine,
# which makes that engine's registers late. The pin's own net is a few um
# long, so scaling its capacitance would plant next to nothing.
SKEW_ENGINE := u_engine_4

check-port-skew-fault: $(FLAT_INPUTS) $(SKEW_CASE)/load_clock_pin.awk $(SKEW_CASE)/expected.txt
	$(call require,$(FLAT_FILES))
	@mkdir -p $(CHECK_DIR)/port_skew_fault
	awk -v instance=$(SKEW_ENGINE) -v added=0.1 -f $(SKEW_CASE)/load_clock_pin.awk $(TOP_CHECK_NETLIST) $(TOP_CHECK_SPEF) \
	    > $(CHECK_DIR)/port_skew_fault/rimu_bpd.spef
	@bash scripts/expect_fault.sh $(SKEW_CASE)/expected.txt $(CHECK_DIR)/port_skew_fault/run.log \
	    timeout $(FLAT_LIMIT) env $(call flat_timing,func,$(ENGINE_CHECK_SPEF_SLOW),$(ENGINE_CHECK_SPEF_FAST),propagated,$(CHECK_DIR)/port_skew_fault,$(CHECK_DIR)/port_skew_fault/rimu_bpd.spef)

# --------------------------------------------------------------------------
#  Layout targets
# --------------------------------------------------------------------------
TARGETS_CASE := tests/cases/targets_fault

# $(call check_targets,LEVEL,DEF,MACRO_LEFS,CHAIN_TABLE[,ENGINE_LOG])
# The top's scan wire is that of the whole block, with each engine's taken
# from the engine's own run of this check.
ENGINE_TARGETS_LOG := $(CHECK_DIR)/targets_rimu_engine.log
check_targets = $(CHECK_ENV) LEVEL=$(1) DEF_FILE=$(2) MACRO_LEFS='$(3)' CHAIN_TABLE=$(4) \
    ENGINE_TARGETS_LOG=$(or $(5),$(ENGINE_TARGETS_LOG)) $(PNR_RUN) scripts/check_targets.tcl

.PHONY: check-targets-engine check-targets-top check-targets-fault

check-targets-engine: $(CHECK_DIR)/rimu_engine_chains.txt scripts/check_targets.tcl
	$(call require,$(ENGINE_CHECK_DEF))
	$(call check_targets,rimu_engine,$(ENGINE_CHECK_DEF),$(CHECK_MACRO_LEFS),$(CHECK_DIR)/rimu_engine_chains.txt) \
	    > $(CHECK_DIR)/targets_rimu_engine.log 2>&1 || { grep -E '^(PASS|FAIL)  ' $(CHECK_DIR)/targets_rimu_engine.log || tail -20 $(CHECK_DIR)/targets_rimu_engine.log; exit 1; }
	@grep -E '^(PASS|FAIL)  ' $(CHECK_DIR)/targets_rimu_engine.log

check-targets-top: $(CHECK_DIR)/rimu_bpd_chains.txt scripts/check_targets.tcl
	$(call require,$(TOP_CHECK_DEF) $(TOP_CHECK_VIEWS)/rimu_engine.lef $(ENGINE_TARGETS_LOG))
	@test $(ENGINE_TARGETS_LOG) -nt $(ENGINE_CHECK_DEF) \
	    || { echo "FAIL  cannot run: $(ENGINE_TARGETS_LOG) is older than $(ENGINE_CHECK_DEF); run check-targets-engine"; exit 1; }
	$(call check_targets,rimu_bpd,$(TOP_CHECK_DEF),$(TOP_CHECK_VIEWS)/rimu_engine.lef,$(CHECK_DIR)/rimu_bpd_chains.txt) \
	    > $(CHECK_DIR)/targets_rimu_bpd.log 2>&1 || { grep -E '^(PASS|FAIL)  ' $(CHECK_DIR)/targets_rimu_bpd.log || tail -20 $(CHECK_DIR)/targets_rimu_bpd.log; exit 1; }
	@grep -E '^(PASS|FAIL)  ' $(CHECK_DIR)/targets_rimu_bpd.log

# The case swaps half the engine's cells to SLVT and moves an engine of the
# top east, its chain tables hold chains too long, too uneven and too many,
# and its engine result gives the engine twice its scan wire.
check-targets-fault: $(wildcard $(TARGETS_CASE)/*)
	$(call require,$(ENGINE_CHECK_DEF) $(TOP_CHECK_DEF) $(TOP_CHECK_VIEWS)/rimu_engine.lef)
	@mkdir -p $(CHECK_DIR)/targets_fault
	$(CHECK_ENV) MACRO_LEFS='$(CHECK_MACRO_LEFS)' DEF_FILE=$(ENGINE_CHECK_DEF) BAD_DEF=$(CHECK_DIR)/targets_fault/rimu_engine.def \
	    $(PNR_RUN) $(TARGETS_CASE)/damage.tcl > $(CHECK_DIR)/targets_fault/damage_engine.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/targets_fault/damage_engine.log; exit 1; }
	$(CHECK_ENV) MACRO_LEFS='$(TOP_CHECK_VIEWS)/rimu_engine.lef' DEF_FILE=$(TOP_CHECK_DEF) BAD_DEF=$(CHECK_DIR)/targets_fault/rimu_bpd.def \
	    $(PNR_RUN) $(TARGETS_CASE)/damage.tcl > $(CHECK_DIR)/targets_fault/damage_top.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/targets_fault/damage_top.log; exit 1; }
	@bash scripts/expect_fault.sh $(TARGETS_CASE)/expected_engine.txt $(CHECK_DIR)/targets_fault/engine.log \
	    env $(call check_targets,rimu_engine,$(CHECK_DIR)/targets_fault/rimu_engine.def,$(CHECK_MACRO_LEFS),$(TARGETS_CASE)/engine_chains.txt)
	@bash scripts/expect_fault.sh $(TARGETS_CASE)/expected_top.txt $(CHECK_DIR)/targets_fault/top.log \
	    env $(call check_targets,rimu_bpd,$(CHECK_DIR)/targets_fault/rimu_bpd.def,$(TOP_CHECK_VIEWS)/rimu_engine.lef,$(TARGETS_CASE)/top_chains.txt,$(TARGETS_CASE)/engine_targets.log)

# --------------------------------------------------------------------------
#  All checks
# --------------------------------------------------------------------------
# One at a time, each with its planted fault. CHECKS_CI are quick enough
# for every landing. The hand-off checks read the views of make handoff
# and fail when those are missing. The model's fault case reads the flat
# timing that check-handoff-model writes, so it comes after it.
CHECKS := check-reset-x check-reset-x-fault \
          check-mbist-mutants check-mbist-mutants-fault \
          check-targets-engine check-targets-top check-targets-fault \
          check-scan-engine check-scan-top check-scan-fault \
          check-scan-serial check-scan-serial-fault \
          check-fifo-capture check-fifo-capture-fault \
          check-mbist-gates check-mbist-gates-fault \
          $(FLAT_MODES:%=check-flat-timing-%) check-flat-timing-fault check-port-skew-fault \
          check-handoff-pins check-handoff-pins-fault \
          check-handoff-sdc check-handoff-sdc-fault \
          check-handoff-model check-handoff-model-fault
CHECKS_CI := check-reset-x check-reset-x-fault check-mbist-mutants check-mbist-mutants-fault

$(CHECKS): PNR_THREADS := $(CHECK_THREADS)

.PHONY: checks
checks: $(CELL_MODELS)
	bash scripts/run_checks.sh $(CHECK_DIR)/logs $(CHECKS)
