# RELEASE 2.0 AGAINST RELEASE 1.2
# Every unit that release 2.0 gates is proved against release 1.2's RTL on
# its own, in functional mode (scan_en at 0), with each clock gate standing
# for the enable of its flops. The equivalence checker takes a netlist as
# its candidate, so each job synthesizes the gated unit and proves the
# netlist against both release 1.2 and the gated RTL. A unit passes only
# when both proofs end in exit 0. The whole block is a job too, for the
# modules above the units that only carry scan_en down (sdp_core, tt_plane,
# main_pipe). GATED_RTL_FILES can point at another copy of the gated RTL.
GATED_UNITS = tt_scale tt_fetch tt_fill mem_access region_check region_bank freeze_mon pix_in pix_out pix_fifo \
              csr cfg_shadow
RTL_EQUIV_JOBS = $(GATED_UNITS) $(TOP)
GATED_RTL_FILES ?= $(RTL_FILES)
RTL_EQUIV_DIR = $(BUILD_DIR)/rtl_equivalence
RTL_EQUIV_WALL_S ?= 1800
RTL_EQUIV_THREADS ?= 4
RTL_EQUIV_BAD = $(CHECKS_DIR)/rtl_equivalence_bad
RTL_EQUIV_CASE = $(CHECK_CASES)/equivalence/freeze_mon_gated.sv

# $(1) unit, $(2) gated RTL files, $(3) job folder
unit_equivalence = SYNTH=$(SYNTH) EQUIV=$(EQUIV) python3 $(EQUIV_UNIT_JOB) --unit $(1) \
  --golden $$(cat $(RELEASE_1_2_SOURCES)/files.txt) --gated $(2) --work $(3) --platform $(PLATFORM_DIR) \
  --wall $(RTL_EQUIV_WALL_S) --threads $(RTL_EQUIV_THREADS)

.PHONY: rtl-equivalence rtl-equivalence-bad

rtl-equivalence-%: $(RELEASE_1_2_SOURCES)/done $(PLATFORM_DIR)/platform.tcl
	$(call unit_equivalence,$*,$(GATED_RTL_FILES),$(RTL_EQUIV_DIR)/$*)

# Each unit is a job of its own, and the target fails on every job that is
# not proved, listing it.
rtl-equivalence: $(RELEASE_1_2_SOURCES)/done $(PLATFORM_DIR)/platform.tcl
	rm -f $(RTL_EQUIV_DIR)/*/result.txt
	$(MAKE) -k --no-print-directory $(addprefix rtl-equivalence-,$(RTL_EQUIV_JOBS)) || true
	python3 scripts/equivalence/summary.py --work $(RTL_EQUIV_DIR) --out $(RTL_EQUIV_DIR)/summary.txt $(RTL_EQUIV_JOBS)

# The bad case is a gated freeze_mon whose repeat count gate loses the
# synchronous reset term of its enable. The same file with the term is
# proved first, so that the failure comes from the term alone.
rtl-equivalence-bad: $(RELEASE_1_2_SOURCES)/done $(PLATFORM_DIR)/platform.tcl
	rm -rf $(RTL_EQUIV_BAD)
	mkdir -p $(RTL_EQUIV_BAD)/good/rtl $(RTL_EQUIV_BAD)/bad/rtl
	cp $(RTL_EQUIV_CASE) $(RTL_EQUIV_BAD)/good/rtl/freeze_mon.sv
	sed 's/\.enable  (!srst_n || /.enable  (/' $(RTL_EQUIV_CASE) > $(RTL_EQUIV_BAD)/bad/rtl/freeze_mon.sv
	! cmp -s $(RTL_EQUIV_CASE) $(RTL_EQUIV_BAD)/bad/rtl/freeze_mon.sv
	$(call unit_equivalence,freeze_mon,$(subst rtl/freeze_mon.sv,$(RTL_EQUIV_BAD)/good/rtl/freeze_mon.sv,$(RTL_FILES)),$(RTL_EQUIV_BAD)/good/freeze_mon)
	$(call unit_equivalence,freeze_mon,$(subst rtl/freeze_mon.sv,$(RTL_EQUIV_BAD)/bad/rtl/freeze_mon.sv,$(RTL_FILES)),$(RTL_EQUIV_BAD)/bad/freeze_mon) || true
	$(call expect_failure,python3 scripts/equivalence/summary.py --work $(RTL_EQUIV_BAD)/bad freeze_mon,$(CHECKS_DIR)/rtl_equivalence_bad.log,freeze_mon: not equivalent)
