# ==========================================================================
#  checks.mk : simulator command lines of the project's own checks
# ==========================================================================

CHECK_THREADS ?= 4

# $(call sim_rtl,TOP,FILES) runs the RTL in four states, from unknown, and
# exits non-zero on $error or a failed assertion.
sim_rtl = $(call sim_rtl_command,$(1)) $(2)

# $(call sim_rtl_command,TOP) is the same command up to its files, for a
# script that gives the files and plusargs itself.
sim_rtl_command = $(SIM) sim --top $(1) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# $(call sim_netlist,TOP,PARAMETERS,FILES) runs a gate-level netlist from
# unknown with the kit's cell models, specify paths and timing checks off.
# The optimized run stood on one time step of the routed top's scan shift
# twice, at 20.8 and 23.0 us (known fault 799), while the unoptimized run
# passed in 40 minutes on one core, so netlists run unoptimized.
sim_netlist = env POPPY_OPT=0 $(SIM) sim --top $(1) -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(foreach parameter,$(2),-G $(parameter)) $(3)
