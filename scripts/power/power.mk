# POWER BREAKDOWN AND CORNERS
# make power-report splits the sign-off's power by unit, clock and class,
# make power-corners prices the same activity at the three corners
# (doc/power_breakdown.rst). POWER_RUN_NAME names the sign-off run in the reports.
POWER_DIR = build/power
POWER_SIGNOFF = $(SIGNOFF_OUT)/power
POWER_PARASITICS = $(SIGNOFF_OUT)/parasitics
POWER_CLOCKS = clk_core clk_axi clk_pix
POWER_FLOPS = sg13g2_*df*
POWER_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
POWER_CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
POWER_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
POWER_RUN_NAME ?= $(RUN_NAME)

POWER_INPUTS = $(SIGNOFF_OUT)/layout/final.v $(POWER_SIGNOFF)/ports.sdc $(SIGNOFF_OUT)/activity/activity.tcl \
               scripts/power/instance_power.tcl
POWER_ENV = POWER_NETLIST=$(SIGNOFF_OUT)/layout/final.v POWER_TOP=$(BLOCK) POWER_SDC=$(POWER_SIGNOFF)/ports.sdc \
            POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl POWER_FLOPS='$(POWER_FLOPS)'

# The sign-off's timer is OpenSTA, and the split must repeat its figures
# flop by flop. The router's timer prices a flop's clock pin differently
# (doc/power_breakdown.rst, Two timers), so it runs beside it for comparison only.
POWER_STA = sta -no_splash -threads 4 -exit
POWER_ROUTER = $(PNR) $(PNR_FLAGS) -threads 4 -exit

# The kit has no SRAM Liberty at -40 C: the fast corner takes the -55 C one.
power_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
power_corner_libs = $(POWER_CELL_LIBS)/sg13g2_stdcell_$(1).lib \
                    $(foreach macro,$(MACROS),$(POWER_SRAM_LIBS)/$(macro)_$(call power_sram_corner,$(1)).lib)
POWER_SIGNOFF_LIBS = $(POWER_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(sort $(wildcard $(POWER_SIGNOFF)/macro*.lib))

# $(1) the timer, $(2) the Liberty files, $(3) the SPEF, $(4) the log
define power_run
	@test -n "$(wordlist 2,2,$(2))" || { echo "no SRAM Liberty among: $(2)"; exit 1; }
	@mkdir -p $(dir $(4))
	$(POWER_ENV) POWER_LIBS="$(2)" POWER_SPEF=$(3) POWER_OUT=$(dir $(4)) \
	  $(1) scripts/power/instance_power.tcl > $(4).run 2>&1 || { tail -20 $(4).run; exit 1; }
	@grep -q '^POWER RUN DONE' $(4).run || { tail -20 $(4).run; echo "the timer run did not finish"; exit 1; }
	mv $(4).run $(4)
endef

.PHONY: power-report power-report-bad power-corners power-timers power-doc

# SIGN-OFF'S INPUTS
$(POWER_DIR)/signoff/opensta/power.log: $(POWER_INPUTS) $(POWER_PARASITICS)/typ_1p20V_25C.spef
	$(call power_run,$(POWER_STA),$(POWER_SIGNOFF_LIBS),$(POWER_PARASITICS)/typ_1p20V_25C.spef,$@)

$(POWER_DIR)/signoff/router/power.log: $(POWER_INPUTS) $(POWER_PARASITICS)/typ_1p20V_25C.spef
	$(call power_run,$(POWER_ROUTER),$(POWER_SIGNOFF_LIBS),$(POWER_PARASITICS)/typ_1p20V_25C.spef,$@)

POWER_REPORT = python3 scripts/power/power_report.py --clocks $(POWER_CLOCKS) --flops '$(POWER_FLOPS)' \
               --run $(POWER_DIR)/signoff/opensta --run-name $(POWER_RUN_NAME)

# The report then sets the units and classes against release 1.2's baseline
# and the renewed estimate, and fails on a unit more than 20% and 0.1 mW off
# its estimate that has no reason in the reasons table.
POWER_BASELINE = scripts/power/baseline_r26.tsv
POWER_REASONS = scripts/power/estimate_reasons.tsv
POWER_COMPARE = python3 scripts/power/power_compare.py --breakdown $(POWER_DIR)/breakdown.json \
                --baseline $(POWER_BASELINE)

power-report: $(POWER_DIR)/signoff/opensta/power.log
	$(POWER_REPORT) --instances $(POWER_SIGNOFF)/instances.tsv --figures $(SIGNOFF_OUT)/report.json --out $(POWER_DIR)
	$(POWER_COMPARE) --reasons $(POWER_REASONS) --out $(POWER_DIR)

# Each bad case is a small copy: no instance file, its first 2,000 lines
# and part of the next, report.json with a total 2% over the instances', and
# the reasons table without its first reason.
POWER_BAD = $(POWER_DIR)/bad

power-report-bad: $(POWER_DIR)/signoff/opensta/power.log
	python3 scripts/power/bad_inputs.py --instances $(POWER_SIGNOFF)/instances.tsv \
	  --figures $(SIGNOFF_OUT)/report.json --out $(POWER_BAD)
	$(call expect_failure,$(POWER_REPORT) --instances $(POWER_BAD)/missing/instances.tsv \
	  --figures $(SIGNOFF_OUT)/report.json --out $(POWER_BAD)/missing,$(POWER_BAD)/missing.log,instances: missing)
	$(call expect_failure,$(POWER_REPORT) --instances $(POWER_BAD)/truncated/instances.tsv \
	  --figures $(SIGNOFF_OUT)/report.json --out $(POWER_BAD)/truncated,$(POWER_BAD)/truncated.log,instances: truncated)
	$(call expect_failure,$(POWER_REPORT) --instances $(POWER_SIGNOFF)/instances.tsv \
	  --figures $(POWER_BAD)/total/report.json --out $(POWER_BAD)/total,$(POWER_BAD)/total.log,instances: total)
	mkdir -p $(POWER_BAD)/reasons
	sed 2d $(POWER_REASONS) > $(POWER_BAD)/reasons/estimate_reasons.tsv
	$(call expect_failure,$(POWER_COMPARE) --reasons $(POWER_BAD)/reasons/estimate_reasons.tsv \
	  --out $(POWER_BAD)/reasons,$(POWER_BAD)/reasons.log,reasons: .* has no reason)
	grep -q "^FAIL reasons: $$(sed -n '2s/\t.*//p' $(POWER_REASONS)) is " $(POWER_BAD)/reasons.log

# CORNERS
$(POWER_DIR)/corners/%/opensta/power.log: $(POWER_INPUTS) $(POWER_PARASITICS)/%.spef
	$(call power_run,$(POWER_STA),$(call power_corner_libs,$*),$(POWER_PARASITICS)/$*.spef,$@)

$(POWER_DIR)/corners/%/router/power.log: $(POWER_INPUTS) $(POWER_PARASITICS)/%.spef
	$(call power_run,$(POWER_ROUTER),$(call power_corner_libs,$*),$(POWER_PARASITICS)/$*.spef,$@)

POWER_CORNER_LOGS = $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/corners/$(corner)/opensta/power.log \
                      $(POWER_DIR)/corners/$(corner)/router/power.log)

