# tool commands, the only place the flow names them
THREADS ?= 8
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PNR_RUN = $(PNR) -exit

include tools/synth.mk tools/equiv.mk tools/sim.mk
