# ----------------------------------------------------------------------------
# pnr.mk
# Place-and-route command line of the physical stages
# ----------------------------------------------------------------------------

# Followed by the log file and the stage script
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log
