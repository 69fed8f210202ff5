# ECO
# make eco runs the ECO stage on the released database. A change of RTL or
# bench comes as a patch in eco/, applied to a copy of the frozen sources
# under the build folder, from which the ECO is synthesised again for its
# equivalence and its sign-off.
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_SOURCES = $(BUILD_DIR)/eco_sources
ECO_SYNTH_DIR = $(BUILD_DIR)/eco_synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(BLOCK).v
ECO_NETLIST = $(BUILD_DIR)/6_eco.v
ECO_VIEWS_DIR = $(BUILD_DIR)/eco_views
ECO_SIGNOFF_CONFIG = signoff/$(BLOCK).eco.toml
ECO_SIGNOFF_OUT = build/signoff/$(BLOCK).eco
ECO_SIGNOFF_FLAGS ?=
ECO_RTL_FILES = $$(python3 eco/eco_sources.py --list $(ECO_SOURCES)/design.json)

.PHONY: eco-sources eco-synth eco-equivalence eco-gds eco-views eco-signoff check-flow-lib check-flow-lib-bad

# SOURCES
eco-sources: $(ECO_SOURCES)/design.json

$(STAMPS)/eco_sources.md5: FORCE
	scripts/stamp $@ eco/eco_sources.py design.json $(ECO_PATCHES) $$(find rtl tb model -type f | sort)

$(ECO_SOURCES)/design.json: $(STAMPS)/eco_sources.md5
	python3 eco/eco_sources.py --design design.json --out $(ECO_SOURCES) $(addprefix --patch ,$(ECO_PATCHES))

# SYNTHESIS OF THE COPY
eco-synth: $(ECO_SYNTH_NETLIST)

$(STAMPS)/eco_synth.md5: FORCE $(STAMPS)/eco_sources.md5 $(PLATFORM_DIR)/platform.tcl
	scripts/stamp $@ $(STAMPS)/eco_sources.md5 $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_FILES)

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.md5 $(ECO_SOURCES)/design.json
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR) $(LOGS)
	DESIGN_TOP=$(TOP) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(SDC_FUNC) NUM_THREADS=$(NUM_THREADS) \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/eco_synth.log
	cat $(ECO_SYNTH_DIR)/summary.rpt

# EQUIVALENCE OF THE ECO NETLIST WITH THE PATCHED RTL
eco-equivalence: $(ECO_SYNTH_NETLIST) $(BUILD_DIR)/6_eco.odb
	test -s $(ECO_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) python3 $(EQUIV_JOB) --netlist $(ECO_NETLIST) --top $(TOP) \
	  --work $(BUILD_DIR)/equivalence/eco --platform $(PLATFORM_DIR) --stages $(ECO_SYNTH_DIR)/stages \
	  --wall $(EQUIV_WALL_S) --threads $(NUM_THREADS) $(ECO_RTL_FILES)

# GDS, VIEWS AND SIGN-OFF OF THE ECO
# The ECO's views go to a folder of their own, so that the released views
# stay beside the released database.
eco-gds:
	$(MAKE) --no-print-directory gds FINAL=6_eco

eco-views:
	$(MAKE) --no-print-directory views FINAL=6_eco VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-signoff: eco-gds eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(NUM_THREADS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# FLOW LIBRARY NAMES NO BLOCK
# The flow library must serve another block unchanged, so it may name none of
# this block's names, instances, clock and reset ports or outline sizes. The
# bad case is a copy of the library with one planted instance name.
FLOW_LIB_BAD = $(BUILD_DIR)/flow_lib_bad

check-flow-lib:
	python3 eco/check_flow_lib.py --lib $(FLOW_LIB) --design design.json --setup $(BLOCK_DIR)/setup.tcl

check-flow-lib-bad:
	rm -rf $(FLOW_LIB_BAD)
	mkdir -p $(FLOW_LIB_BAD)
	cp $(FLOW_LIB)/* $(FLOW_LIB_BAD)/
	echo 'set fifo [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_fifo*u_macro]' >> $(FLOW_LIB_BAD)/floorplan.tcl
	$(call expect_failure,python3 eco/check_flow_lib.py --lib $(FLOW_LIB_BAD) --design design.json \
	  --setup $(BLOCK_DIR)/setup.tcl,$(CHECKS_DIR)/flow_lib_bad.log,$(FLOW_LIB_BAD)/floorplan.tcl:[0-9]*: instance u_fifo)
