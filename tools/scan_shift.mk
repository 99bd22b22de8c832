# ----------------------------------------------------------------------------
# scan_shift.mk
# Simulator command line of the scan shift check
# ----------------------------------------------------------------------------

# Four-state from X with the cells' specify blocks off, followed by the file list
SCAN_SHIFT_SIM_RUN = $(SIM) sim --top scan_shift_tb -nospecify --threads $(SCAN_SHIFT_THREADS) \
                     --build-threads $(SCAN_SHIFT_THREADS) --seed 1 -f
