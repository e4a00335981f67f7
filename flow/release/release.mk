# release 1.2's pin-placed databases
# Both levels keep release 1.2's abstract, so the frozen tables of their
# sign-off configurations start from these DEFs. They are built by release
# 1.2's own make in an extracted copy of its commit, which shares no checkout
# state with this one.
release_commit := 45b8bcaed861f6fcf47c10f38bef4a850f06e5d6
release_build := build/release_1.2
release_source := $(release_build)/src
release_starts := $(release_build)/rgd_tile_pins.def $(release_build)/rgd_top_pins.def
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
