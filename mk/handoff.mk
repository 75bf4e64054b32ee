# Hand-off set of release 2.1 (make handoff) with its manifest: views, constraints of each
# mode and the cell list

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN ?= $(BUILD)
HANDOFF_LEVELS := cva_tile cva_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Core clock of the grade, in the constraints' unit (ps). The hand-off fails
# if a level's functional constraints give clk any other period.
HANDOFF_CLOCKS := clk=625

# NAME=SOURCE for every file of a level
# The kit has a single set of extraction rules, so each corner's SPEF is a copy
# of the one extraction of the routed level.
handoff_files = $(1)/$(1).gds=$(BUILD)/$(1)/views/$(1).gds \
  $(1)/$(1).lef=$(BUILD)/$(1)/views/$(1).lef \
  $(1)/$(1).v=$(BUILD)/$(1)/views/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(BUILD)/$(1)/views/$(1).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc)

.PHONY: handoff

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call level_views,$(level))) scripts/handoff.py
	$(PYTHON) scripts/cell_list.py --check
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" $(addprefix --clock ,$(HANDOFF_CLOCKS)) \
	  --note "release 2.1, the 1.6 GHz grade: timing views at a core clock of 625 ps, a drop-in for release 1.3; its tile is release 2.0's" \
	  --note "the slow, typical and fast SPEF of a level are one extraction with the kit's only rules (rcx_patterns.rules)" \
	  --note "cva_top's SPEF holds the top's own nets; each tile copy takes cva_tile's SPEF under its instance" \
	  --note "the SRAM macros have typical timing only and no layout, so the GDS leaves them as empty cells" \
	  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) \
	  cells/cell_list.py=scripts/cell_list.py cells/approved.txt=cells/approved.txt
