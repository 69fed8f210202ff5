include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp

BLOCK = mizar_sdp
BLOCK_DIR = flow/$(BLOCK)

# RELEASES
# Release 2.0 is built from the repository's RTL by every layout stage.
# RELEASE=1.2 rebuilds release 1.2 in a folder of its own: release 1.0's
# layout from its RTL, then the two ECOs (eco/README.rst).
RELEASE ?= 2.0
ifeq ($(RELEASE),1.2)
BUILD_ROOT = build/release_1.2
else ifeq ($(RELEASE),2.0)
BUILD_ROOT = build
else
$(error RELEASE must be 2.0 or 1.2, not $(RELEASE))
endif
BUILD_DIR = $(BUILD_ROOT)/$(BLOCK)
PLATFORM_DIR = build/platform
STAMPS = $(BUILD_ROOT)/stamps
PLATFORM_STAMP = build/stamps/platform.md5
LOGS = $(BUILD_DIR)/logs
NUM_THREADS ?= 8

MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
         RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SDC_FUNC = constraints/$(BLOCK).func.sdc
SDC_SHIFT = constraints/$(BLOCK).shift.sdc
SIGNOFF_CONFIG = signoff/$(BLOCK).toml

TOP := $(shell python3 scripts/design_sources.py top)
RTL_FILES := $(shell python3 scripts/design_sources.py files)

.PHONY: all platform synth floorplan place cts route finish eco eco2 gds views equivalence early signoff \
        ci-signoff ci-flow ci-equivalence check-floorplan check-floorplan-bad picture clean FORCE
all: finish

# PLATFORM
PLATFORM_GENERATOR = flow/tech/make_platform.py
# The per-layer wire values fitted to this block's extraction replace the
# kit's (make fit-layer-rc).
LAYER_RC = $(BLOCK_DIR)/layer_rc.tcl
PLATFORM_ARGS = $(addprefix --macro ,$(MACROS)) --layer-rc $(LAYER_RC)
PLATFORM_FILES = $(addprefix $(PLATFORM_DIR)/,platform.tcl platform.mk setRC.tcl setRC_kit.tcl make_tracks.tcl \
                   dont_use.txt synth_dont_use.txt clock_cells.txt)

platform: $(PLATFORM_DIR)/platform.tcl

$(PLATFORM_STAMP): FORCE
	scripts/stamp $@ -v "$(PLATFORM_ARGS)" $(PLATFORM_GENERATOR) $(LAYER_RC) \
	  $(shell python3 $(PLATFORM_GENERATOR) --list-inputs $(PLATFORM_ARGS))

$(PLATFORM_DIR)/platform.tcl: $(PLATFORM_STAMP)
	python3 $(PLATFORM_GENERATOR) --out $(PLATFORM_DIR) $(PLATFORM_ARGS)

# RTL OF RELEASE 1.0
# Release 1.2's layout starts from release 1.0's, which is built from a copy
# of the repository's RTL with the patch against release 1.0 reversed
# (eco/README.rst).
ECO_PATCH = eco/rtl.patch
BASE_SOURCES = $(BUILD_DIR)/base_sources
BASE_RTL_FILES = $(addprefix $(BASE_SOURCES)/,$(RTL_FILES))
ifeq ($(RELEASE),1.2)
SYNTH_SOURCES = $(BASE_RTL_FILES)
SYNTH_SOURCES_DONE = $(BASE_SOURCES)/done
else
SYNTH_SOURCES = $(RTL_FILES)
SYNTH_SOURCES_DONE =
endif

$(STAMPS)/base_sources.md5: FORCE
	scripts/stamp $@ eco/eco_sources.py $(ECO_PATCH) $(RTL_FILES)

$(BASE_SOURCES)/done: $(STAMPS)/base_sources.md5
	python3 eco/eco_sources.py --out $(BASE_SOURCES) --reverse $(ECO_PATCH) $(RTL_FILES)
	touch $@

# SYNTHESIS
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(BLOCK).v

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.md5: FORCE $(PLATFORM_DIR)/platform.tcl $(SYNTH_SOURCES_DONE)
	scripts/stamp $@ -v "$(TOP)" -v "$(RTL_FILES)" $(SYNTH_SOURCES) \
	  $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_FILES) $(PLATFORM_STAMP)

