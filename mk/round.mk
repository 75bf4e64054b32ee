# Release 1.2: the rounding requantizer, as an ECO on release 1.1's routed
# layouts. The patch in eco/round/ goes onto a copy of the project, whose own
# build folder holds the new synthesis, the ECO's stages and their sign-off.
# The copy's root is where the ECO is signed off, because there its design
# files list the patched RTL and the benches read the patched cases.

ROUND_DIR := $(BUILD)/round
ROUND_BUILD := $(ROUND_DIR)/build
ROUND_PATCH := eco/round/round.patch
ROUND_REGISTERS := '^u_requant\.(low|saturate)\['

include tools/round.mk

.PHONY: round round-copy round-layout round-tile round-top round-checks round-base signoff-round \
  signoff-round-tile signoff-round-top handoff-1.2

# Copy of the project with the patch applied. The copy's build folder stays.
ROUND_SOURCES := $(ROUND_PATCH) Makefile $(wildcard mk/*.mk tools/*) \
  $(shell find rtl model designs signoff tb constraints scripts cells tests flow eco -type f 2>/dev/null)

round-copy: $(ROUND_DIR)/patched

$(ROUND_DIR)/patched: $(ROUND_SOURCES)
	mkdir -p $(ROUND_BUILD)
	find $(ROUND_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar -cf - --exclude=./build --exclude=./.git --exclude=./.ci-home . | tar -xf - -C $(ROUND_DIR)
	cd $(ROUND_DIR) && patch -p1 --forward --no-backup-if-mismatch --quiet < $(CURDIR)/$(ROUND_PATCH)
	touch $@

# Synthesis of the patched RTL, in the copy. The copy is laid anew whenever a
# file of the project changes, so each level is synthesized in a folder of
# its own and taken over only when its netlist differs: the ECO's stages then
# run again only when the logic changed.
define round_synth
$(ROUND_BUILD)/synth/$(1)/$(1).v: $(ROUND_DIR)/patched
	$(MAKE) -C $(ROUND_DIR) BUILD=build/next build/next/synth/$(1)/$(1).v
	if ! cmp -s $(ROUND_BUILD)/next/synth/$(1)/$(1).v $$@; then \
	  rm -rf $(ROUND_BUILD)/synth/$(1); mkdir -p $(ROUND_BUILD)/synth; \
	  cp -a $(ROUND_BUILD)/next/synth/$(1) $(ROUND_BUILD)/synth/$(1); \
	fi

endef
$(foreach level,cva_tile cva_top,$(eval $(call round_synth,$(level))))

# Release 1.1's routed databases are the start at both levels
# (the DEF is what the frozen check reads)
$(ROUND_BUILD)/%/start.odb $(ROUND_BUILD)/%/start.def: $(BUILD)/%/9_eco.odb $(BUILD)/%/9_eco.def
	mkdir -p $(ROUND_BUILD)/$*
	cp $(BUILD)/$*/9_eco.odb $(ROUND_BUILD)/$*/start.odb
	cp $(BUILD)/$*/9_eco.def $(ROUND_BUILD)/$*/start.def

# Fan-in cones of the changed registers in the new synthesis
$(ROUND_BUILD)/cva_tile/cone.txt: $(ROUND_BUILD)/synth/cva_tile/cva_tile.v eco/cone.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON) eco/cone.py $< --top cva_tile --register $(ROUND_REGISTERS) --out $@

# GDS and pictures of the final stages
$(ROUND_BUILD)/cva_tile/views/cva_tile.gds: $(ROUND_BUILD)/cva_tile/12_eco.def scripts/gds_merge.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty 'fakeram.*' --top cva_tile $< $@ > $(ROUND_BUILD)/cva_tile/logs/gds.log 2>&1 \
	  || { tail -20 $(ROUND_BUILD)/cva_tile/logs/gds.log; exit 1; }

