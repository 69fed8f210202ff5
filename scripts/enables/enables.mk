# REGISTER ENABLES AND CLOCK GATES
# The report reads the synthesized netlist that sign-off reads, and the final
# netlist, activity and power of the sign-off's power check. A run on another
# workload passes its own files in these variables, and a run on an older
# layout the design file of its own RTL.
ENABLES_DIR = build/enables
ENABLE_DESIGN ?= design.json
ENABLE_SYNTH ?= $(ECO_SYNTH_NETLIST)
ENABLE_FINAL ?= $(SIGNOFF_OUT)/layout/final.v
ENABLE_DEF ?= $(SIGNOFF_OUT)/layout/final.def
ENABLE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
ENABLE_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
ENABLE_RUN ?= $(RUN_NAME)
ENABLE_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ENABLE_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
# The router's timer's total at the power corner, from make power-corners
ENABLE_CORNERS ?= $(POWER_DIR)/corners.json
ENABLE_REPORT = $(PYTHON_EXE) scripts/enables/enable_report.py
ENABLES_BAD = $(CHECKS_DIR)/enables_bad

.PHONY: enable-report enable-report-bad enable-duties enable-duties-bad

# DUTIES AT THE ENABLES
# The workload run with a probe beside the bench counts, over the sign-off's
# power window, the edges at which each RTL clock gate's enable and each
# candidate enable is high.
DUTY_PROBE = $(PYTHON_EXE) scripts/enables/duty_probe.py --sim '$(SIM_RUN_PROBE)'
DUTY_CANDIDATES = scripts/enables/enable_candidates.tsv
DUTY_WINDOW_LOG ?= $(SIGNOFF_OUT)/bench/run.test=workload.log
DUTIES = $(ENABLES_DIR)/duties.tsv
DUTIES_BAD = $(CHECKS_DIR)/duties_bad

enable-duties:
	$(DUTY_PROBE) --candidates $(DUTY_CANDIDATES) --window-log '$(DUTY_WINDOW_LOG)' --out $(ENABLES_DIR)

# The bad cases are a candidate that names a signal the scaler lacks, and a
# window after the end of the run.
enable-duties-bad:
	mkdir -p $(DUTIES_BAD)
	$(call expect_failure,$(DUTY_PROBE) --candidates tests/enables/bad_candidates.tsv \
	  --window-log '$(DUTY_WINDOW_LOG)' --out $(DUTIES_BAD)/name,$(DUTIES_BAD)/name.log,the workload run with the probe failed)
	grep -q '^FAIL .*pair_load' $(DUTIES_BAD)/name.log
	$(call expect_failure,$(DUTY_PROBE) --candidates $(DUTY_CANDIDATES) --from-ns 2500000 --to-ns 2600000 \
	  --out $(DUTIES_BAD)/window,$(DUTIES_BAD)/window.log,window: .* holds no rising edge)

enable-report:
	$(ENABLE_REPORT) --design $(ENABLE_DESIGN) --synth $(ENABLE_SYNTH) --final $(ENABLE_FINAL) --final-def $(ENABLE_DEF) \
	  --activity $(ENABLE_ACTIVITY) --power $(ENABLE_POWER) --duties $(DUTIES) --spef-slow $(ENABLE_SPEF_SLOW) \
	  --spef-fast $(ENABLE_SPEF_FAST) --sdc $(SDC_FUNC) --corners-json $(ENABLE_CORNERS) --run $(ENABLE_RUN) \
	  --out $(ENABLES_DIR)

# The bad case is a small netlist taken from the synthesized one, with one
# flop renamed to a register that the RTL lacks and one pipeline flop marked
# as holding under an enable. Both must fail the mapping.
enable-report-bad:
	$(PYTHON_EXE) scripts/enables/bad_netlist.py --netlist $(ENABLE_SYNTH) --case tests/enables/bad_netlist.json \
	  --out $(ENABLES_BAD)/mizar_sdp.v
	$(call expect_failure,$(ENABLE_REPORT) --synth $(ENABLES_BAD)/mizar_sdp.v --map-only \
	  --out $(ENABLES_BAD),$(ENABLES_BAD)/report.log,mapping: .* names no register of the RTL)
	grep -q '^FAIL mapping: .* holds under an enable in the netlist' $(ENABLES_BAD)/report.log
