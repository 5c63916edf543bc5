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

# The physical ECO on the released top's routed database: synthesis of the patched RTL, the changed
# registers' cones copied into the database (flow/eco_counters), placement and repair of the new cells
# with every other cell locked, routing, and the top's final files and views, all under ECO_TOP.
# The released levels are read as files that `make signoff` built, by their absolute paths, so that the
# ECO never runs a stage of the release again.
ECO_TOP := $(ECO_COUNTERS)/sargasso_mje
ECO_RELEASE := $(abspath $(BUILD_DIR)/sargasso_mje)
ECO_BANK := $(abspath $(BUILD_DIR)/mje_bank)
ECO_SDC := $(call sdc_file,sargasso_mje)
ECO_SCRIPTS := flow/eco_counters
ECO_FLOW_LIB := $(FLOW_LIB) flow/lib/timing.tcl flow/sargasso_mje/setup.tcl $(ECO_SDC)
# The ECO runs after the release's layout, when most of the machine is free, on 14 threads. Its results
# are those of this pinned count.
ECO_THREADS := 14
ECO_RUN = LEVEL=sargasso_mje BUILD_DIR=$(ECO_COUNTERS) SDC_FILE=$(ECO_SDC) THREADS=$(ECO_THREADS) \
	BLOCK_VIEW_ROOT=$(dir $(ECO_BANK)) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)
ECO_CORNERS := slow fast typical
ECO_SPEF := $(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/sargasso_mje_$(corner).spef)
ECO_VIEWS := $(ECO_TOP)/sargasso_mje.lef $(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/sargasso_mje_$(corner).lib)
ECO_NETLIST_TOOLS := $(ECO_SCRIPTS)/netlist.py $(ECO_SCRIPTS)/compare.py $(ECO_SCRIPTS)/cones.py

.PHONY: eco-counters eco-counters-synth eco-counters-place eco-counters-route eco-counters-report eco-counters-image

$(ECO_TOP)/synth.sum: $(ECO_COUNTERS)/sources.sum $(ECO_COUNTERS)/sources.done flow/lib/synth.tcl flow/lib/clock_gate.v \
		flow/lib/platform.tcl flow/sargasso_mje/setup.tcl FORCE
	$(hash_inputs)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sum | $(LIB_FILES)
	@mkdir -p $(ECO_TOP)/logs
	TMPDIR=/tmp LEVEL=sargasso_mje BUILD_DIR=$(ECO_COUNTERS) RTL_DIR=$(ECO_COUNTERS)/rtl \
		$(YOSYS) -q -l $(ECO_TOP)/logs/synth.log -c flow/lib/synth.tcl

# Modules and registers against the release's synthesis, the registers whose logic changed, and their
# cones from the new synthesis. A changed register without a match in the release stops here.
$(ECO_TOP)/cones.sum: $(ECO_RELEASE)/synth.v $(ECO_TOP)/synth.v $(ECO_NETLIST_TOOLS) FORCE
	$(hash_inputs)

$(ECO_TOP)/cones.tcl: $(ECO_TOP)/cones.sum
	python3 $(ECO_SCRIPTS)/compare.py --old $(ECO_RELEASE)/synth.v --new $(ECO_TOP)/synth.v --lib-cache $(LIB_CACHE) \
		--unit u_apb/u_regs --flatten u_counters --work $(ECO_TOP)/work/compare \
		--report $(ECO_TOP)/reports/synth_compare.txt --roots $(ECO_TOP)/changed_registers.txt
	python3 $(ECO_SCRIPTS)/cones.py --old $(ECO_RELEASE)/synth.v --new $(ECO_TOP)/synth.v --lib-cache $(LIB_CACHE) \
		--unit u_apb/u_regs --flatten u_counters --roots $(ECO_TOP)/changed_registers.txt --output $@

