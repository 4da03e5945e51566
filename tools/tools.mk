# ==============================================================================
# tools.mk : tool commands and their fixed options
# ==============================================================================

THREADS        := 6

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
PNR            := laypnr
PNR_RUN         = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Routed-design steps that only this tool has, sourced by route.tcl and eco.tcl
PNR_HOOKS      := tools/pnr_hooks.tcl

# Fails on the placer's warnings for an SDC name that matches nothing
LOG_CHECK       = tools/log_check.sh

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQCHECK        := eqcheck
EQCHECK_RUN     = tools/eqcheck.sh

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
SIM            := poppy
SIM_RUN         = $(SIM) sim --threads $(THREADS)

# How the simulator starts the line of a failed assertion
SIM_ERROR      := ^ERROR

# ------------------------------------------------------------------------------
# Tools that CI calls
# ------------------------------------------------------------------------------
CI_TOOLS        = $(SYNTH) $(PNR) $(EQCHECK)

# ------------------------------------------------------------------------------
# Version stamps
# ------------------------------------------------------------------------------
TOOL_VERSIONS   = $(SYNTH) --version; $(PNR) --version; $(EQCHECK) --version; $(SIM) --version
