# ----------------------------------------------------------------------------
# pnr.mk
# Place-and-route command line of the physical stages
# ----------------------------------------------------------------------------

# Pinned to the first cores of the shared machine; followed by the log file
# and the stage script
PNR_CORES ?= 0-7
PNR_RUN = taskset -c $(PNR_CORES) $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log

# Flat timing reads finished layouts only, so its cores and threads are its
# own and never change a layout stage's stamp
FLAT_CORES   ?= $(PNR_CORES)
FLAT_THREADS ?= $(PNR_THREADS)
FLAT_RUN = taskset -c $(FLAT_CORES) $(PNR) -threads $(FLAT_THREADS) -no_splash -exit -log