# the netlist change, proved against the new synthesis at every register and output but the scan outputs
$(ECO_TOP)/netlist.sum: $(ECO_TOP)/cones.tcl $(ECO_RELEASE)/final.odb $(ECO_FLOW_LIB) $(ECO_SCRIPTS)/netlist.tcl \
		$(ECO_SCRIPTS)/check_netlist.py FORCE
	$(hash_inputs)

$(ECO_TOP)/netlist.odb: $(ECO_TOP)/netlist.sum
	ECO_START_DB=$(ECO_RELEASE)/final.odb $(ECO_RUN) -log $(ECO_TOP)/logs/netlist.log $(ECO_SCRIPTS)/netlist.tcl
	python3 $(ECO_SCRIPTS)/check_netlist.py --synth $(ECO_TOP)/synth.v --layout $(ECO_TOP)/netlist.v \
		--lib-cache $(LIB_CACHE) --block-lib $(ECO_BANK)/mje_bank_slow.lib --inserted scan_out \
		--work $(ECO_TOP)/work/check_netlist --report $(ECO_TOP)/reports/netlist_equiv.txt

# the release's timing in the ECO's terms, from its database and parasitics
$(ECO_TOP)/reports/before_metrics.txt: $(ECO_RELEASE)/final.odb $(ECO_RELEASE)/sargasso_mje_slow.spef \
		$(ECO_RELEASE)/sargasso_mje_fast.spef $(ECO_FLOW_LIB) $(ECO_SCRIPTS)/timing.tcl
	@mkdir -p $(ECO_TOP)/logs
	ECO_REPORT_DIR=$(ECO_RELEASE) ECO_REPORT_TAG=before $(ECO_RUN) -log $(ECO_TOP)/logs/timing_before.log \
		$(ECO_SCRIPTS)/timing.tcl

$(ECO_TOP)/place.sum: $(ECO_TOP)/netlist.odb $(ECO_RELEASE)/sargasso_mje_slow.spef $(ECO_RELEASE)/sargasso_mje_fast.spef \
		$(ECO_FLOW_LIB) flow/lib/eco.tcl $(ECO_SCRIPTS)/place.tcl FORCE
	$(hash_inputs)

$(ECO_TOP)/eco_place.odb: $(ECO_TOP)/place.sum
	ECO_START_DIR=$(ECO_RELEASE) $(ECO_RUN) -log $(ECO_TOP)/logs/place.log $(ECO_SCRIPTS)/place.tcl

# Routing of the changed nets alone, every other wire held, was tried first (E-1): in run
# eco-counters-route-1 it stood at 2,942 markers after four passes (40 minutes), where the full route
# of the same placement ends clean, so the rule goes straight to a reroute of every signal wire on the
# kept guides, and ECO_HELD_ROUTE=1 tries the held route again first. On DRT-1231 (status 3) or markers
# left after its passes, the held route falls back to the full reroute. The full reroute is the ECO's
# own (flow/eco_counters/route_full.tcl), which keeps the clock nets' wiring; where it stops on DRT-1231,
# the release's reroute of every wire, clock nets too, runs instead.
ECO_HELD_ROUTE ?= 0

$(ECO_TOP)/route.sum: $(ECO_TOP)/eco_place.odb $(ECO_FLOW_LIB) $(ECO_SCRIPTS)/route_held.tcl $(ECO_SCRIPTS)/route_splice.tcl \
		$(ECO_SCRIPTS)/route_full.tcl flow/lib/eco_route.tcl FORCE
	$(hash_inputs)

