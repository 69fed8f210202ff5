# CAPTURE THROUGH THE CLOCK GATES
# In capture (scan_mode high, scan_en low) a gated flop of each unit must
# hold while its gate's enable is low and load while it is high. The bad
# copy takes scan_mode on the SCE of the monitor's gate, as release 1.2's
# gates did, so that flop loads with its enable low.
CAPTURE_NETLIST ?= $(BUILD_DIR)/$(FINAL).v
CAPTURE_CHAINS ?= $(call scan_chains,$(FINAL))
CAPTURE_UNITS = u_core.u_freeze,u_core.u_regions,u_core.u_tt.u_scale
CAPTURE_OPEN_UNIT = u_core.u_freeze
CAPTURE_CHECK = python3 scripts/checks/check_capture.py --sim-gates '$(SIM_RUN_GATES)' --netlist $(CAPTURE_NETLIST) \
                --chains $(CAPTURE_CHAINS) --units $(CAPTURE_UNITS)

OWN_CHECKS += check-capture
own-checks-bad: check-capture-bad

.PHONY: check-capture check-capture-bad

check-capture:
	$(CAPTURE_CHECK) --work $(CHECKS_DIR)/capture

check-capture-bad:
	$(call expect_failure,$(CAPTURE_CHECK) --tie-open $(CAPTURE_OPEN_UNIT) \
	  --work $(CHECKS_DIR)/capture_bad,$(CHECKS_DIR)/capture_bad.log,capture $(CAPTURE_OPEN_UNIT)\..* hold from .: loaded with its enable low)
