# release 1.2's pin-placed databases
# Both levels keep release 1.2's abstract, so the frozen tables of their
# sign-off configurations start from these DEFs. They are built by release
# 1.2's own make in an extracted copy of its commit, which shares no checkout
# state with this one.
release_commit := 45b8bcaed861f6fcf47c10f38bef4a850f06e5d6
release_build := build/release_1.2
release_source := $(release_build)/src
release_starts := $(release_build)/rgd_tile_pins.def $(release_build)/rgd_top_pins.def
# Release 1.2's make is given none of this make's flags or command-line
# variables, so that it builds as it did at its release.
release_make = env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(release_source) NUM_CORES=$(NUM_CORES)

.PHONY: release-1.2-starts
release-1.2-starts: $(release_starts)

$(release_build)/commit: FORCE
	@git cat-file -e $(release_commit)^{commit} 2>/dev/null || \
		(echo "release 1.2 (commit $(release_commit)) is not in this repository; a shallow clone needs git fetch --unshallow"; false)
	@mkdir -p $(release_build)
	@echo $(release_commit) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(release_build)/extracted: $(release_build)/commit
	rm -rf $(release_source)
	mkdir -p $(release_source)
	git archive --format=tar $(release_commit) | tar -x -C $(release_source)
	touch $@

# The tile's signal pins are placed by its floorplan script and its supply
# pins by the power grid, so its start is the whole floorplan.
$(release_build)/rgd_tile_pins.def: $(release_build)/extracted
	$(release_make) LEVEL=rgd_tile floorplan
	cp $(release_source)/build/rgd_tile/results/2_floorplan.def $@

# The top's ports are placed after a first global placement. Release 1.2's
# top is release 1.1's layout, placed on the routed tile's views.
$(release_build)/rgd_top_pins.def: $(release_build)/extracted $(release_build)/rgd_tile_pins.def
	$(release_make) LEVEL=rgd_tile finish
	$(release_make) LEVEL=rgd_tile views
	$(release_make) LEVEL=rgd_top place
	$(release_make) LEVEL=rgd_top build/rgd_top/results/3_2_place_iop.def
	cp $(release_source)/build/rgd_top/results/3_2_place_iop.def $@

# release 1.6's record and release 1.3's tile
# A metal-only ECO must start from exactly the released base, so each
# level's final DEF is held to the checksum recorded at the release. Release
# 1.6 is a new top on release 1.3's tile, which must stay byte for byte the
# one released then.
RELEASE_RECORD ?= flow/release/release_1.6.sha1
release_defs := build/rgd_tile/results/6_final.def build/rgd_top/results/6_final.def
release_tile_record := flow/release/release_1.3.sha1
release_tile_defs := build/rgd_tile/results/6_final.def
release_check := build/release_check

.PHONY: release-record release-base release-check

# The record is written only over release 1.3's tile.
release-record:
	$(call release_compare,$(release_tile_record),$(release_tile_defs))
	(echo "# written by make release-record from the final DEFs of the release build"; sha1sum $(release_defs)) \
		> $(RELEASE_RECORD).new
	mv $(RELEASE_RECORD).new $(RELEASE_RECORD)
	cat $(RELEASE_RECORD)

define release_listed
grep -q '  $(2)$$' $(1) || (echo "$(1) has no checksum of $(2)"; false)

endef

# only the listed DEFs' lines of a record are compared
define release_compare
$(foreach def,$(2),$(call release_listed,$(1),$(def)))
grep -v '^#' $(1) | grep -F $(foreach def,$(2),-e '  $(def)') | sha1sum --check --strict
endef

# the stop for a metal-only ECO on release 1.6
release-base:
	$(call release_compare,$(RELEASE_RECORD),$(release_defs))
	$(call release_compare,$(release_tile_record),$(release_tile_defs))

# The comparison must pass on a copy of each DEF in a folder of its own, and
# fail once one line is added to the copy.
define release_changed_copy
rm -rf $(release_check)/$(1)
mkdir -p $(release_check)/$(1)/$(dir $(3))
cp $(3) $(release_check)/$(1)/$(3)
cd $(release_check)/$(1) && grep '  $(3)$$' $(abspath $(2)) | sha1sum --check --strict
echo "# changed" >> $(release_check)/$(1)/$(3)
cd $(release_check)/$(1) && ! grep '  $(3)$$' $(abspath $(2)) | sha1sum --check --strict

endef

release-check: release-base
	$(foreach def,$(release_defs),$(call release_changed_copy,1.6_$(word 2,$(subst /, ,$(def))),$(RELEASE_RECORD),$(def)))
	$(call release_changed_copy,1.3_rgd_tile,$(release_tile_record),$(release_tile_defs))

# release 1.2's port shapes for the top's pin script, committed, and the
# committed copy against one written anew from release 1.2's build
.PHONY: port-places port-places-check
port-places: $(release_build)/rgd_top_pins.def flow/release/port_places.py
	python3 flow/release/port_places.py --def $< --output flow/rgd_top/port_places.txt

port-places-check: $(release_build)/rgd_top_pins.def flow/release/port_places.py
	python3 flow/release/port_places.py --def $< --output $(release_build)/port_places.txt
	cmp $(release_build)/port_places.txt flow/rgd_top/port_places.txt
