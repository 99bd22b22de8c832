# ----------------------------------------------------------------------------
# views.mk
# Place-and-route command line of the hand-off views
# ----------------------------------------------------------------------------

# The views read finished layouts only, so their cores and threads are their
# own and never change a layout stage's stamp
VIEW_CORES   ?= 0-3
VIEW_THREADS ?= 4
VIEW_RUN = taskset -c $(VIEW_CORES) $(PNR) -threads $(VIEW_THREADS) -no_splash -exit -log
