# Tools of the flow, included by the Makefile

THREADS := 4

# Synthesis: gatesyn runs tools/synth.tcl, settings in the environment
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# Effort by level: max takes the lane's logic 770 um2 (0.4%) below medium's
SYNTH_EFFORT_decoder_lane := max
SYNTH_EFFORT_decoder_pool := medium
synth_run = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || \
            { tail -20 $(1)/synth.log; exit 1; }; grep -E 'FLOW-04[0-2]' $(1)/synth.log

# Place and route: laypnr takes OpenROAD's command line and Tcl
PNR := laypnr
PNR_FLAGS := -threads $(THREADS) -no_splash -exit
PNR_LOG_CHECK := tools/hooks/check_pnr_log.sh

# Equivalence: eqcheck against gatesyn's reference of the RTL
EQUIV_RUN := tools/hooks/equivalence.sh
CHANGED_REGISTERS := tools/hooks/changed_registers.sh
export EQUIV_THREADS := $(THREADS)
export EQUIV_WALL_S := 1800

# Simulation
SIM := poppy
SIM_RUN := tools/hooks/simulate.sh

# Pictures: laypnr draws none, so OpenROAD reads the DEF
VIEWER := openroad
VIEWER_FLAGS := -threads $(THREADS) -no_splash -exit
