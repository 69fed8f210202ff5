# MACRO PINS AT A CORE RESET
# The axi run cuts palette and icon writes that wait for the fill by a core
# reset inside a clk_core cycle. A monitor bound to each SRAM wrapper counts
# the changes of its macro's enables, address, data and mask pins outside the
# time step of a rising edge of the port's clock, which in a zero-delay
# simulation only an asynchronous reset makes. The bad copies put the core's
# asynchronous reset back on the telltale plane and clear the fetch's state
# with it, as before the mend, so that the palette grant follows the reset
# between clock edges.
MACRO_PINS_CHECK = python3 scripts/checks/check_macro_pins.py --sim '$(SIM_RUN_PROBE)'

OWN_CHECKS += check-macro-pins
own-checks-bad: check-macro-pins-bad

.PHONY: check-macro-pins check-macro-pins-bad

check-macro-pins:
	$(MACRO_PINS_CHECK) --work $(CHECKS_DIR)/macro_pins

check-macro-pins-bad:
	$(call expect_failure,$(MACRO_PINS_CHECK) --swap rtl/sdp_core.sv=$(CHECK_CASES)/macro_pins_sdp_core.sv \
	  --swap rtl/tt_fetch.sv=$(CHECK_CASES)/macro_pins_tt_fetch.sv --work $(CHECKS_DIR)/macro_pins_bad,$(CHECKS_DIR)/macro_pins_bad.log,u_core.u_tt.u_palette:)
