###############################################################################
# sim.mk  Command of the four-state simulator
###############################################################################

SIM_TOOL := poppy

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Arguments that follow: -f FILE_LIST --top TOP and plusargs. Cell models run
# without their timing blocks, so the netlists simulate with zero delay.
simulate = $(SIM_TOOL) sim -nospecify --threads 4 --seed 1
