# MACRO PINS AT A CORE RESET
# The axi run cuts palette and icon writes that wait for the fill by a core
# reset inside a clk_core cycle. A monitor bound to each SRAM wrapper counts
# the changes of its macro's enables, address, data and mask pins outside the
# time step of a rising edge of the port's clock, which in a zero-delay
# simulation only an asynchronous reset makes.
MACRO_PINS_CHECK = python3 scripts/checks/check_macro_pins.py --sim '$(SIM_RUN_PROBE)'

OWN_CHECKS += check-macro-pins
own-checks-bad: check-macro-pins-bad

.PHONY: check-macro-pins check-macro-pins-bad

check-macro-pins:
	$(MACRO_PINS_CHECK) --work $(CHECKS_DIR)/macro_pins

# The bad copies are made from the RTL: the telltale plane takes the core's
# asynchronous reset, and the fetch's state slices clear on it.
MACRO_PINS_BAD = $(CHECKS_DIR)/macro_pins_bad_rtl

check-macro-pins-bad:
	rm -rf $(MACRO_PINS_BAD)
	mkdir -p $(MACRO_PINS_BAD)
	sed '/tt_plane u_tt (/,/);/ s/\.srst_n       (srst_n),/.srst_n       (rst_n),/' rtl/sdp_core.sv > $(MACRO_PINS_BAD)/sdp_core.sv
	perl -0pe 's/(g_state_slice.*?)always_ff \@\(posedge gclk\) begin/$${1}always_ff \@(posedge gclk or negedge srst_n) begin/s' \
	  rtl/tt_fetch.sv > $(MACRO_PINS_BAD)/tt_fetch.sv
	! cmp -s rtl/sdp_core.sv $(MACRO_PINS_BAD)/sdp_core.sv
	! cmp -s rtl/tt_fetch.sv $(MACRO_PINS_BAD)/tt_fetch.sv
	$(call expect_failure,$(MACRO_PINS_CHECK) --swap rtl/sdp_core.sv=$(MACRO_PINS_BAD)/sdp_core.sv \
	  --swap rtl/tt_fetch.sv=$(MACRO_PINS_BAD)/tt_fetch.sv --work $(CHECKS_DIR)/macro_pins_bad,$(CHECKS_DIR)/macro_pins_bad.log,u_core.u_tt.u_palette:)