power-corners: $(POWER_CORNER_LOGS) $(POWER_DIR)/signoff/opensta/power.log $(POWER_DIR)/signoff/router/power.log
	python3 scripts/power/power_corners.py --clocks $(POWER_CLOCKS) --flops '$(POWER_FLOPS)' \
	  --figures $(SIGNOFF_OUT)/report.json --signoff-run $(POWER_DIR)/signoff --corners $(POWER_CORNERS) \
	  --corner-runs $(POWER_DIR)/corners --run-name $(POWER_RUN_NAME) --out $(POWER_DIR)

# TWO TIMERS ON ONE FLOP
# A running clock and still data pins, with the kit's Liberty and with a
# copy whose flop clock pin lacks its group without a condition.
POWER_TIMERS = $(POWER_DIR)/timers
POWER_TYP_LIB = $(POWER_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib

power-timers:
	@mkdir -p $(POWER_TIMERS)
	python3 scripts/power/drop_default_group.py --liberty $(POWER_TYP_LIB) --cell sg13g2_sdfrbpq_1 --pin CLK \
	  --out $(POWER_TIMERS)/without_default.lib
	@rm -f $(POWER_TIMERS)/timers.txt
	@for lib in $(POWER_TYP_LIB) $(POWER_TIMERS)/without_default.lib; do \
	  for timer in sta router; do \
	    if [ $$timer = sta ]; then command="$(POWER_STA)"; else command="$(POWER_ROUTER)"; fi; \
	    POWER_LIB=$$lib $$command tests/power/one_flop.tcl > $(POWER_TIMERS)/run.log 2>&1 || true; \
	    [ $$(grep -c '^D duty' $(POWER_TIMERS)/run.log) -eq 3 ] || { cat $(POWER_TIMERS)/run.log; exit 1; }; \
	    grep '^D duty' $(POWER_TIMERS)/run.log | sed "s|^|$$timer, $$(basename $$lib): |" | tee -a $(POWER_TIMERS)/timers.txt; \
	  done; \
	done

# ONE FLOP IN NGSPICE
# The flop of the one-flop test at the transistor level, held and toggling,
# against both timers' pricing of the same activity (doc/power_breakdown.rst).
FLOP_SPICE = $(POWER_DIR)/flop_spice
FLOP_SPICE_RUN_NAME ?= R27
FLOP_SPICE_KIT = $(PDK_ROOT)/ihp-sg13g2
FLOP_SPICE_DRIVER = python3 scripts/power/flop_spice.py \
  --models $(FLOP_SPICE_KIT)/libs.tech/ngspice/models/cornerMOSlv.lib \
  --view schematic=$(FLOP_SPICE_KIT)/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
  --spiceinit $(FLOP_SPICE_KIT)/libs.tech/ngspice/.spiceinit --liberty $(POWER_TYP_LIB) \
  --timer sta=$(FLOP_SPICE)/timers/sta.log --timer router=$(FLOP_SPICE)/timers/router.log

.PHONY: flop-spice flop-spice-bad

$(FLOP_SPICE)/timers/%.log: tests/power/one_flop.tcl tests/power/one_flop.v
	@mkdir -p $(dir $@)
	if [ $* = sta ]; then command="$(POWER_STA)"; else command="$(POWER_ROUTER)"; fi; \
	  POWER_LIB=$(POWER_TYP_LIB) $$command tests/power/one_flop.tcl > $@.run 2>&1 || { cat $@.run; exit 1; }
	@[ $$(grep -c '^CASE ' $@.run) -eq 3 ] || { cat $@.run; echo "the timer priced no three cases"; exit 1; }
	mv $@.run $@

# The kit's netlist has no wires, so the cell is also extracted from its
# layout, with capacitances only.
FLOP_SPICE_EXTRACTED = $(FLOP_SPICE)/extracted/sg13g2_sdfrbpq_1.spice

$(FLOP_SPICE_EXTRACTED): scripts/power/flop_extract.tcl
	@mkdir -p $(dir $@)
	cd $(dir $@) && PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 FLOP_CELL=sg13g2_sdfrbpq_1 \
	  FLOP_GDS=$(FLOP_SPICE_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  magic -dnull -noconsole -rcfile $(FLOP_SPICE_KIT)/libs.tech/magic/ihp-sg13g2.magicrc \
	  $(CURDIR)/scripts/power/flop_extract.tcl > extract.log 2>&1 < /dev/null || { tail -20 extract.log; exit 1; }
	@grep -qi '^\.subckt sg13g2_sdfrbpq_1 ' $@ || { tail -20 $(dir $@)extract.log; echo "no extracted flop"; exit 1; }

flop-spice: power-timers $(FLOP_SPICE)/timers/sta.log $(FLOP_SPICE)/timers/router.log $(FLOP_SPICE_EXTRACTED)
	PDK_ROOT=$(PDK_ROOT) $(FLOP_SPICE_DRIVER) --template scripts/power/flop_spice.sp \
	  --view extracted=$(FLOP_SPICE_EXTRACTED) \
	  --timers-table $(POWER_TIMERS)/timers.txt --run-name $(FLOP_SPICE_RUN_NAME) --out $(FLOP_SPICE)

# Two bad decks made from the template: a clock source held low, and a
# supply source under another name, so that no current is found for VDD.
FLOP_SPICE_BAD = $(POWER_DIR)/flop_spice_bad

flop-spice-bad: $(FLOP_SPICE)/timers/sta.log $(FLOP_SPICE)/timers/router.log
	@mkdir -p $(FLOP_SPICE_BAD)
	sed 's/^vclk clk 0 .*/vclk clk 0 0/' scripts/power/flop_spice.sp > $(FLOP_SPICE_BAD)/still_clock.sp
	sed 's/^vdd vdd 0/vcore vdd 0/' scripts/power/flop_spice.sp > $(FLOP_SPICE_BAD)/no_supply.sp
	$(call expect_failure,PDK_ROOT=$(PDK_ROOT) $(FLOP_SPICE_DRIVER) --template $(FLOP_SPICE_BAD)/still_clock.sp \
	  --cases hold_low --cycles 4 --out $(FLOP_SPICE_BAD)/still_clock,$(FLOP_SPICE_BAD)/still_clock.log,clock:)
	$(call expect_failure,PDK_ROOT=$(PDK_ROOT) $(FLOP_SPICE_DRIVER) --template $(FLOP_SPICE_BAD)/no_supply.sp \
	  --cases hold_low --cycles 4 --out $(FLOP_SPICE_BAD)/no_supply,$(FLOP_SPICE_BAD)/no_supply.log,supply:)

# BASELINE
# Release 1.2's figures are those of run R26, from its power report, and the
# estimate is make enable-report run on R26's files with release 1.2's RTL
# (ENABLE_DESIGN). Both are committed in POWER_BASELINE; the flop names of
# R26's instance table give the widths of the registers that the estimate
# names without bits.
BASELINE_RUN = R26
BASELINE_BREAKDOWN ?= build/baseline/power/breakdown.json
BASELINE_INSTANCES ?= build/baseline/signoff/power/instances.tsv
BASELINE_ENABLES ?= $(ENABLES_DIR)

.PHONY: power-baseline power-compare-doc
power-baseline:
	python3 scripts/power/power_baseline.py --breakdown $(BASELINE_BREAKDOWN) --enables $(BASELINE_ENABLES) \
	  --instances $(BASELINE_INSTANCES) --run $(BASELINE_RUN) --out $(POWER_BASELINE)

# The tables of doc/power_tables.inc and doc/power_compare.inc name the run
# whose build made them.
power-doc: power-compare-doc
	python3 scripts/power/power_excerpt.py --reports $(POWER_DIR) --out doc/power_tables.inc

power-compare-doc:
	python3 scripts/power/power_excerpt.py --reports $(POWER_DIR) --summaries compare --out doc/power_compare.inc