$(ECO_TOP)/route.odb: $(ECO_TOP)/route.sum
	rm -f $(ECO_TOP)/route_held.def
	status=3; \
	if [ "$(ECO_HELD_ROUTE)" = 1 ]; then \
		$(ECO_RUN) -log $(ECO_TOP)/logs/route_held.log $(ECO_SCRIPTS)/route_held.tcl; status=$$?; \
		if [ $$status -eq 0 ]; then \
			$(ECO_RUN) -log $(ECO_TOP)/logs/route_splice.log $(ECO_SCRIPTS)/route_splice.tcl; status=$$?; fi; fi; \
	if [ $$status -eq 3 ]; then \
		ECO_OUTPUT=route.odb $(ECO_RUN) -log $(ECO_TOP)/logs/route_full.log $(ECO_SCRIPTS)/route_full.tcl; status=$$?; fi; \
	if [ $$status -eq 3 ]; then \
		ECO_REROUTE_ALL=1 ECO_OUTPUT=route.odb $(ECO_RUN) -log $(ECO_TOP)/logs/eco_reroute.log flow/lib/eco_route.tcl \
		|| exit 1; \
	elif [ $$status -ne 0 ]; then exit $$status; fi
	test -f $@

# A second round of the release's own ECO (flow/lib/eco.tcl, then its full reroute) on the routed change,
# with parasitics extracted from it. The placement estimates that the first round repaired on read a
# load decode net of the counters at 156 ps of slew, which routed at 468 ps (run eco-counters-route-3).
ECO_ROUND := $(ECO_TOP)/round2
ECO_ROUND_RUN = LEVEL=sargasso_mje BUILD_DIR=$(ECO_ROUND) SDC_FILE=$(ECO_SDC) THREADS=$(ECO_THREADS) \
	BLOCK_VIEW_ROOT=$(dir $(ECO_BANK)) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)
ECO_ROUND_SPEF := $(ECO_ROUND)/eco_parasitics/SS.spef $(ECO_ROUND)/eco_parasitics/FF.spef

$(ECO_ROUND_SPEF) &: $(ECO_TOP)/route.odb flow/lib/extract.tcl
	@mkdir -p $(@D) $(ECO_ROUND)/sargasso_mje/logs
	SOURCE_DB=$(ECO_TOP)/route.odb SPEF_FILES="$(ECO_ROUND_SPEF)" $(ECO_RUN) -log $(ECO_ROUND)/sargasso_mje/logs/extract.log \
		flow/lib/extract.tcl