$(ROUND_BUILD)/cva_top/views/cva_top.gds: $(ROUND_BUILD)/cva_top/12_eco.def scripts/gds_merge.py \
    $(ROUND_BUILD)/cva_tile/views/cva_tile.gds
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(ROUND_LEFS_cva_top)) \
	  $(addprefix --gds ,$(KIT_GDS) $(ROUND_BUILD)/cva_tile/views/cva_tile.gds) \
	  --allow-empty 'fakeram.*' --top cva_top $< $@ > $(ROUND_BUILD)/cva_top/logs/gds.log 2>&1 \
	  || { tail -20 $(ROUND_BUILD)/cva_top/logs/gds.log; exit 1; }

$(ROUND_BUILD)/%/12_eco.png: $(ROUND_BUILD)/%/12_eco.def flow/common/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(ROUND_LEFS_$*)" \
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(LAYOUT_IMAGE_WIDTH_$*) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(ROUND_BUILD)/$*/logs/image.log 2>&1 \
	  || { tail -20 $(ROUND_BUILD)/$*/logs/image.log; exit 1; }

round_level = $(addprefix $(ROUND_BUILD)/$(1)/,start.def reports/12_eco.rpt reports/12_eco_hold.rpt \
  views/abstract.done views/slow.done views/$(1).gds 12_eco.png)
round-tile: $(call round_level,cva_tile) $(ROUND_BUILD)/cva_tile/reports/12_eco_ir.rpt \
  $(ROUND_BUILD)/synth/cva_tile/cva_tile.v
round-top: round-tile $(call round_level,cva_top) $(ROUND_BUILD)/synth/cva_top/cva_top.v
round-layout: round-tile round-top
round: round-layout

# Release 1.1's layouts as rebuilt, against the files of run release-1.1
round-base: $(BUILD)/cva_tile/9_eco.odb $(BUILD)/cva_top/9_eco.odb
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/eco/round/release-1.1.sha256

# The ECO's netlists proved equal to the patched RTL, in the copy, against
# the synthesis that it keeps up to date in build/next
.PHONY: round-eq
round-eq: $(ROUND_BUILD)/cva_tile/views/abstract.done $(ROUND_BUILD)/cva_top/views/abstract.done \
    $(ROUND_BUILD)/synth/cva_tile/cva_tile.v $(ROUND_BUILD)/synth/cva_top/cva_top.v
	$(MAKE) -C $(ROUND_DIR) BUILD=build SYNTH_DIR=build/next/synth \
	  ROUTE_NETLIST_cva_tile=$(abspath $(ROUND_BUILD))/cva_tile/views/cva_tile.v \
	  ROUTE_NETLIST_cva_top=$(abspath $(ROUND_BUILD))/cva_top/views/cva_top.v eq-route-tile eq-route-top

# Our own checks on the ECO's netlists, run in the copy: scan shift, reset,
# flat timing, the cell list, and the router's markers and slack
round-checks: round-layout
	$(MAKE) -C $(ROUND_DIR) BUILD=build FINAL_STAGE_cva_tile=12_eco FINAL_STAGE_cva_top=12_eco \
	  ROUTED_STAGES="8_route 9_eco 12_eco" checks
	$(MAKE) check-cells CHECK_NETLIST_cva_tile=$(ROUND_BUILD)/cva_tile/views/cva_tile.v \
	  CHECK_NETLIST_cva_top=$(ROUND_BUILD)/cva_top/views/cva_top.v
	$(PYTHON) scripts/check_route.py $(ROUND_BUILD)/cva_tile/reports/12_eco.rpt --level cva_tile
	$(PYTHON) scripts/check_route.py $(ROUND_BUILD)/cva_top/reports/12_eco.rpt --level cva_top

# Sign-off of the ECO from the copy's root. A level that fails does not stop
# the next one; signoff-round fails at the end.
ROUND_FAILED := $(CURDIR)/$(BUILD)/signoff/round-failed.txt

signoff-round-tile: round-tile
	mkdir -p $(BUILD)/signoff
	rm -f $(ROUND_FAILED)
	cd $(ROUND_DIR) && $(SIGNOFF) run signoff/cva_tile_round.toml -j 8 $(SIGNOFF_ARGS) \
	  || echo "cva_tile_round sign-off" >> $(ROUND_FAILED)

