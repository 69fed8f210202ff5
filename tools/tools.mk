SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr
PNR_FLAGS = -no_init -no_splash
SIM = poppy
EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck.py
EQUIV_UNIT_JOB = tools/unit_eqcheck.py
EQUIV_WALL_S ?= 3600

# SIMULATION OF THE OWN CHECKS
# Command templates, in which {files} is a file list and {top} the bench.
# Gate-level runs take the kit's cell models without their timing.
SIM_RUN = $(SIM) sim -DFUNCTIONAL -f {files} --top {top}
SIM_RUN_GATES = $(SIM) sim -DFUNCTIONAL -nospecify -f {files} --top {top}
# The same RTL run with a second top, {probe}, beside the bench.
SIM_RUN_PROBE = $(SIM) sim -DFUNCTIONAL -f {files} --top {top} --top {probe}

# LAYOUT TOOL FOR THE OWN CHECKS
# {script} is an OpenROAD Tcl script.
PNR_RUN = $(PNR) $(PNR_FLAGS) -exit {script}

# The tree builder spends skew on timing unless -max_skew bounds it, and may
# copy clock gates unless told not to.
PNR_CTS_FLAGS = -max_skew 0.15 -no_gate_clones
# Release 2.0 asks for the balance of gated against ungated branches by name,
# which the tree builder otherwise does by default, and bounds skew at
# 0.10 ns: at 0.15 ns two gated branches of the scaler and the fill arrived
# 0.114 ns apart at the fast corner, over the gated latency check's bound.
PNR_CTS_GATED_FLAGS = -max_skew 0.10 -no_gate_clones -balance_levels
