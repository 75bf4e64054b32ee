# Sign-off of every level from a clean build: layout to GDS and the views,
# the whole sign-off of the tile and of the top side by side, and our own
# checks. A level that fails does not stop the other; the target fails at
# the end.

SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt
SIGNOFF_ARGS ?=

.PHONY: signoff

signoff: route-tile views-tile route-top views-top
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED)
	{ $(SIGNOFF) run signoff/cva_tile.toml -j 6 $(SIGNOFF_ARGS) > $(BUILD)/signoff/cva_tile.log 2>&1 \
	    || echo "cva_tile sign-off" >> $(SIGNOFF_FAILED); } & \
	{ $(SIGNOFF) run signoff/cva_top.toml -j 8 $(SIGNOFF_ARGS) > $(BUILD)/signoff/cva_top.log 2>&1 \
	    || echo "cva_top sign-off" >> $(SIGNOFF_FAILED); } & \
	wait
	tail -n 4 $(BUILD)/signoff/cva_tile.log $(BUILD)/signoff/cva_top.log
	-$(MAKE) checks check-floorplan || echo "own checks" >> $(SIGNOFF_FAILED)
	-$(PYTHON) scripts/check_route.py $(BUILD)/cva_tile/reports/9_eco.rpt --level cva_tile || echo "cva_tile route" >> $(SIGNOFF_FAILED)
	-$(PYTHON) scripts/check_route.py $(BUILD)/cva_top/reports/9_eco.rpt --level cva_top || echo "cva_top route" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# Bump feeds of the top for sign-off's drop analysis, from its routed outline
# and M9 straps; rerun after a change of either and commit the result
.PHONY: bumps
bumps: $(BUILD)/cva_top/9_eco.def scripts/bumps.py
	$(PYTHON) scripts/bumps.py $< --out signoff/cva_top.bumps.toml
