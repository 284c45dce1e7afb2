# Tool commands used by the make fragments in mk/

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
SIGNOFF ?= signoff
THREADS ?= 8
include tools/sim.mk

# Run one layout script with a given thread count, then end the session
PNR_SCRIPT = $(PNR) -threads $(1) -exit

include tools/equiv.mk
