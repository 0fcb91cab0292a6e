# Implementation tools and their options, included by the Makefile

THREADS ?= 8

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# RTL lint: refuses undriven and multiply driven signals, loops, latches
# and logic that tools build differently. The clock gate is read as a black
# box, and the kit's cell and memory models as given, without judging.
LINT_RUN = $(SYNTH_TOOL) lint --rules chip --portable --no-latches --blackbox clock_gate
lint_models = $(addprefix --ours ,$(1))

# place and route, and its abstract views
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit
# commands of the router's own, for the stages from the clock tree on
ROUTE_HOOKS := tools/route_hooks.tcl

# open tools for pictures and views that the router's database can't give
OPENROAD := openroad
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit

# static timing of the hand-off checks
STA := sta
STA_RUN = $(STA) -no_splash -exit

# simulation and equivalence
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim
EQUIV_TOOL := eqcheck

# equivalence of each netlist to the RTL
EQUIV_SCRIPT := tools/equivalence.sh
EQUIV_RUN = $(EQUIV_SCRIPT)

# folder of the sign-off helper that the SDC may source
SDC_HELPER_DIR := /opt/signoff

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