$(ECO_ROUND)/sargasso_mje/eco.sum: $(ECO_TOP)/route.odb $(ECO_ROUND_SPEF) $(ECO_FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_route.tcl \
		flow/sargasso_mje/eco.tcl FORCE
	$(hash_inputs)

# The cheapest repair is tried first: threshold-voltage swaps on the first round's routed database
# (flow/eco_counters/vt_swap.tcl), which move no wire. If they meet setup, hold and the electrical limits,
# their database is the second round's; otherwise the release's ECO and full reroute run on the first
# round's database as it was routed.
$(ECO_ROUND)/sargasso_mje/eco.sum: $(ECO_SCRIPTS)/vt_swap.tcl $(ECO_SCRIPTS)/slew_buffer.tcl $(ECO_SCRIPTS)/route_full.tcl \
		$(ECO_SCRIPTS)/clock_slew.tcl

# The clock slew of the first route at TT is written first, for the record only (the limit is judged on
# the final database by eco-counters-checks).
$(ECO_ROUND)/sargasso_mje/route.odb: $(ECO_ROUND)/sargasso_mje/eco.sum
	@mkdir -p $(ECO_ROUND)/sargasso_mje/logs
	-SOURCE_DB=$(ECO_TOP)/route.odb SOURCE_SPEF=$(ECO_ROUND)/eco_parasitics/SS.spef ECO_CLOCK_TAG=first_route \
		$(ECO_ROUND_RUN) -log $(ECO_ROUND)/sargasso_mje/logs/clock_slew.log $(ECO_SCRIPTS)/clock_slew.tcl
	rm -f $(ECO_ROUND)/sargasso_mje/reports/vt_swap_status.txt
	SOURCE_DB=$(ECO_TOP)/route.odb TARGET_DB=$(ECO_ROUND)/sargasso_mje/swap_first.odb ECO_PARASITICS=$(ECO_ROUND)/eco_parasitics \
		$(ECO_ROUND_RUN) -log $(ECO_ROUND)/sargasso_mje/logs/vt_swap_first.log $(ECO_SCRIPTS)/vt_swap.tcl
	if [ "$$(cat $(ECO_ROUND)/sargasso_mje/reports/vt_swap_status.txt)" = met ]; then \
		echo "eco-counters: threshold-voltage swaps met every limit on the first round's route"; \
		mv $(ECO_ROUND)/sargasso_mje/swap_first.odb $@; exit 0; fi; \
	$(MAKE) --no-print-directory $(ECO_ROUND)/sargasso_mje/rerouted.odb && cp $(ECO_ROUND)/sargasso_mje/rerouted.odb $@

# The release's repair, then a buffer on each net that the swap session above left over the slew target
# and the repair did not change (flow/eco_counters/slew_buffer.tcl), then the wiring kept but for the
# changed nets (flow/eco_counters/route_retry.tcl): on each stop at DRT-1231 the cell of the pin that
# the log names has its wires taken up too, and after ECO_ROUTE_TRIES stops, or with markers left after
# its passes (status 4), the ECO's full reroute (route_full.tcl, clock wiring kept) runs, and the
# release's reroute of every wire if that stops on DRT-1231. The first round's full reroute took 15
# passes (run eco-counters-route-3), and the release's second round 22.
ECO_ROUTE_TRIES ?= 3
ECO_TAKE_UP := $(ECO_ROUND)/sargasso_mje/take_up.txt

$(ECO_ROUND)/sargasso_mje/rerouted.odb: $(ECO_ROUND)/sargasso_mje/eco.sum $(ECO_SCRIPTS)/route_retry.tcl
	@mkdir -p $(ECO_ROUND)/sargasso_mje/logs
	cp $(ECO_TOP)/route.odb $(ECO_ROUND)/sargasso_mje/fill.odb
	rm -f $(ECO_ROUND)/sargasso_mje/eco_place.odb $(ECO_TAKE_UP) $(ECO_ROUND)/sargasso_mje/logs/route_retry_*.log
	ECO_OUTPUT=rerouted.odb ECO_PARASITICS=$(ECO_ROUND)/eco_parasitics $(ECO_ROUND_RUN) -log $(ECO_ROUND)/sargasso_mje/logs/eco.log \
		flow/lib/eco.tcl
	if [ -f $(ECO_ROUND)/sargasso_mje/eco_place.odb ]; then \
		ECO_SLEW_NETS=$(ECO_ROUND)/sargasso_mje/reports/slew_nets.txt $(ECO_ROUND_RUN) \
			-log $(ECO_ROUND)/sargasso_mje/logs/slew_buffer.log $(ECO_SCRIPTS)/slew_buffer.tcl || exit 1; \
		status=3; try=0; \
		while [ $$status -eq 3 ] && [ $$try -lt $(ECO_ROUTE_TRIES) ]; do \
			try=$$((try + 1)); log=$(ECO_ROUND)/sargasso_mje/logs/route_retry_$$try.log; \
			ECO_OUTPUT=rerouted.odb ECO_TAKE_UP=$(ECO_TAKE_UP) $(ECO_ROUND_RUN) -log $$log $(ECO_SCRIPTS)/route_retry.tcl; \
			status=$$?; \
			if [ $$status -eq 3 ]; then \
				grep -o 'DRT-1231\] Pin [^ ]* does not' $$log | sed 's/.*Pin //; s/ does not//' | grep / \
					| sed 's|/[^/]*$$||' >> $(ECO_TAKE_UP); \
				echo "eco-counters: route stopped on DRT-1231 (try $$try), cells to take up: $$(sort -u $(ECO_TAKE_UP) | wc -l)"; fi; \
		done; \
		if [ $$status -eq 3 ] || [ $$status -eq 4 ]; then \
			ECO_OUTPUT=rerouted.odb $(ECO_ROUND_RUN) -log $(ECO_ROUND)/sargasso_mje/logs/route_full.log \
				$(ECO_SCRIPTS)/route_full.tcl; status=$$?; fi; \
		if [ $$status -eq 3 ]; then \
			ECO_REROUTE_ALL=1 ECO_OUTPUT=rerouted.odb $(ECO_ROUND_RUN) -log $(ECO_ROUND)/sargasso_mje/logs/eco_reroute.log \
				flow/lib/eco_route.tcl || exit 1; \
		elif [ $$status -ne 0 ]; then exit $$status; fi; \
	fi
	test -f $@

# A third round on the second's routed database and its extracted parasitics, which changes no wire:
# drivers of pins over the slew limit and cells on paths that miss setup take the next faster threshold
# voltage of the same cell (flow/eco_counters/vt_swap.tcl). The second round's full reroute left 16 pins
# over the slew limit (run eco-counters-round2), and any repair that adds a cell needs another route.
ECO_SWAP := $(ECO_TOP)/round3
ECO_SWAP_RUN = LEVEL=sargasso_mje BUILD_DIR=$(ECO_SWAP) SDC_FILE=$(ECO_SDC) THREADS=$(ECO_THREADS) \
	BLOCK_VIEW_ROOT=$(dir $(ECO_BANK)) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)
