# ----------------------------------------------------------------------------
# power_sim.mk
# Simulator command line of the idle power check
# ----------------------------------------------------------------------------

POWER_SIM_THREADS ?= 2

# Four-state from X with the cells' specify blocks off, followed by the file
# list and the plusargs. The memory models take their functional views.
POWER_SIM_RUN = $(SIM) sim --top tfb_tb --top activity_dump -DFUNCTIONAL --timescale 1ns/1ps -nospecify \
                --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) --seed 1 -f
