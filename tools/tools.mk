# SYNTHESIS
# Run as: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_NETLIST and SYNTH_REPORTS in the
# environment, with SYNTH_BLACKBOXES, SYNTH_PARAMETERS and SYNTH_MACRO_LIBS where needed.
SYNTH_THREADS := 4
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS := 4
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# PNR_STRICT also stops a stage at a dropped or guessed input, such as a constraint that
# matches nothing, and fails it on the end checks that stage_checks.tcl names for the
# stage in PNR_STAGE.
PNR_STRICT = PNR_HOOK=tools/stage_checks.tcl laypnr -no_init -no_splash -threads $(PNR_THREADS) --no-guess -exit

# SIMULATION
SIM = poppy sim

# EQUIVALENCE
EQUIV = eqcheck --config

export SYNTH_THREADS
