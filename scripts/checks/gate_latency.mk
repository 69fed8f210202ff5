# GATED CLOCK LATENCY
# Clock arrival of each gated flop against the flops of other clock branches
# (ungated, or behind another gate) that launch into
# its D or capture from its outputs, one router session a corner, on the
# clock-tree stage's database or a later one (GATE_LATENCY_STAGE=4_route).
# The bound at slow is the tree builder's skew bound, which a balanced gated
# subtree keeps against the rest of its clock. At fast, where hold binds, it
# is the hold margin that the clock-tree stage repairs to (cts_hold_margin),
# since the gates took away the hold mux whose minimum delay used to sit in
# every path into a gated flop. Typ keeps the tree's bound.
GATE_LATENCY_STAGE ?= 3_cts
GATE_LATENCY_DB ?= $(BUILD_DIR)/$(GATE_LATENCY_STAGE).odb
GATE_LATENCY_BOUND ?= slow=0.15,typ=0.15,fast=0.10
GATE_LATENCY_CHECK = python3 scripts/checks/check_gate_latency.py --pnr '$(PNR_RUN)' --platform $(PLATFORM_DIR) \
                     --bound $(GATE_LATENCY_BOUND)

# The bad database is the good one with a delay cell between one clock gate
# of the CSR and its tree, about 0.25 ns at fast.
GATE_LATENCY_BAD = $(CHECKS_DIR)/gate_latency_bad
GATE_LATENCY_BAD_GATE = u_csr.u_misc_gate.u_cell
GATE_LATENCY_BAD_CELLS = 1

.PHONY: check-gate-latency check-gate-latency-bad

check-gate-latency:
	$(GATE_LATENCY_CHECK) --database $(GATE_LATENCY_DB) --work $(CHECKS_DIR)/gate_latency

check-gate-latency-bad:
	rm -rf $(GATE_LATENCY_BAD)
	mkdir -p $(GATE_LATENCY_BAD)
	BLOCK=$(BLOCK) BLOCK_DIR=$(BLOCK_DIR) BUILD_DIR=$(GATE_LATENCY_BAD) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=4 \
	  GATE_LATENCY_DB=$(GATE_LATENCY_DB) GATE_LATENCY_BAD_DB=$(GATE_LATENCY_BAD)/$(GATE_LATENCY_STAGE).odb \
	  GATE_LATENCY_BAD_GATE=$(GATE_LATENCY_BAD_GATE) GATE_LATENCY_BAD_CELLS=$(GATE_LATENCY_BAD_CELLS) \
	  $(subst {script},scripts/checks/gate_latency_bad.tcl,$(PNR_RUN)) > $(GATE_LATENCY_BAD)/delay.log 2>&1 \
	  || { tail -5 $(GATE_LATENCY_BAD)/delay.log; exit 1; }
	$(call expect_failure,$(GATE_LATENCY_CHECK) --database $(GATE_LATENCY_BAD)/$(GATE_LATENCY_STAGE).odb --corners fast \
	  --work $(GATE_LATENCY_BAD),$(GATE_LATENCY_BAD)/check.log,fast u_csr: .* (gate $(GATE_LATENCY_BAD_GATE)))

OWN_CHECKS += check-gate-latency
own-checks-bad: check-gate-latency-bad
