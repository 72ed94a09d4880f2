# ==========================================================================
#  top.mk : synthesis command of the top level
# ==========================================================================

# The top is synthesized with the engine partition as a black box, since
# the engine is hardened on its own.
TOP_SYNTH_RUN = $(SYNTH) -e 'read_rtl -blackbox rimu_engine' 'source $(SYNTH_SCRIPT)'
