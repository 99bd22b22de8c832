# ----------------------------------------------------------------------------
# own_sim.mk
# Simulator command line of the own checks
# ----------------------------------------------------------------------------

SIM             ?= poppy
OWN_SIM_THREADS ?= 4

# own_sim: file list, top module. Runs four-state from X, and exits 1 on
# $error. The kit's memory models take their functional views.
own_sim = $(SIM) sim -f $(1) --top $(2) -DFUNCTIONAL --timescale 1ns/1ps \
              --threads $(OWN_SIM_THREADS) --build-threads $(OWN_SIM_THREADS) --seed 1
