# Releases, rebuilt from their own commits (make release-2.1, or make
# rebuild-release RELEASE=1.3). Each is checked out as a git worktree under
# build/releases/NAME with an empty build folder of its own, and that commit's
# own make targets lay it out there. The layouts are then held to the sums
# committed in runs/release-NAME.sha256, where a release has them.

RELEASES := 1.0 1.1 1.2 1.3 2.0 2.1
RELEASES_DIR := $(BUILD)/releases
RELEASE_JOBS ?= 2

# Commit of each release
RELEASE_COMMIT_1.0 := d6a1aa5ecde177f902066ff777b899d76ade06fb
RELEASE_COMMIT_1.1 := 404e9d8ca533b274bac143b0afecbf99adefcac2
RELEASE_COMMIT_1.2 := 612f1bf63bd1af7a79a53d1a3ff8dd7a4722b672
RELEASE_COMMIT_1.3 := 065734eeb4d82d29736578990278b9166176f1c7
RELEASE_COMMIT_2.0 := c0108b9e26e61266e3b8543fe7218266003150be
RELEASE_COMMIT_2.1 := 538c1d1e049bfeac1bd99318190d865256235258

# The release's own targets that build its layouts and GDS. Release 1.2's
# round-base and release 1.3's round-base and base stamp check the layouts
# that each ECO starts from against the sums that its commit holds. Releases
# 2.0 and 2.1 are laid out from RTL; their sign-off (make signoff in their
# commit) is not part of a rebuild.
RELEASE_TARGETS_1.0 := route views
RELEASE_TARGETS_1.1 := route views
RELEASE_TARGETS_1.2 := round round-base
RELEASE_TARGETS_1.3 := revision round-base
RELEASE_TARGETS_2.0 := route-tile views-tile route-top views-top
RELEASE_TARGETS_2.1 := route-tile views-tile route-top views-top

# Sums of each release's final layouts, paths in its build folder. Release
# 1.0's layouts have none.
RELEASE_SUMS_1.1 := runs/release-1.1.sha256
RELEASE_SUMS_1.2 := runs/release-1.2.sha256
RELEASE_SUMS_1.3 := runs/release-1.3.sha256
RELEASE_SUMS_2.0 := runs/release-2.0.sha256
RELEASE_SUMS_2.1 := runs/release-2.1.sha256

# Check-out, layout and sums of release $(1). A worktree left from an earlier
# run is used again only if it holds the release commit unchanged; the build
# folder inside it is kept, so a second run only finishes what is missing.
# The release's make gets none of this make's flags or variables, because a
# layout repeats byte for byte only with its own commit's settings. No lock
# check runs: the lock now holds the current release's benches.
define rebuild_release
	test -n "$(RELEASE_COMMIT_$(1))" || { echo "no release '$(1)'; releases: $(RELEASES)"; exit 1; }
	git cat-file -e $(RELEASE_COMMIT_$(1))^{commit} \
	  || { echo "release $(1): commit $(RELEASE_COMMIT_$(1)) is not in this clone"; exit 1; }
	mkdir -p $(RELEASES_DIR)
	set -e; tree=$(RELEASES_DIR)/$(1); \
	if [ -e $$tree/.git ] && [ "$$(git -C $$tree rev-parse HEAD)" = $(RELEASE_COMMIT_$(1)) ] \
	  && [ "$$(git -C $$tree rev-parse --show-toplevel)" = "$$(cd $$tree && pwd -P)" ]; then \
	  echo "release $(1): using the worktree in $$tree"; \
	else \
	  rm -rf $$tree; \
	  git worktree add --force --detach $$tree $(RELEASE_COMMIT_$(1)); \
	fi; \
	if [ -n "$$(git -C $$tree status --porcelain --untracked-files=no)" ]; then \
	  git -C $$tree status --short --untracked-files=no; echo "release $(1): $$tree differs from its commit"; exit 1; \
	fi; \
	mkdir -p $$tree/build
	cd $(RELEASES_DIR)/$(1) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
	  $(MAKE) -j $(RELEASE_JOBS) $(RELEASE_TARGETS_$(1))
	$(if $(RELEASE_SUMS_$(1)),cd $(RELEASES_DIR)/$(1)/build && sha256sum --check --strict $(CURDIR)/$(RELEASE_SUMS_$(1)))
	$(if $(RELEASE_SUMS_$(1)),,@echo "release $(1): rebuilt; no sums are committed for its layouts")
endef

.PHONY: rebuild-release $(addprefix release-,$(RELEASES))

rebuild-release:
	$(call rebuild_release,$(RELEASE))

$(addprefix release-,$(RELEASES)): release-%:
	$(call rebuild_release,$*)
	touch $(RELEASES_DIR)/$*.checked

# Stamp of a release rebuilt and found equal to its sums, for the targets that
# read its layouts
$(RELEASES_DIR)/%.checked: runs/release-%.sha256
	$(call rebuild_release,$*)
	touch $@
