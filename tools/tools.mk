# Tool commands used by the make fragments in mk/

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
SIGNOFF ?= signoff
THREADS ?= 8
include tools/sim.mk
