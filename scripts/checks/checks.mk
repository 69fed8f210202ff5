# OWN CHECKS
# Each check prints a line an item and fails on a miss, on a missing input
# or when its tool cannot run. A check-NAME-bad target runs the check on its
# bad input under tests/cases/checks and succeeds only if the check fails on
# the item that the input breaks.
CHECKS_DIR = build/checks
CHECK_CASES = tests/cases/checks
PYTHON_EXE ?= python3
export PYTHONDONTWRITEBYTECODE := 1

OWN_CHECKS = check-latency check-reset-x check-scan-shift check-tm2 check-correlation check-stage-margins \
             check-density

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# Every check runs, and the target fails if any of them failed.
own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

own-checks-bad: $(addsuffix -bad,$(OWN_CHECKS))

# $(1) the check's command, $(2) its log, $(3) the line that must fail
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
	if [ $$status -eq 0 ]; then echo "the check passed on its bad input"; exit 1; fi; \
	grep -q '^FAIL $(3)' $(2) || { echo "the check failed, but not on '$(3)'"; exit 1; }
endef

# LATENCY
check-latency:
	python3 scripts/checks/check_latency.py --sim '$(SIM_RUN)'

check-latency-bad:
	$(call expect_failure,python3 scripts/checks/check_latency.py --sim '$(SIM_RUN)' --work $(CHECKS_DIR)/latency_bad \
	  --swap rtl/sram_tp_256x32.sv=$(CHECK_CASES)/latency_late_write.sv,$(CHECKS_DIR)/latency_bad.log,latency:)

# RESET FROM AN UNKNOWN START
# The RTL, the synthesized netlist of the sign-off and the released block's.
check-reset-x:
	python3 scripts/checks/check_reset_x.py --sim '$(SIM_RUN)' --sim-gates '$(SIM_RUN_GATES)' --netlist $(ECO_SYNTH_NETLIST)
	python3 scripts/checks/check_reset_x.py --sim-gates '$(SIM_RUN_GATES)' --runs gates --netlist $(BUILD_DIR)/$(FINAL).v \
	  --scan-inserted --work $(CHECKS_DIR)/reset_x_final

check-reset-x-bad:
	$(call expect_failure,python3 scripts/checks/check_reset_x.py --sim-gates '$(SIM_RUN_GATES)' --runs gates \
	  --netlist $(CHECK_CASES)/reset_x_unreset_flop.v --work $(CHECKS_DIR)/reset_x_bad,$(CHECKS_DIR)/reset_x_bad.log,netlist .* in_ready:)

# SCAN SHIFT
# The ECO stage writes the chains of its netlist, new flops included.
check-scan-shift:
	python3 scripts/checks/check_scan_shift.py --sim-gates '$(SIM_RUN_GATES)' --netlist $(BUILD_DIR)/$(FINAL).v \
	  --chains $(call scan_chains,$(FINAL))

check-scan-shift-bad:
	$(call expect_failure,python3 scripts/checks/check_scan_shift.py --sim-gates '$(SIM_RUN_GATES)' \
	  --netlist $(CHECK_CASES)/scan_shift_broken/mizar_sdp.v --chains $(CHECK_CASES)/scan_shift_broken/scan_chains.txt \
	  --chain-count 2 --work $(CHECKS_DIR)/scan_shift_bad,$(CHECKS_DIR)/scan_shift_bad.log,chain 1:)

# TOPMETAL2
check-tm2:
	$(PYTHON_EXE) scripts/checks/check_tm2.py --gds $(BUILD_DIR)/$(FINAL).gds --def $(BUILD_DIR)/$(FINAL).def

check-tm2-bad:
	$(call expect_failure,$(PYTHON_EXE) scripts/checks/check_tm2.py --gds $(CHECK_CASES)/tm2_shape.gds \
	  --def $(CHECK_CASES)/tm2_shape.def,$(CHECKS_DIR)/tm2_bad.log,gds:)

# WIRE CAPACITANCE, GLOBAL ROUTE AGAINST EXTRACTION
# The estimate is the route stage's of release 1.0, the extraction the
# sign-off's of the released block.
check-correlation:
	python3 scripts/checks/check_correlation.py --pnr '$(PNR_RUN)' --route-db $(BUILD_DIR)/4_route.odb \
	  --routed-def $(BUILD_DIR)/$(FINAL).def --signoff-spef '$(SIGNOFF_OUT)/parasitics/typ*.spef'

check-correlation-bad:
	$(call expect_failure,python3 scripts/checks/check_correlation.py --inputs $(CHECK_CASES)/correlation_off,$(CHECKS_DIR)/correlation_bad.log,nets:)

# STAGE MARGINS AGAINST SIGN-OFF
check-stage-margins:
	python3 scripts/checks/check_stage_margins.py --setup $(BLOCK_DIR)/setup.tcl \
	  $(if $(filter 2.0,$(RELEASE)),--setup $(BLOCK_DIR)/release_2.tcl) --reports $(BUILD_DIR)/reports \
	  --signoff $(SIGNOFF_OUT)/timing/func

check-stage-margins-bad:
	$(call expect_failure,python3 scripts/checks/check_stage_margins.py --setup $(CHECK_CASES)/stage_margins/setup.tcl \
	  --reports $(CHECK_CASES)/stage_margins/reports --signoff $(CHECK_CASES)/stage_margins/signoff/func \
	  --endpoints 3,$(CHECKS_DIR)/stage_margins_bad.log,route:)

# METAL DENSITY
check-density: density

check-density-bad: density-bad