ECO_SWAP_SPEF := $(ECO_SWAP)/eco_parasitics/SS.spef $(ECO_SWAP)/eco_parasitics/FF.spef

$(ECO_SWAP_SPEF) &: $(ECO_ROUND)/sargasso_mje/route.odb flow/lib/extract.tcl
	@mkdir -p $(@D) $(ECO_SWAP)/sargasso_mje/logs
	SOURCE_DB=$(ECO_ROUND)/sargasso_mje/route.odb SPEF_FILES="$(ECO_SWAP_SPEF)" $(ECO_RUN) \
		-log $(ECO_SWAP)/sargasso_mje/logs/extract.log flow/lib/extract.tcl

$(ECO_SWAP)/sargasso_mje/swap.sum: $(ECO_ROUND)/sargasso_mje/route.odb $(ECO_SWAP_SPEF) $(ECO_FLOW_LIB) \
		$(ECO_SCRIPTS)/vt_swap.tcl FORCE
	$(hash_inputs)

$(ECO_SWAP)/sargasso_mje/route.odb: $(ECO_SWAP)/sargasso_mje/swap.sum
	@mkdir -p $(ECO_SWAP)/sargasso_mje/logs
	SOURCE_DB=$(ECO_ROUND)/sargasso_mje/route.odb TARGET_DB=$@ ECO_PARASITICS=$(ECO_SWAP)/eco_parasitics \
		$(ECO_SWAP_RUN) -log $(ECO_SWAP)/sargasso_mje/logs/vt_swap.log $(ECO_SCRIPTS)/vt_swap.tcl

$(ECO_TOP)/masters.sum: $(ECO_SWAP)/sargasso_mje/route.odb $(ECO_BANK)/mje_bank.lef $(FLOW_LIB) flow/lib/block_masters.tcl FORCE
	$(hash_inputs)

$(ECO_TOP)/final.odb: $(ECO_TOP)/masters.sum
	SOURCE_DB=$(ECO_SWAP)/sargasso_mje/route.odb TARGET_DB=$@ $(ECO_RUN) -log $(ECO_TOP)/logs/masters.log \
		flow/lib/block_masters.tcl

