# Tools of each step

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, in OpenROAD's command language
PNR = /usr/local/bin/laypnr
PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(THREADS)

# The flow's make with the router in place of OpenROAD
# Its rules leave some files as side products, so it runs serially even under make -j.
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS)

# Four-state simulation of a bench, from a list of sources
SIMULATE = tools/simulate.sh

# Pictures, in OpenROAD itself
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS)

# Parasitics of the routed levels for flat timing and the hand-off, in OpenROAD itself
EXTRACT_RUN = openroad -exit -no_splash -no_init -threads $(THREADS)