$(SYNTH_NETLIST): $(STAMPS)/synth.md5
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR) $(LOGS)
	DESIGN_TOP=$(TOP) RTL_FILES="$(SYNTH_SOURCES)" SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(SDC_FUNC) NUM_THREADS=$(NUM_THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/synth.log
	cat $(SYNTH_DIR)/summary.rpt

# Under RELEASE=1.2 the repository's RTL is synthesized again for the last
# ECO's equivalence (eco/eco.mk). Release 2.0's layout starts from its own
# synthesis, which sign-off reads.
ifeq ($(RELEASE),1.2)
ECO_SYNTH_DIR = $(BUILD_DIR)/eco_synth
else
ECO_SYNTH_DIR = $(SYNTH_DIR)
endif
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(BLOCK).v

# LAYOUT
# Each stage reads the one before it from BUILD_DIR and writes its own .odb
# and .def there. Its inputs are its own script in each folder, the scripts
# named after no stage, which all share, and the stage before it.
FLOW_LIB = flow/lib
STAGES = floorplan place cts route finish views
STAGE_SCRIPTS = $(foreach dir,$(FLOW_LIB) $(BLOCK_DIR),$(addprefix $(dir)/,$(addsuffix .tcl,$(STAGES))))
# The clock tree settings count for the cts stage alone. The ECO scripts, and
# the block's ECO settings and edits (eco*.tcl), count for the ECO stages
# alone.
CLOCK_SETTINGS = $(BLOCK_DIR)/clock.tcl
ECO_SCRIPTS = $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_image.tcl
ECO_SETTINGS = $(wildcard $(BLOCK_DIR)/eco*.tcl $(BLOCK_DIR)/timing*.tcl)
SHARED_SCRIPTS = $(filter-out $(STAGE_SCRIPTS) $(CLOCK_SETTINGS) $(ECO_SCRIPTS) $(ECO_SETTINGS), \
                   $(wildcard $(FLOW_LIB)/*.tcl $(BLOCK_DIR)/*.tcl)) $(wildcard $(BLOCK_DIR)/*.txt)
# Release 2.0's settings are not sourced under RELEASE=1.2.
ifeq ($(RELEASE),1.2)
SHARED_SCRIPTS := $(filter-out $(BLOCK_DIR)/release_2.tcl,$(SHARED_SCRIPTS))
endif
stage_scripts = $(FLOW_LIB)/$(1).tcl $(wildcard $(BLOCK_DIR)/$(1).tcl) $(SHARED_SCRIPTS) \
                $(if $(filter cts,$(1)),$(CLOCK_SETTINGS))
LAYOUT_ENV = BLOCK=$(BLOCK) BLOCK_DIR=$(BLOCK_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
             NUM_THREADS=$(NUM_THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) \
             SDC_SHIFT=$(SDC_SHIFT) RELEASE=$(RELEASE) \
             CTS_TOOL_FLAGS="$(if $(filter 2.0,$(RELEASE)),$(PNR_CTS_GATED_FLAGS),$(PNR_CTS_FLAGS))"

# $(1) number, $(2) stage, $(3) the database it starts from or the netlist
define layout_stage
$(2): $(BUILD_DIR)/$(1)_$(2).odb

$(STAMPS)/$(2).md5: FORCE $(3) $(PLATFORM_DIR)/platform.tcl
	scripts/stamp $$@ -v "$(RELEASE)" $(call stage_scripts,$(2)) $(3) $(SDC_FUNC) $(SDC_SHIFT) \
	  tools/tools.mk $(PLATFORM_FILES)

$(BUILD_DIR)/$(1)_$(2).odb: $(STAMPS)/$(2).md5
	mkdir -p $(BUILD_DIR)/reports $(LOGS)
	$(LAYOUT_ENV) $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit $(FLOW_LIB)/$(2).tcl 2>&1 \
	  | tee $(LOGS)/$(1)_$(2).log
	test -s $(BUILD_DIR)/$(1)_$(2).odb
	test -s $(BUILD_DIR)/$(1)_$(2).def
endef

$(eval $(call layout_stage,1,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2,place,$(BUILD_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3,cts,$(BUILD_DIR)/2_place.odb))
$(eval $(call layout_stage,4,route,$(BUILD_DIR)/3_cts.odb))
$(eval $(call layout_stage,5,finish,$(BUILD_DIR)/4_route.odb))

# ECOS
# Each ECO stage runs the library's eco.tcl on the stage before it, with the
# block's settings NAME.tcl and the edit that these name (NAME_edit.tcl).
# Release 1.1 is ECO 1 on release 1.0's 5_finish, and release 1.2 ECO 2 on
# release 1.1's 6_eco.
# $(1) number, $(2) name, $(3) the stage it starts from
define eco_stage
$(2): $(BUILD_DIR)/$(1)_$(2).odb

$(STAMPS)/$(2).md5: FORCE $(BUILD_DIR)/$(3).odb $(PLATFORM_DIR)/platform.tcl
	scripts/stamp $$@ -v "$(1)_$(2) $(3)" $(ECO_SCRIPTS) $(BLOCK_DIR)/$(2).tcl $(wildcard $(BLOCK_DIR)/$(2)_edit.tcl) \
	  $(SHARED_SCRIPTS) $(BUILD_DIR)/$(3).odb $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(PLATFORM_FILES)

$(BUILD_DIR)/$(1)_$(2).odb: $(STAMPS)/$(2).md5
	mkdir -p $(BUILD_DIR)/reports $(LOGS)
	$(LAYOUT_ENV) ECO_STAGE=$(1)_$(2) ECO_START=$(3) $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) \
	  -exit $(FLOW_LIB)/eco.tcl 2>&1 | tee $(LOGS)/$(1)_$(2).log
	test -s $(BUILD_DIR)/$(1)_$(2).odb
	test -s $(BUILD_DIR)/$(1)_$(2).def
endef

# Release 2.0's last timing misses are repaired on its routed block by a
# timing ECO with no netlist edit (6_timing).
ifeq ($(RELEASE),1.2)
ECO_STAGES = 6_eco 7_eco2
$(eval $(call eco_stage,6,eco,5_finish))
$(eval $(call eco_stage,7,eco2,6_eco))
else
ECO_STAGES = 6_timing
$(eval $(call eco_stage,6,timing,5_finish))
endif

# The scan chains of a stage's netlist: an ECO stage traces them anew, and
# every other stage keeps those of the place stage.
scan_chains = $(BUILD_DIR)/reports/$(if $(filter $(ECO_STAGES),$(1)),$(word 2,$(subst _, ,$(1))),place)/scan_chains.txt

# GDS
# The routed DEF with the layouts of the kit's cells and SRAMs, merged in
# KLayout. The released block is the last ECO's. Under RELEASE=1.2,
# FINAL=6_eco streams release 1.1's layout and FINAL=5_finish release 1.0's
# instead.
ifeq ($(RELEASE),1.2)
FINAL ?= 7_eco2
else
FINAL ?= 6_timing
endif
GDS_MERGE = flow/lib/gds.py
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
           $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(addprefix $(PLATFORM_DIR)/gds/,$(addsuffix .gds,$(MACROS)))

gds: $(BUILD_DIR)/$(FINAL).gds
finish: $(BUILD_DIR)/5_finish.gds

.PRECIOUS: $(STAMPS)/gds_%.md5
$(STAMPS)/gds_%.md5: FORCE $(BUILD_DIR)/%.odb $(PLATFORM_DIR)/platform.tcl
	scripts/stamp $@ $(GDS_MERGE) $(BUILD_DIR)/$*.def $(GDS_LAYER_MAP) $(PLATFORM_FILES)

$(BUILD_DIR)/%.gds: $(STAMPS)/gds_%.md5
	mkdir -p $(LOGS)
	$(GDS_PYTHON) $(GDS_MERGE) --def $(BUILD_DIR)/$*.def $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --map $(GDS_LAYER_MAP) --top $(BLOCK) --out $@ 2>&1 \
	  | tee $(LOGS)/gds_$*.log
	test -s $@

# VIEWS
# Hand-off views of the released block: the GDS, the parasitics of the
# sign-off extraction, Liberty for both modes one session a corner, the
# abstract LEF, the netlist without fill and the SDC of each mode, from the
# ECO's layout. Each view is then read back in sessions of its own.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow typ fast
VIEWS_EXTRACT = $(FLOW_LIB)/extract.tcl
VIEWS_CHECK = python3 scripts/views/check_views.py --views $(VIEWS_DIR) --block $(BLOCK) --corners "$(VIEW_CORNERS)" \
              --def $(BUILD_DIR)/$(FINAL).def --gds $(BUILD_DIR)/$(FINAL).gds --macros "$(MACROS)" \
              --work $(BUILD_DIR)/views_check

views: $(VIEWS_DIR)/checked $(BUILD_DIR)/$(FINAL).gds

$(STAMPS)/views_$(FINAL).md5: FORCE $(BUILD_DIR)/$(FINAL).odb $(PLATFORM_DIR)/platform.tcl
	scripts/stamp $@ -v "$(FINAL) $(VIEW_CORNERS)" $(call stage_scripts,views) $(VIEWS_EXTRACT) \
	  $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).def $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(PLATFORM_FILES)

$(VIEWS_DIR)/done: $(STAMPS)/views_$(FINAL).md5
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(LOGS)
	$(LAYOUT_ENV) FINAL=$(FINAL) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit $(VIEWS_EXTRACT) 2>&1 | tee $(LOGS)/views_extract.log
	for corner in $(VIEW_CORNERS); do \
	  $(LAYOUT_ENV) FINAL=$(FINAL) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit $(FLOW_LIB)/views.tcl 2>&1 \
	    | tee $(LOGS)/views_$$corner.log; \
	done
	for corner in $(VIEW_CORNERS); do test -s $(VIEWS_DIR)/$(BLOCK)_$$corner.lib; done
	for corner in $(VIEW_CORNERS); do test -s $(VIEWS_DIR)/$(BLOCK)_shift_$$corner.lib; done
	test -s $(VIEWS_DIR)/$(BLOCK).lef
	test -s $(VIEWS_DIR)/$(BLOCK).shift.sdc
	touch $@

# The read-back also runs its bad cases, which must fail: a SPEF without one
# net, and each mode's SDC with a missing port and a source line.
$(VIEWS_DIR)/checked: $(VIEWS_DIR)/done $(BUILD_DIR)/$(FINAL).gds scripts/views/check_views.py \
                      scripts/views/check_views.tcl
	$(VIEWS_CHECK) 2>&1 | tee $(LOGS)/views_check.log
	touch $@

.PHONY: views-check views-doc
views-check: $(VIEWS_DIR)/done $(BUILD_DIR)/$(FINAL).gds
	$(VIEWS_CHECK) 2>&1 | tee $(LOGS)/views_check.log

# The tables of doc/integration_ports.inc name the run that made them, so
# VIEWS_RUN=Rnn must be given.
views-doc: $(VIEWS_DIR)/checked
	test -n "$(VIEWS_RUN)" || { echo "views-doc: name the run, as in VIEWS_RUN=R07"; exit 1; }
	python3 scripts/views/port_table.py --views $(VIEWS_DIR) --block $(BLOCK) --def $(BUILD_DIR)/$(FINAL).def \
	  --chains $(call scan_chains,$(FINAL)) --run $(VIEWS_RUN) \
	  --out doc/integration_ports.inc

# The spare clusters' table of doc/integration_spares.inc names its run too.
.PHONY: spares-doc
spares-doc: $(BUILD_DIR)/$(FINAL).odb
	test -n "$(VIEWS_RUN)" || { echo "spares-doc: name the run, as in VIEWS_RUN=R28"; exit 1; }
	python3 scripts/views/spare_table.py --def $(BUILD_DIR)/$(FINAL).def \
	  --clusters $(BUILD_DIR)/reports/place/spare_clusters.txt --run $(VIEWS_RUN) --out doc/integration_spares.inc

# MODELS AGAINST AN EARLIER RELEASE
# The earlier release's views are built from its rebuilt layout into a folder
# of their own, and each corner's timing models are compared arc by arc.
# Release 2.0 is compared with release 1.2, which the chip holds. Under
# RELEASE=1.2 the default is release 1.1 (6_eco), and COMPARE_FINAL=5_finish
# takes release 1.0's layout.
ifeq ($(RELEASE),1.2)
COMPARE_FINAL ?= 6_eco
COMPARE_VIEWS = $(BUILD_DIR)/views_$(COMPARE_FINAL)
COMPARE_BUILD = $(MAKE) --no-print-directory views FINAL=$(COMPARE_FINAL) VIEWS_DIR=$(COMPARE_VIEWS)
else
COMPARE_FINAL = release_1.2
COMPARE_VIEWS = $(RELEASE_1_2_BUILD)/views
COMPARE_BUILD = $(MAKE) --no-print-directory release-1.2-block
endif

.PHONY: compare-models
compare-models: views
	$(COMPARE_BUILD)
	for corner in $(VIEW_CORNERS); do for mode in "" shift_; do \
	  python3 scripts/views/compare_models.py $(COMPARE_VIEWS)/$(BLOCK)_$$mode$$corner.lib \
	    $(VIEWS_DIR)/$(BLOCK)_$$mode$$corner.lib; done; done 2>&1 \
	  | tee $(BUILD_DIR)/reports/compare_models_$(COMPARE_FINAL).txt

# EQUIVALENCE
# make equivalence NETLIST=build/mizar_sdp/place/mizar_sdp.v proves the placed
# netlist; scan is recognised by its scan flops.
NETLIST ?= $(SYNTH_NETLIST)
PLACED_NETLIST = $(BUILD_DIR)/place/$(BLOCK).v
EQUIV_NAME = $(notdir $(patsubst %/,%,$(dir $(NETLIST))))

$(PLACED_NETLIST): $(BUILD_DIR)/2_place.odb
	test -s $@

equivalence: $(NETLIST) $(SYNTH_NETLIST) $(PLATFORM_DIR)/platform.tcl
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) python3 $(EQUIV_JOB) --netlist $(NETLIST) --top $(TOP) \
	  --work $(BUILD_DIR)/equivalence/$(EQUIV_NAME) --platform $(PLATFORM_DIR) --stages $(SYNTH_DIR)/stages \
	  --wall $(EQUIV_WALL_S) --threads $(NUM_THREADS) $(SYNTH_SOURCES)

# SIGN-OFF
EARLY_OUT = build/signoff/$(BLOCK).early
SIGNOFF_OUT = build/signoff/$(BLOCK)

early: $(BUILD_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/2_place.def --out $(EARLY_OUT)

# The own checks run after the sign-off run, whose timing and parasitics
# two of them read, and the power and enable reports, which read its power
# run; the target fails if either fails. The random regression
# runs here over all its seeds, where CI runs a slice of them.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=
# RUN_NAME names the run in the power and enable reports.
RUN_NAME ?= working

# RELEASE 1.2'S BLOCK
# Release 2.0's sign-off holds its pins and straps against release 1.2's
# routed block, and its models are compared with release 1.2's. Release 2.0's
# layout needs none of the ECO scripts and patches, so that block is rebuilt
# at the commit named here, in a worktree with a build folder of its own,
# and checked there against its digests and the pin table (eco/README.rst).
RELEASE_1_2_COMMIT = f692643
RELEASE_1_2_TREE = build/release_1.2_tree
RELEASE_1_2_BUILD = $(RELEASE_1_2_TREE)/build/release_1.2/$(BLOCK)

.PHONY: release-1.2-block
release-1.2-block:
	test -e $(RELEASE_1_2_TREE)/.git || git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT)
	test "$$(git -C $(RELEASE_1_2_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_1_2_COMMIT))"
	$(MAKE) -C $(RELEASE_1_2_TREE) --no-print-directory RELEASE=1.2 eco2 views NUM_THREADS=$(NUM_THREADS)
	$(MAKE) -C $(RELEASE_1_2_TREE) -k --no-print-directory release-1.2

signoff: $(BUILD_DIR)/$(FINAL).gds views $(ECO_SYNTH_NETLIST) release-1.2-block
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k --no-print-directory check-floorplan own-checks own-checks-bad final-equivalence \
	  compare-models regress power-report power-report-bad power-corners flop-spice flop-spice-bad \
	  enable-duties enable-duties-bad enable-report enable-report-bad workload-bad || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
CI_CHECKS ?= lock,design,bench,mutants,coverage

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/$(BLOCK).ci

ci-flow: platform synth floorplan place

ci-equivalence: $(PLACED_NETLIST)
	$(MAKE) equivalence NETLIST=$(PLACED_NETLIST)

# FLOORPLAN CHECK
check-floorplan: $(BUILD_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/2_place.def --setup $(BLOCK_DIR)/setup.tcl

check-floorplan-bad: $(BUILD_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/2_place.def --setup $(BLOCK_DIR)/setup.tcl \
	  --cases tests/cases

clean:
	rm -rf $(BUILD_DIR) $(PLATFORM_DIR) $(STAMPS)

# README PICTURE
# doc/images/mizar_sdp.png is generated here from the latest stage's DEF:
# drawn at full size, so that every cell shows, then scaled down (Debian's
# imagemagick).
PICTURE_STAGE ?= $(FINAL)

# An ECO stage draws its cells and nets where its edit adds cells;
# doc/images/mizar_sdp_eco.png is that picture scaled down. ECO_PICTURE=6_eco
# takes release 1.1's.
ECO_PICTURE ?= $(lastword $(ECO_STAGES))
.PHONY: eco-picture
eco-picture: $(BUILD_DIR)/$(ECO_PICTURE).odb
	mkdir -p doc/images
	/usr/bin/convert $(BUILD_DIR)/reports/$(word 2,$(subst _, ,$(ECO_PICTURE)))/$(ECO_PICTURE)_cells.png -resize 640x \
	  -colors 64 doc/images/mizar_sdp_eco.png

picture: $(BUILD_DIR)/$(PICTURE_STAGE).def
	$(LAYOUT_ENV) IMAGE_STAGE=$(PICTURE_STAGE) IMAGE_REPORTS=picture QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_LIB)/image.tcl > $(LOGS)/picture.log 2>&1
	mkdir -p doc/images
	/usr/bin/convert $(BUILD_DIR)/reports/picture/$(PICTURE_STAGE)_placement.png -resize 640x -colors 64 \
	  doc/images/mizar_sdp.png

# RELEASE TAGS
# The README's release table names each release's commit, and make
# release-tags writes its annotated tags there. The bad case is a copy of the
# README whose release 1.0 row names a commit that does not exist, checked
# without writing any tag.
RELEASE_README = README.md
RELEASE_BAD = build/release_bad
RELEASE_BAD_COMMIT = 0123456789abcdef0123456789abcdef01234567
RELEASE_BAD_FAILURE = release 1.0: commit $(RELEASE_BAD_COMMIT) is not in the repository

.PHONY: release-tags release-tags-bad
release-tags:
	python3 scripts/release/release_tags.py --readme $(RELEASE_README)

release-tags-bad:
	mkdir -p $(RELEASE_BAD)
	sed -E '/^\| 1\.0 \|/ s/`[0-9a-f]{40}`/`$(RELEASE_BAD_COMMIT)`/' $(RELEASE_README) > $(RELEASE_BAD)/README.md
	! cmp -s $(RELEASE_README) $(RELEASE_BAD)/README.md
	$(call expect_failure,python3 scripts/release/release_tags.py --readme $(RELEASE_BAD)/README.md \
	  --dry-run,$(CHECKS_DIR)/release_tags_bad.log,$(RELEASE_BAD_FAILURE))

include scripts/checks/checks.mk
include scripts/checks/gate_latency.mk
include scripts/checks/capture.mk
include scripts/checks/macro_pins.mk
include tb/regress.mk
include scripts/correlation/correlation.mk
include eco/eco.mk
include scripts/density/density.mk
include formal/formal.mk
include scripts/power/power.mk
include scripts/enables/enables.mk
include scripts/equivalence/equivalence.mk