$(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(ECO_TOP)/final.odb flow/lib/final.tcl
	$(ECO_RUN) -log $(ECO_TOP)/logs/final.log flow/lib/final.tcl

$(ECO_SPEF) &: $(ECO_TOP)/final.odb flow/lib/extract.tcl
	SOURCE_DB=$(ECO_TOP)/final.odb SPEF_FILES="$(ECO_SPEF)" $(ECO_RUN) -log $(ECO_TOP)/logs/extract.log flow/lib/extract.tcl

$(ECO_TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(or $(FLOW_HOME),/opt/orfs/flow)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(ECO_TOP) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		$(foreach macro,fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) $(ECO_BANK)/mje_bank.lef

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_TOP)/klayout.lyt $(ECO_BANK)/final.gds flow/lib/gds_rewrite.py
	$(call stream_gds,sargasso_mje,$(ECO_TOP),fake(ram|regfile).*,$(BANK_GDS) $(ECO_BANK)/final.gds,$@)

$(ECO_TOP)/views.sdc: $(ECO_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.tmp
	! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

$(ECO_VIEWS) $(ECO_TOP)/sargasso_mje.v &: $(ECO_TOP)/final.odb $(ECO_SPEF) $(ECO_TOP)/views.sdc flow/lib/views.tcl \
		$(EARLY_CAP_LIBS)
	for corner in $(ECO_CORNERS); do \
		CORNERS=$$corner LEVEL=sargasso_mje BUILD_DIR=$(ECO_COUNTERS) SDC_FILE=$(ECO_TOP)/views.sdc THREADS=$(TOP_THREADS) \
		BLOCK_VIEW_ROOT=$(dir $(ECO_BANK)) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) \
		-log $(ECO_TOP)/logs/views_$$corner.log flow/lib/views.tcl || exit 1; done

# figures of the change: timing before and after, cells and nets against the release, removed cells
$(ECO_TOP)/reports/after_metrics.txt: $(ECO_TOP)/final.odb $(ECO_SPEF) $(ECO_FLOW_LIB) $(ECO_SCRIPTS)/timing.tcl
	ECO_REPORT_DIR=$(ECO_TOP) ECO_REPORT_TAG=after $(ECO_RUN) -log $(ECO_TOP)/logs/timing_after.log \
		$(ECO_SCRIPTS)/timing.tcl

# The except list of the sign-off configuration's [frozen] table is written here too, and the committed
# copy (signoff/sargasso_mje_counters.except.toml) is held equal to it by sign-off's rebuilt check.
$(ECO_TOP)/reports/eco_figures.txt $(ECO_TOP)/reports/frozen_except.txt $(ECO_TOP)/reports/frozen_except.toml \
		$(ECO_TOP)/reports/eco_changed_cells.txt &: \
		$(ECO_RELEASE)/final.def $(ECO_TOP)/final.def $(ECO_SCRIPTS)/compare_layouts.py
	python3 $(ECO_SCRIPTS)/compare_layouts.py --before $(ECO_RELEASE)/final.def --after $(ECO_TOP)/final.def \
		--figures $(ECO_TOP)/reports/eco_figures.txt --removed $(ECO_TOP)/reports/frozen_except.txt \
		--except-toml $(ECO_TOP)/reports/frozen_except.toml --changed $(ECO_TOP)/reports/eco_changed_cells.txt

# the layout picture with the added cells in red and the resized or moved ones in black
runs/eco_counters_route.png: $(ECO_TOP)/final.gds $(ECO_TOP)/reports/eco_figures.txt $(ECO_SCRIPTS)/eco_image.py
	klayout -b -r $(ECO_SCRIPTS)/eco_image.py -rd gds=$(ECO_TOP)/final.gds -rd changed=$(ECO_TOP)/reports/eco_changed_cells.txt \
		-rd lefs="$(CELL_LEFS)" -rd out=$@

eco-counters-image: runs/eco_counters_route.png

eco-counters-synth: $(ECO_TOP)/cones.tcl
eco-counters-place: $(ECO_TOP)/eco_place.odb
eco-counters-route: $(ECO_SWAP)/sargasso_mje/route.odb
eco-counters-report: $(ECO_TOP)/reports/before_metrics.txt $(ECO_TOP)/reports/after_metrics.txt \
	$(ECO_TOP)/reports/eco_figures.txt
eco-counters: $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_SPEF) $(ECO_VIEWS) eco-counters-report

