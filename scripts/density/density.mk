# METAL DENSITY
# Each metal's density over the kit's windows and over the whole block, from
# the block's GDS without fill. Under a minimum is the chip's to fill; over a
# maximum fails, since fill cannot take metal away. FINAL=6_eco reads release
# 1.1's layout.
DENSITY_GDS = $(BUILD_DIR)/$(FINAL).gds
DENSITY_REPORT = $(BUILD_DIR)/reports/density/$(FINAL).txt
DENSITY_BAD = $(CHECKS_DIR)/density_bad

.PHONY: density density-bad

density: $(DENSITY_GDS)
	$(PYTHON_EXE) scripts/density/density.py --gds $(DENSITY_GDS) --threads $(NUM_THREADS) --report $(DENSITY_REPORT)

# The bad case is a small layout whose Metal3 covers 90% of one window.
density-bad:
	$(PYTHON_EXE) scripts/density/dense_case.py --out $(DENSITY_BAD)/dense_case.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/density/density.py --gds $(DENSITY_BAD)/dense_case.gds \
	  --threads $(NUM_THREADS),$(DENSITY_BAD)/density.log,Metal3: kit window at)
