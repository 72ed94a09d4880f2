# ==========================================================================
# equiv.mk : equivalence check commands and job file
# ==========================================================================

EQUIV_THREADS ?= 8
EQUIV_BUDGET  ?= 300

# --------------------------------------------------------------------------
# Synthesis stages
# --------------------------------------------------------------------------
# eqcheck needs the inner stages of the synthesis run that made a netlist
# (gatesyn's -stages), and finds no relation between the registers without
# them. The flow's run writes none, so the run is made again with them.
SYNTH_STAGES_RUN     = $(SYNTH) tools/synth_stages.tcl
TOP_SYNTH_STAGES_RUN = $(SYNTH) -e 'read_rtl -blackbox rimu_engine' 'source tools/synth_stages.tcl'

# --------------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------------
# The RTL as one flat module of word-level cells, with the ports of its
# black boxes in OUTPUT.boxes and what the check should know in
# OUTPUT.findings.
# $(call equiv_reference,TOP,LIBS,BLACK_BOXES,REMOVED_PORTS,OUTPUT,RTL)
equiv_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
    $(foreach box,$(3),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
    --findings $(5).findings -o $(5) $(6)

# --------------------------------------------------------------------------
# Job file
# --------------------------------------------------------------------------
# The job reads its inputs from in/ below its own folder. HELD is a list of
# port=value. With several clocks the control rule is turned off, which
# leaves glitches and crossings unchecked.
EQUIV_JOB_TEMPLATE := tools/equiv_job.yaml

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# $(call equiv_job,OUTPUT,NAME,TOP,NETLIST,LIBS,CLOCKS,HELD)
equiv_job = sed \
    -e "s|@NAME@|$(2)|g" \
    -e "s|@TOP@|$(3)|g" \
    -e "s|@NETLIST@|$(4)|g" \
    -e "s|@LIBS@|$(call equiv_list,$(5))|" \
    -e "s|@CLOCKS@|$(call equiv_list,$(6))|" \
    -e "s|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(7)))|" \
    -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
    $(EQUIV_JOB_TEMPLATE) > $(1)

# --------------------------------------------------------------------------
# Run and verdict
# --------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link, so it runs in the real
# path of the job's folder.
# $(call equiv_run,FOLDER,NAME)
equiv_run = cd "$$(realpath $(1))" && $(EQUIV) --config $(2).yaml

# Exit codes: 0 equivalent, 1 not equivalent; 2 (no answer) and the rest
# are failures of the check.
EQUIV_EQUAL     := 0
EQUIV_DIFFERENT := 1

# $(call equiv_summary,FOLDER,NAME) and $(call equiv_points,FOLDER,NAME)
equiv_summary = python3 tools/equiv_report.py summary $(1)/$(2).json
equiv_points  = python3 tools/equiv_report.py points $(1)/$(2).json