# The project's own checks on the ECO's netlist with the released bank: scan flush, flat timing of both
# modes at SS and FF, the clock report, the lookup bound in the netlist simulation with the patched bench,
# the SLVT share, and the four-state check on the patched RTL and on both netlists.
ECO_CHECKS := $(ECO_COUNTERS)/checks
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_CHECKS) SCAN_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_NETLIST=$(ECO_TOP)/final.v \
	FLAT_TOP_SPEF=$(ECO_TOP)/sargasso_mje NETSIM_TOP_NETLIST=$(ECO_TOP)/final.v NETSIM_BENCH=$(ECO_COUNTERS)/tb

.PHONY: eco-counters-checks eco-counters-handoff eco-counters-handoff-sdc signoff-eco-counters

# clock slew at TT on the final database, which the swap rounds do not time
$(ECO_CHECKS)/clock_slew.done: $(ECO_TOP)/final.odb $(ECO_TOP)/sargasso_mje_typical.spef $(ECO_FLOW_LIB) $(ECO_SCRIPTS)/clock_slew.tcl
	@mkdir -p $(ECO_CHECKS)/sargasso_mje/reports $(ECO_CHECKS)/sargasso_mje/logs
	SOURCE_DB=$(ECO_TOP)/final.odb SOURCE_SPEF=$(ECO_TOP)/sargasso_mje_typical.spef ECO_CLOCK_TAG=final \
		LEVEL=sargasso_mje BUILD_DIR=$(ECO_CHECKS) SDC_FILE=$(ECO_SDC) THREADS=4 BLOCK_VIEW_ROOT=$(dir $(ECO_BANK)) \
		$(OPENROAD) -exit -no_init -threads 4 -log $(ECO_CHECKS)/sargasso_mje/logs/clock_slew.log $(ECO_SCRIPTS)/clock_slew.tcl \
		&& echo "CLOCK_SLEW PASS ($$(head -1 $(ECO_CHECKS)/sargasso_mje/reports/clock_slew_final.txt))" \
		|| { echo "CLOCK_SLEW FAIL ($$(head -1 $(ECO_CHECKS)/sargasso_mje/reports/clock_slew_final.txt 2>/dev/null))"; exit 1; }
	touch $@

eco-counters-checks: eco-counters
	status=0; \
	$(MAKE) $(ECO_CHECKS)/clock_slew.done || status=1; \
	$(MAKE) -k scan-flush-top flat-timing clock-report netlist-latency slvt-final $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) xcheck XCHECK_RTL=$(ECO_COUNTERS)/rtl CHECKS_DIR=$(ECO_CHECKS)/rtl || status=1; \
	$(MAKE) xcheck XCHECK_NETLISTS="$(ECO_TOP)/final.v $(ECO_BANK)/final.v" CHECKS_DIR=$(ECO_CHECKS)/netlist || status=1; \
	exit $$status

# the changed top's constraints with each port budget's reference pin resolved on its own database, as
# scripts/handoff_sdc.mk does for the released levels
ECO_HANDOFF_SDC := $(ECO_COUNTERS)/handoff_sdc
define eco_sdc_rule
$(ECO_HANDOFF_SDC)/sargasso_mje.$(1).$(2).sdc: $(ECO_TOP)/final.odb $(ECO_TOP)/sargasso_mje_$(2).spef \
		constraints/sargasso_mje.$(1).sdc flow/lib/platform.tcl flow/lib/common.tcl flow/sargasso_mje/setup.tcl \
		$(HANDOFF_SDC_SCRIPTS) $(call handoff_sdc_cell_libs,$(HANDOFF_SDC_CODE_$(2))) \
		$(call handoff_sdc_macro_libs,$(2),fakeram_256x128 fakeregfile_128x64) $(ECO_BANK)/mje_bank_$(2).lib
	@mkdir -p $$(@D)/logs
	LEVEL=sargasso_mje BUILD_DIR=$(ECO_COUNTERS) BLOCK_VIEW_ROOT=$(dir $(ECO_BANK)) LIB_CACHE=$(LIB_CACHE) \
		SEQ_DIR=$(HANDOFF_SDC_LIBERTY) SDC_FILE=constraints/sargasso_mje.$(1).sdc CORNERS=$(2) THREADS=1 \
		PIN_FILE=$$(@D)/logs/sargasso_mje.$(1).$(2).pins $(OPENROAD) -exit -no_init -threads 1 \
		-log $$(@D)/logs/sargasso_mje.$(1).$(2).log scripts/handoff_sdc/resolve_sdc.tcl > /dev/null 2>&1 \
		|| (tail -20 $$(@D)/logs/sargasso_mje.$(1).$(2).log; exit 1)
	python3 scripts/handoff_sdc/write_sdc.py --sdc constraints/sargasso_mje.$(1).sdc \
		--pins $$(@D)/logs/sargasso_mje.$(1).$(2).pins --corner $(2) --output $$@
