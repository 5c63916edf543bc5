# Release 1.1: saturating, loadable statistics counters, as an ECO on the released top. The released
# rtl/ and tb/ stay as they are; the patches are applied to copies under the build folder.
ECO_COUNTERS := $(BUILD_DIR)/eco_counters
ECO_COUNTERS_PATCHES := eco/counters/rtl.patch eco/counters/tb.patch

.PHONY: eco-counters-sources

$(ECO_COUNTERS)/sources.sum: $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) $(ECO_COUNTERS_PATCHES) FORCE
	$(hash_inputs)

$(ECO_COUNTERS)/sources.done: $(ECO_COUNTERS)/sources.sum
	rm -rf $(ECO_COUNTERS)/rtl $(ECO_COUNTERS)/tb
	mkdir -p $(ECO_COUNTERS)
	cp -r rtl tb $(ECO_COUNTERS)/
	patch -d $(ECO_COUNTERS) -p1 --no-backup-if-mismatch -s < eco/counters/rtl.patch
	patch -d $(ECO_COUNTERS) -p1 --no-backup-if-mismatch -s < eco/counters/tb.patch
	touch $@

eco-counters-sources: $(ECO_COUNTERS)/sources.done
