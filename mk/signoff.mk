# The release's sign-off from a clean build (make signoff; SIGNOFF_ARGS=--release
# adds the release bars). Release 1.3's layouts are rebuilt from its own
# commit and held to their sums first (mk/releases.mk), because the tile's and
# the top's drop-in checks compare against them. Then the whole sign-off of
# the tile and of the top, which reads the tile's verdict and power from the
# tile's run, our own checks on the final netlists, and the lock. A level that
# fails does not stop the next one; the target fails at the end. The cell
# list, SLVT share and hold buffers are held on the final netlists.

SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt
SIGNOFF_ARGS ?=
DROP_IN_RELEASE := 1.3

.PHONY: signoff signoff-tile signoff-top drop-in-start

drop-in-start: $(RELEASES_DIR)/$(DROP_IN_RELEASE).checked

signoff: signoff-tile signoff-top
	-$(MAKE) checks check-floorplan || echo "own checks" >> $(SIGNOFF_FAILED)
	-$(MAKE) check-cells CHECK_NETLIST_cva_tile=$(BUILD)/cva_tile/views/cva_tile.v \
	  CHECK_NETLIST_cva_top=$(BUILD)/cva_top/views/cva_top.v || echo "cell list of the final netlists" >> $(SIGNOFF_FAILED)
	-$(PYTHON) scripts/check_route.py $(BUILD)/cva_tile/reports/9_eco.rpt --level cva_tile || echo "cva_tile route" >> $(SIGNOFF_FAILED)
	-$(PYTHON) scripts/check_route.py $(BUILD)/cva_top/reports/9_eco.rpt --level cva_top || echo "cva_top route" >> $(SIGNOFF_FAILED)
	-$(SIGNOFF) lock || echo "lock" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

signoff-tile: drop-in-start route-tile views-tile
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/cva_tile.toml -j 8 $(SIGNOFF_ARGS) || echo "cva_tile sign-off" >> $(SIGNOFF_FAILED)

signoff-top: signoff-tile route-top views-top
	$(SIGNOFF) run signoff/cva_top.toml -j 12 $(SIGNOFF_ARGS) || echo "cva_top sign-off" >> $(SIGNOFF_FAILED)

# Bump feeds of the top for sign-off's drop analysis, from its routed outline
# and M9 straps; rerun after a change of either and commit the result
.PHONY: bumps
bumps: $(BUILD)/cva_top/9_eco.def scripts/bumps.py
	$(PYTHON) scripts/bumps.py $< --out signoff/cva_top.bumps.toml
