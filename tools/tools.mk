SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr
PNR_FLAGS = -no_init -no_splash
SIM = poppy
EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck.py
EQUIV_WALL_S ?= 3600
