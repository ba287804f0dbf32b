# PROJECT CHECKS
# The flat timing checks run in the place-and-route tool, which reads OpenSTA's Tcl and
# times the flat engine in about a minute where sta takes several.
CHECK_TIMER = laypnr -no_init -no_splash -threads 3 -exit

# Four-state simulation of the RTL, and of the routed netlists with the kit's cells.
CHECK_SIM = poppy sim --threads 3 --build-threads 3 --seed 1
CHECK_GATE_SIM = $(CHECK_SIM) -nospecify
