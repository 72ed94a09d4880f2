# ==========================================================================
# tools.mk : team tool commands behind generic make variables
# ==========================================================================

# --------------------------------------------------------------------------
# Programs
# --------------------------------------------------------------------------
SYNTH        ?= gatesyn
PNR          ?= laypnr
SIM          ?= poppy
EQUIV        ?= eqcheck
VIEWER       ?= openroad

# --------------------------------------------------------------------------
# Command lines
# --------------------------------------------------------------------------
# Synthesis runs tools/synth.tcl with its settings in the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# A layout stage is one Tcl script, run to its end with a fixed thread count.
# The layout tool's options beyond OpenROAD's come from LAYOUT_EXTRAS.
PNR_THREADS  ?= 8
LAYOUT_EXTRAS := tools/layout.tcl
PNR_RUN       = LAYOUT_EXTRAS=$(LAYOUT_EXTRAS) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Pictures come from the open tool, which can read a DEF and draw it.
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# The static drop estimate runs in the open tool too, whose solver is the
# one that sign-off runs; the layout tool's own read a third of sign-off's
# drop on the same layout. The drop map opens the tool's window off
# screen.
IR_RUN        = $(VIEWER) -no_init -no_splash -threads 2 -exit
IR_MAP_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads 2 -exit

# --------------------------------------------------------------------------
# Versions
# --------------------------------------------------------------------------
# Each stage key holds these, so a tool update redoes the stages it runs.
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION    := $(shell $(PNR) --version 2>/dev/null | head -1)
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null | head -1)
VIEWER_VERSION := $(VIEWER) $(shell $(VIEWER) -version 2>/dev/null | head -1)

# --------------------------------------------------------------------------
# Messages
# --------------------------------------------------------------------------
# Synthesis reports a constraint that it cannot apply as a warning only.
SYNTH_SDC_FAULTS := SDC-0[0-9][0-9]
SYNTH_SUMMARY    := FLOW-04[0-2]
