# Commands of the team's tools, for the Makefile

THREADS ?= 8

# synthesis: gatesyn, script TOP SDC OUT [BLACKBOX ..]
SYNTH ?= SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_SUMMARY ?= grep -E "FLOW-040|PROOF-001"

# layout: laypnr takes OpenROAD's Tcl
PNR ?= laypnr -threads $(THREADS) -no_splash -exit

# simulation
SIM ?= poppy sim

# equivalence: eqcheck with a job file
EQUIV ?= eqcheck --config

# pictures: OpenROAD's own viewer, offscreen
VIEW ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

SIGNOFF ?= signoff
