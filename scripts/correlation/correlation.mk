# LAYER VALUES AND CORRELATION DIAGNOSIS
# make correlation-data reads both routers' lengths and the estimate's length
# on each layer from the route database. make fit-layer-rc FIT_RUN=R09
# FIT_COMMIT=abc1234 fits the per-layer values to the sign-off extraction of
# the same layout and rewrites $(LAYER_RC); make correlation-diagnosis splits
# each net's error into length and C per um with the values in use. Where a
# layout has no sign-off run yet, make correlation-extract extracts it as
# sign-off does, and CORRELATION_SPEF=$(CORRELATION_WORK)/typical.spef takes it.
CORRELATION_WORK = build/correlation
CORRELATION_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/typ*.spef))

.PHONY: correlation-data correlation-extract fit-layer-rc correlation-diagnosis

correlation-data: $(BUILD_DIR)/4_route.odb
	mkdir -p $(CORRELATION_WORK)
	$(LAYOUT_ENV) CORRELATION_WORK=$(CORRELATION_WORK) ROUTE_DB=$(BUILD_DIR)/4_route.odb \
	  $(PNR) $(PNR_FLAGS) -exit scripts/correlation/route_data.tcl > $(CORRELATION_WORK)/route_data.log 2>&1
	test -s $(CORRELATION_WORK)/lengths_by_layer.csv

correlation-extract: $(BUILD_DIR)/5_finish.odb
	mkdir -p $(CORRELATION_WORK)
	$(LAYOUT_ENV) CORRELATION_WORK=$(CORRELATION_WORK) ROUTED_DEF=$(BUILD_DIR)/5_finish.def \
	  openroad -no_init -no_splash -threads 4 -exit scripts/correlation/extract.tcl \
	  > $(CORRELATION_WORK)/extract.log 2>&1
	test -s $(CORRELATION_WORK)/typical.spef

fit-layer-rc:
	test -n "$(FIT_RUN)" -a -n "$(FIT_COMMIT)" || { echo "give FIT_RUN and FIT_COMMIT"; exit 1; }
	test -n "$(CORRELATION_SPEF)" || { echo "no typical-corner SPEF under $(SIGNOFF_OUT)/parasitics"; exit 1; }
	python3 scripts/correlation/fit_layer_rc.py --data $(CORRELATION_WORK) --spef $(CORRELATION_SPEF) \
	  --run $(FIT_RUN) --commit $(FIT_COMMIT) --kit $(PLATFORM_DIR)/setRC_kit.tcl --out $(LAYER_RC)

correlation-diagnosis:
	test -n "$(CORRELATION_SPEF)" || { echo "no typical-corner SPEF under $(SIGNOFF_OUT)/parasitics"; exit 1; }
	python3 scripts/correlation/diagnose.py --data $(CORRELATION_WORK) --spef $(CORRELATION_SPEF) \
	  --layer-rc $(PLATFORM_DIR)/setRC.tcl --out $(CORRELATION_WORK)/diagnosis.md