endef
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call eco_sdc_rule,$(mode),$(corner)))))
ECO_HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(ECO_HANDOFF_SDC)/sargasso_mje.$(mode).$(corner).sdc))

eco-counters-handoff-sdc: $(ECO_HANDOFF_SDC_FILES)

# Hand-off of the changed top, beside the released bank's, with its checksums. The flat timing and clock
# reports are those of eco-counters-checks.
ECO_HANDOFF := $(ECO_COUNTERS)/handoff
ECO_HANDOFF_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(ECO_CHECKS)/flat_timing/$(mode)_$(corner).rpt)) \
	$(foreach level,$(LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(ECO_CHECKS)/clock_report/$(level)_$(corner).rpt))

eco-counters-handoff: eco-counters $(ECO_HANDOFF_SDC_FILES)
	@for report in $(ECO_HANDOFF_REPORTS); do \
		test -f $$report || { echo "$$report is missing: run make eco-counters-checks"; exit 1; }; done
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/sargasso_mje $(ECO_HANDOFF)/flat_timing $(ECO_HANDOFF)/clock_report
	cp $(ECO_TOP)/final.gds $(ECO_HANDOFF)/sargasso_mje/sargasso_mje.gds
	cp $(ECO_TOP)/final.v $(ECO_HANDOFF)/sargasso_mje/sargasso_mje.v
	cp $(ECO_VIEWS) $(ECO_HANDOFF)/sargasso_mje/
	$(call handoff_spef,$(ECO_SPEF),$(ECO_HANDOFF)/sargasso_mje)
	cp $(ECO_HANDOFF_SDC_FILES) $(ECO_HANDOFF)/sargasso_mje/
	cp $(ECO_CHECKS)/flat_timing/*.rpt $(ECO_HANDOFF)/flat_timing/
	cp $(ECO_CHECKS)/clock_report/*.rpt $(ECO_HANDOFF)/clock_report/
	cd $(ECO_HANDOFF) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	@echo "ECO_HANDOFF $$(wc -l < $(ECO_HANDOFF)/SHA256SUMS) files in $(ECO_HANDOFF), checksums in SHA256SUMS"

# The ECO's sign-off run and own checks, on the released build that `make signoff` made first.
signoff-eco-counters:
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) eco-counters
	signoff run signoff/sargasso_mje_counters.toml -j $(TOP_SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/sargasso_mje_counters \
		$(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/sargasso_mje_counters
	$(MAKE) eco-counters-checks
	$(MAKE) eco-counters-handoff
	test "$$(cat $(SIGNOFF_STATUS)/sargasso_mje_counters)" = 0

# the release bars on the ECO, on a build that `make signoff SIGNOFF_FLAGS=--record` has recorded
.PHONY: release-eco-counters

release-eco-counters:
	signoff run signoff/sargasso_mje_counters.toml --release -j $(TOP_SIGNOFF_JOBS) \
		--out $(BUILD_DIR)/signoff/release/sargasso_mje_counters
