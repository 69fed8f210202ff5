# RELEASE 2.0 AGAINST RELEASE 1.2 WITH THE SAME MENDS
# Every unit that release 2.0 gates is proved against release 1.2's RTL on
# its own, in functional mode (scan_en at 0), with each clock gate standing
# for the enable of its flops. The mends of design review R6-1 to R6-5
# change function, so the golden is release 1.2's RTL with the same mends
# made in its ungated code (scripts/equivalence/mends_release_1.2.patch).
# The equivalence checker takes a netlist as its candidate, so each job
# synthesizes the gated unit and proves the netlist against both the golden
# and the gated RTL. A unit passes only when both proofs end in exit 0. The
# whole block is a job too, for the modules above the units that only carry
# scan_en down (sdp_core, tt_plane, main_pipe). GATED_RTL_FILES can point at
# another copy of the gated RTL.
MENDS_PATCH = scripts/equivalence/mends_release_1.2.patch
RTL_EQUIV_GOLDEN = $(BUILD_DIR)/rtl_equivalence_golden

# A hunk that does not apply to release 1.2's RTL stops the target.
$(RTL_EQUIV_GOLDEN)/done: $(RELEASE_1_2_SOURCES)/done $(MENDS_PATCH)
	rm -rf $(RTL_EQUIV_GOLDEN)
	mkdir -p $(RTL_EQUIV_GOLDEN)
	cp -r $(RELEASE_1_2_SOURCES)/rtl $(RTL_EQUIV_GOLDEN)/
	cd $(RTL_EQUIV_GOLDEN) && patch -p1 --forward --no-backup-if-mismatch -r - < $(CURDIR)/$(MENDS_PATCH)
	sed 's|$(RELEASE_1_2_SOURCES)/|$(RTL_EQUIV_GOLDEN)/|' $(RELEASE_1_2_SOURCES)/files.txt > $(RTL_EQUIV_GOLDEN)/files.txt
	touch $@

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
RTL_EQUIV_GOLDEN_FILES = $(RTL_EQUIV_GOLDEN)/files.txt
unit_equivalence = SYNTH=$(SYNTH) EQUIV=$(EQUIV) python3 $(EQUIV_UNIT_JOB) --unit $(1) \
  --golden $$(cat $(RTL_EQUIV_GOLDEN_FILES)) --gated $(2) --work $(3) --platform $(PLATFORM_DIR) \
  --wall $(RTL_EQUIV_WALL_S) --threads $(RTL_EQUIV_THREADS)

.PHONY: rtl-equivalence rtl-equivalence-bad

rtl-equivalence-%: $(RTL_EQUIV_GOLDEN)/done $(PLATFORM_DIR)/platform.tcl
	$(call unit_equivalence,$*,$(GATED_RTL_FILES),$(RTL_EQUIV_DIR)/$*)

# Each unit is a job of its own, and the target fails on every job that is
# not proved, listing it.
rtl-equivalence: $(RTL_EQUIV_GOLDEN)/done $(PLATFORM_DIR)/platform.tcl
	rm -f $(RTL_EQUIV_DIR)/*/result.txt
	$(MAKE) -k --no-print-directory $(addprefix rtl-equivalence-,$(RTL_EQUIV_JOBS)) || true
	python3 scripts/equivalence/summary.py --work $(RTL_EQUIV_DIR) --out $(RTL_EQUIV_DIR)/summary.txt $(RTL_EQUIV_JOBS)

# The bad case is a gated freeze_mon whose repeat count gate loses the
# synchronous reset term of its enable. The same file with the term is
# proved first, so that the failure comes from the term alone. The case is
# release 1.2's freeze_mon gated, from before the mends, so its golden is
# release 1.2's RTL as released.
rtl-equivalence-bad: RTL_EQUIV_GOLDEN_FILES = $(RELEASE_1_2_SOURCES)/files.txt
rtl-equivalence-bad: $(RELEASE_1_2_SOURCES)/done $(PLATFORM_DIR)/platform.tcl
	rm -rf $(RTL_EQUIV_BAD)
	mkdir -p $(RTL_EQUIV_BAD)/good/rtl $(RTL_EQUIV_BAD)/bad/rtl
	cp $(RTL_EQUIV_CASE) $(RTL_EQUIV_BAD)/good/rtl/freeze_mon.sv
	sed 's/\.enable  (!srst_n || /.enable  (/' $(RTL_EQUIV_CASE) > $(RTL_EQUIV_BAD)/bad/rtl/freeze_mon.sv
	! cmp -s $(RTL_EQUIV_CASE) $(RTL_EQUIV_BAD)/bad/rtl/freeze_mon.sv
	$(call unit_equivalence,freeze_mon,$(subst rtl/freeze_mon.sv,$(RTL_EQUIV_BAD)/good/rtl/freeze_mon.sv,$(RTL_FILES)),$(RTL_EQUIV_BAD)/good/freeze_mon)
	$(call unit_equivalence,freeze_mon,$(subst rtl/freeze_mon.sv,$(RTL_EQUIV_BAD)/bad/rtl/freeze_mon.sv,$(RTL_FILES)),$(RTL_EQUIV_BAD)/bad/freeze_mon) || true
	$(call expect_failure,python3 scripts/equivalence/summary.py --work $(RTL_EQUIV_BAD)/bad freeze_mon,$(CHECKS_DIR)/rtl_equivalence_bad.log,freeze_mon: not equivalent)
