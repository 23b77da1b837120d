# Tool commands for the Makefile
#
# gatesyn runs synthesis, laypnr the floorplan, grid, scan and placement stages, poppy the simulations and
# eqcheck the equivalence check. Every stage runs on 8 threads.

THREADS := 8

# Synthesis: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR SDC THREADS
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Place and route: one OpenROAD-compatible Tcl script a stage
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION = laypnr --version

# Simulation
SIM_RUN = poppy sim
SIM_DEFINE = -D
SIM_VERSION = poppy --version
# A bench run: $(call SIM_BENCH,FILE_LIST,TOP,SEED), then defines and plusargs
SIM_BENCH = poppy sim -f $(1) --top $(2) --seed $(3)

# Equivalence: reference and job written by tools/eqcheck/run.sh
EQ_RUN = tools/eqcheck/run.sh
EQ_VERSION = eqcheck --version