signoff-round-top: signoff-round-tile round-top
	cd $(ROUND_DIR) && $(SIGNOFF) run signoff/cva_top_round.toml -j 12 $(SIGNOFF_ARGS) \
	  || echo "cva_top_round sign-off" >> $(ROUND_FAILED)

signoff-round: signoff-round-top
	-$(MAKE) round-base || echo "release 1.1's layouts differ from run release-1.1" >> $(ROUND_FAILED)
	-$(MAKE) round-checks || echo "own checks of the ECO" >> $(ROUND_FAILED)
	-$(SIGNOFF) lock || echo "lock" >> $(ROUND_FAILED)
	@if [ -s $(ROUND_FAILED) ]; then echo "failed:"; cat $(ROUND_FAILED); exit 1; fi

# Hand-off set of release 1.2 (make handoff-1.2): the ECO's views of both levels
ROUND_HANDOFF_DIR ?= $(BUILD)/handoff
round_handoff_files = $(1)/$(1).gds=$(ROUND_BUILD)/$(1)/views/$(1).gds \
  $(1)/$(1).lef=$(ROUND_BUILD)/$(1)/views/$(1).lef \
  $(1)/$(1).v=$(ROUND_BUILD)/$(1)/views/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(ROUND_BUILD)/$(1)/views/$(1)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(ROUND_BUILD)/$(1)/views/$(1).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc)

handoff-1.2: round-layout scripts/handoff.py
	$(PYTHON) scripts/cell_list.py --check
	$(PYTHON) scripts/handoff.py --out $(ROUND_HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	  --note "release 1.2: release 1.1's layouts with the rounding requantizer's ECO and spare cells" \
	  --note "the slow, typical and fast SPEF of a level are one extraction with the kit's only rules (rcx_patterns.rules)" \
	  --note "cva_top's SPEF holds the top's own nets; each tile copy takes cva_tile's SPEF under its instance" \
	  --note "the SRAM macros have typical timing only and no layout, so the GDS leaves them as empty cells" \
	  $(foreach level,$(HANDOFF_LEVELS),$(call round_handoff_files,$(level))) \
	  cells/cell_list.py=scripts/cell_list.py cells/approved.txt=cells/approved.txt

# In CI: the locked benches on the patched copy, the ECO of both
# levels through routing, the router's markers and slack, and the ECO's
# netlists proved equal to the patched RTL
.PHONY: ci-round ci-round-bench ci-round-route ci-round-eq

ci-round: ci-round-bench ci-round-route ci-round-eq

ci-round-bench: $(ROUND_DIR)/patched
	cd $(ROUND_DIR) && $(SIGNOFF) run signoff/cva_tile_round.toml --only design,bench --out build/signoff/ci-bench-cva_tile_round
	cd $(ROUND_DIR) && $(SIGNOFF) run signoff/cva_top_round.toml --only design,bench --out build/signoff/ci-bench-cva_top_round

ci-round-route: $(ROUND_BUILD)/cva_tile/reports/12_eco.rpt $(ROUND_BUILD)/cva_top/reports/12_eco.rpt
	$(PYTHON) scripts/check_route.py $(ROUND_BUILD)/cva_tile/reports/12_eco.rpt --level cva_tile
	$(PYTHON) scripts/check_route.py $(ROUND_BUILD)/cva_top/reports/12_eco.rpt --level cva_top

ci-round-eq: round-eq

# Small pictures of the ECO's final layouts for the README
.PHONY: doc-images-round
doc-images-round: doc/images/cva_top_round.png doc/images/cva_tile_round.png

doc/images/%_round.png: $(ROUND_BUILD)/%/12_eco.def flow/common/image.tcl
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(ROUND_LEFS_$*)" \
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(ROUND_BUILD)/$*/doc_image.log 2>&1 \
	  || { tail -20 $(ROUND_BUILD)/$*/doc_image.log; exit 1; }
