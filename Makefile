RTL_DIR ?= rtl
BUILD_DIR ?= build
LIB_CACHE ?= build/lib
THREADS ?= 4
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

YOSYS ?= yosys
OPENROAD ?= openroad

export RTL_DIR LIB_CACHE THREADS

LEVELS := mje_bank sargasso_mje
STAGES := synth floorplan place

.PHONY: all place synth floorplan abstract libs model bench lint test checks FORCE \
	$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) abstract images checks))

all: place

# liberty, unzipped once for yosys and abc
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,\
	asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
	asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120 \
	asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123))
LIB_FILES := $(addprefix $(LIB_CACHE)/,$(addsuffix .lib,$(LIB_NAMES)))
MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
LIB_FILES += $(foreach macro,$(MACROS),$(foreach corner,slow fast typical,$(LIB_CACHE)/$(macro)_$(corner).lib))

libs: $(LIB_FILES)

# FF cells at the low end of each pin's capacitance range, for the fast timing views. write_timing_model
# builds every arc from the late path, which reads the high end, and the top times hold on the fast view.
EARLY_CAP_LIBS := $(foreach name,$(filter %_FF_nldm_211120 %_FF_nldm_220122 %_FF_nldm_220123,$(LIB_NAMES)),\
	$(LIB_CACHE)/early/$(name).lib) $(foreach macro,$(MACROS),$(LIB_CACHE)/early/$(macro)_fast.lib)
$(EARLY_CAP_LIBS): $(LIB_CACHE)/early/%.lib: $(LIB_CACHE)/%.lib
	@mkdir -p $(@D)
	sed -E 's/((rise|fall)_capacitance_range) \(([^,]+), *[^)]+\)/\1 (\3, \3)/' $< > $@.tmp
	mv $@.tmp $@

# the SRAMs have a typical view only, read once for each corner under its own library name
define macro_corner_lib
$(LIB_CACHE)/$(1)_$(2).lib: $(PLATFORM_DIR)/lib/NLDM/$(1).lib
	@mkdir -p $$(@D)
	sed 's/^library *( *$(1) *)/library ($(1)_$(2))/' $$< > $$@
endef
$(foreach macro,$(MACROS),$(foreach corner,slow fast typical,$(eval $(call macro_corner_lib,$(macro),$(corner)))))

$(LIB_CACHE)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.tmp; fi
	mv $@.tmp $@

# A stage reruns when the content of its inputs changes: each .sum file is rewritten only when its hash differs.
define hash_inputs
	@mkdir -p $(@D)
	@cat $(sort $(filter-out FORCE,$^)) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

RTL_FILES = $(wildcard $(RTL_DIR)/*.sv)
# The bank's hash covers only the files that it elaborates, so a change in the spine leaves it alone.
RTL_FILES_mje_bank = $(addprefix $(RTL_DIR)/,mje_pkg.sv mje_clock_gate.sv mje_secded_encode.sv mje_secded_decode.sv \
	mje_sram_256x64.sv) $(wildcard $(RTL_DIR)/mje_bank*.sv)
RTL_FILES_sargasso_mje = $(RTL_FILES)
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
space := $(subst ,, )
comma := ,
FLOW_LIB = flow/lib/platform.tcl flow/lib/common.tcl
sdc_file = constraints/$(1).func.sdc

define level_rules
$(BUILD_DIR)/$(1)/synth.sum: $(RTL_FILES_$(1)) flow/lib/synth.tcl flow/lib/clock_gate.v flow/lib/platform.tcl flow/$(1)/setup.tcl FORCE
	$$(hash_inputs)

$(BUILD_DIR)/$(1)/synth.v: $(BUILD_DIR)/$(1)/synth.sum | $(LIB_FILES)
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) $(YOSYS) -q -l $(BUILD_DIR)/$(1)/logs/synth.log -c flow/lib/synth.tcl

$(BUILD_DIR)/$(1)/floorplan.sum: $(BUILD_DIR)/$(1)/synth.v $(call sdc_file,$(1)) $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl \
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2) FORCE
	$$(hash_inputs)

$(BUILD_DIR)/$(1)/floorplan.odb: $(BUILD_DIR)/$(1)/floorplan.sum | $(LIB_FILES)
	$(5) LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(call sdc_file,$(1)) \
		$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/$(1)/logs/floorplan.log flow/lib/floorplan.tcl

$(BUILD_DIR)/$(1)/place.sum: $(BUILD_DIR)/$(1)/floorplan.odb $(call sdc_file,$(1)) $(FLOW_LIB) flow/lib/place.tcl flow/lib/scan.tcl \
		flow/$(1)/setup.tcl $(3) FORCE
	$$(hash_inputs)

$(BUILD_DIR)/$(1)/place.odb: $(BUILD_DIR)/$(1)/place.sum
	$(5) LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(call sdc_file,$(1)) \
		$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/$(1)/logs/place.log flow/lib/place.tcl

# reports and the flow's own checks, in a fresh session on the saved database
$(BUILD_DIR)/$(1)/place_report.sum: $(BUILD_DIR)/$(1)/place.odb $(call sdc_file,$(1)) $(FLOW_LIB) flow/lib/report.tcl $(3) FORCE
	$$(hash_inputs)

$(BUILD_DIR)/$(1)/reports/place_metrics.txt: $(BUILD_DIR)/$(1)/place_report.sum
	$(5) LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(call sdc_file,$(1)) STAGE=place \
		$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/$(1)/logs/place_report.log flow/lib/report.tcl

$(1)-synth: $(BUILD_DIR)/$(1)/synth.v
$(1)-floorplan: $(BUILD_DIR)/$(1)/floorplan.odb
$(1)-place: $(BUILD_DIR)/$(1)/place.odb $(BUILD_DIR)/$(1)/reports/place_metrics.txt

$(1)-images: $(BUILD_DIR)/$(1)/place.odb
	klayout -b -r flow/lib/images.py -rd def_file=$(BUILD_DIR)/$(1)/place.def -rd out=$(BUILD_DIR)/$(1)/reports/place_layout.png \
		-rd lefs=$$(subst $$(space),$$(comma),$$(CELL_LEFS) $(4))

$(1)-checks: $(BUILD_DIR)/$(1)/place.odb
	python3 scripts/check_slvt_share.py $(BUILD_DIR)/$(1)/place.def
	python3 scripts/check_utilisation.py $(1) $(BUILD_DIR)/$(1)/place.def --netlist $(BUILD_DIR)/$(1)/synth.v \
		$$(addprefix --lef ,$$(CELL_LEFS) $(4))
	python3 scripts/check_floorplan.py $(1) $(BUILD_DIR)/$(1)/place.def --setup flow/$(1)/setup.tcl \
		$$(addprefix --lef ,$$(CELL_LEFS) $(4))
endef

# The bank's routed views feed the top's ECO, GDS and sign-off. The top is floorplanned, placed, clocked
# and routed on the early set, written from the bank's clock-tree database, so that both levels run side
# by side; its abstract is the routed bank's, which the top's ECO stage checks.
BANK_VIEWS := $(BUILD_DIR)/mje_bank/mje_bank.lef \
	$(foreach corner,slow fast typical,$(BUILD_DIR)/mje_bank/mje_bank_$(corner).lib)
EARLY_VIEW_ROOT := $(BUILD_DIR)/early
BANK_EARLY_VIEWS := $(EARLY_VIEW_ROOT)/mje_bank/mje_bank.lef \
	$(foreach corner,slow fast typical,$(EARLY_VIEW_ROOT)/mje_bank/mje_bank_$(corner).lib)
EARLY_ENV := BLOCK_VIEW_ROOT=$(EARLY_VIEW_ROOT)

$(eval $(call level_rules,mje_bank,,,$(PLATFORM_DIR)/lef/fakeram_256x64.lef,))
$(eval $(call level_rules,sargasso_mje,$(BANK_EARLY_VIEWS),$(BANK_EARLY_VIEWS),$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(EARLY_VIEW_ROOT)/mje_bank/mje_bank.lef,$(EARLY_ENV)))

synth: mje_bank-synth sargasso_mje-synth
floorplan: mje_bank-floorplan sargasso_mje-floorplan
place: mje_bank-place sargasso_mje-place
abstract: mje_bank-abstract
checks: mje_bank-checks sargasso_mje-checks

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"
	@exit 1
endif

bench:
	scripts/bench.sh

lint:
	scripts/lint.sh

test:
	scripts/test.sh

FORCE:

.DELETE_ON_ERROR:

# own checks: four-state simulation, scan flush, flat timing
include scripts/checks.mk

# hand-off constraints with the port budgets' reference pins resolved, and their check in plain OpenSTA
include scripts/handoff_sdc.mk

# the first change after release, as an ECO on the released top
include eco/counters/counters.mk

# bank partition: clock tree, routing, ECO, GDS and hand-off views
BANK := $(BUILD_DIR)/mje_bank
BANK_THREADS ?= 6
BANK_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
BANK_SDC := $(call sdc_file,mje_bank)
BANK_RUN = LEVEL=mje_bank BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(BANK_SDC) THREADS=$(BANK_THREADS) \
	$(OPENROAD) -exit -no_init -threads $(BANK_THREADS)
BANK_FLOW_LIB := $(FLOW_LIB) flow/lib/timing.tcl flow/mje_bank/setup.tcl $(BANK_SDC)
BANK_STAGES := cts grt route fill eco final
BANK_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: $(addprefix mje_bank-,$(BANK_STAGES) route-image early)

$(BANK)/cts.sum: $(BANK)/place.odb $(BANK_FLOW_LIB) flow/lib/cts.tcl flow/mje_bank/clock.tcl FORCE
	$(hash_inputs)

$(BANK)/cts.odb: $(BANK)/cts.sum
	$(BANK_RUN) -log $(BANK)/logs/cts.log flow/lib/cts.tcl

$(BANK)/grt.sum: $(BANK)/cts.odb $(BANK_FLOW_LIB) flow/lib/global_route.tcl FORCE
	$(hash_inputs)

$(BANK)/grt.odb: $(BANK)/grt.sum
	$(BANK_RUN) -log $(BANK)/logs/grt.log flow/lib/global_route.tcl

$(BANK)/route.sum: $(BANK)/grt.odb $(BANK_FLOW_LIB) flow/lib/route.tcl FORCE
	$(hash_inputs)

$(BANK)/route.odb: $(BANK)/route.sum
	$(BANK_RUN) -log $(BANK)/logs/route.log flow/lib/route.tcl

$(BANK)/fill.sum: $(BANK)/route.odb $(BANK_FLOW_LIB) flow/lib/fill.tcl FORCE
	$(hash_inputs)

$(BANK)/fill.odb: $(BANK)/fill.sum
	$(BANK_RUN) -log $(BANK)/logs/fill.log flow/lib/fill.tcl

# The ECO reads parasitics by sign-off's rules, extracted here from the filled database, or sign-off's own
# files when BANK_ECO_PARASITICS names its parasitics folder.
BANK_ECO_PARASITICS ?= $(BANK)/eco_parasitics
BANK_ECO_SPEF := $(BANK_ECO_PARASITICS)/SS.spef $(BANK_ECO_PARASITICS)/FF.spef

$(BANK)/eco_parasitics/SS.spef $(BANK)/eco_parasitics/FF.spef &: $(BANK)/fill.odb flow/lib/extract.tcl
	@mkdir -p $(@D)
	SOURCE_DB=$(BANK)/fill.odb SPEF_FILES="$(BANK)/eco_parasitics/SS.spef $(BANK)/eco_parasitics/FF.spef" \
		$(BANK_RUN) -log $(BANK)/logs/eco_extract.log flow/lib/extract.tcl

$(BANK)/eco.sum: $(BANK)/fill.odb $(BANK_ECO_SPEF) $(BANK_FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/mje_bank/eco.tcl FORCE
	$(hash_inputs)

# An ECO that repairs is placed in one session and routed in another (flow/lib/eco_route.tcl). A
# route that stops on a pin without an access point (status 3) is run again with every signal wire
# taken up.
define eco_route
	if [ -f $(1)/eco_place.odb ]; then \
		$(2) -log $(1)/logs/eco_route.log flow/lib/eco_route.tcl; status=$$?; \
		if [ $$status -eq 3 ]; then \
			ECO_REROUTE_ALL=1 $(2) -log $(1)/logs/eco_reroute.log flow/lib/eco_route.tcl || exit 1; \
		elif [ $$status -ne 0 ]; then exit $$status; fi; \
	fi
	test -f $(1)/$(3)
endef

$(BANK)/final.odb: $(BANK)/eco.sum
	rm -f $(BANK)/eco_place.odb
	ECO_PARASITICS=$(BANK_ECO_PARASITICS) $(BANK_RUN) -log $(BANK)/logs/eco.log flow/lib/eco.tcl
	$(call eco_route,$(BANK),$(BANK_RUN),final.odb)

# final DEF, netlist and stream
$(BANK)/final.def $(BANK)/final.v &: $(BANK)/final.odb flow/lib/final.tcl
	$(BANK_RUN) -log $(BANK)/logs/final.log flow/lib/final.tcl

$(BANK)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(BANK_FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(BANK) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The kit ships no layout for its SRAMs, which stay empty cells in the stream.
# Streams carry no time stamps (flow/lib/gds_rewrite.py), so that one database always gives the same
# bytes. Arguments: design, level folder, cells whose layout may be empty, input streams, output.
define stream_gds
	GDS_ALLOW_EMPTY='$(3)' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
		-rd in_files="$(4)" -rd seal_file= -rd out_file=$(basename $(5))_stamped.gds -rd tech_file=$(2)/klayout.lyt \
		-rd layer_map= -r $(BANK_FLOW_HOME)/util/def2stream.py > $(5).log 2>&1 || (tail $(5).log; exit 1)
	klayout -zz -rd source=$(basename $(5))_stamped.gds -rd target=$(5) -r flow/lib/gds_rewrite.py >> $(5).log 2>&1
	rm $(basename $(5))_stamped.gds
endef

$(BANK)/final.gds: $(BANK)/final.def $(BANK)/klayout.lyt flow/lib/gds_rewrite.py
	$(call stream_gds,mje_bank,$(BANK),fakeram.*,$(BANK_GDS),$@)

mje_bank-cts: $(BANK)/cts.odb
mje_bank-grt: $(BANK)/grt.odb
mje_bank-route: $(BANK)/route.odb
mje_bank-fill: $(BANK)/fill.odb
mje_bank-eco: $(BANK)/final.odb
mje_bank-final: $(BANK)/final.gds $(BANK)/final.v

# top level: clock tree and trunk, routing, ECO, GDS and hand-off views
TOP := $(BUILD_DIR)/sargasso_mje
TOP_THREADS ?= 8
TOP_SDC := $(call sdc_file,sargasso_mje)
TOP_RUN = LEVEL=sargasso_mje BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	$(OPENROAD) -exit -no_init -threads $(TOP_THREADS)
TOP_RUN_EARLY = $(EARLY_ENV) $(TOP_RUN)
TOP_FLOW_LIB_EARLY := $(FLOW_LIB) flow/lib/timing.tcl flow/sargasso_mje/setup.tcl $(TOP_SDC) $(BANK_EARLY_VIEWS)
TOP_FLOW_LIB := $(FLOW_LIB) flow/lib/timing.tcl flow/sargasso_mje/setup.tcl $(TOP_SDC) $(BANK_VIEWS)
TOP_STAGES := cts grt route fill eco final views
TOP_CORNERS := slow fast typical

.PHONY: $(addprefix sargasso_mje-,$(TOP_STAGES) route-image)

# The trunk's taps are delayed by the partition's insertion delay, which its slow view gives.
$(TOP)/cts.sum: $(TOP)/place.odb $(TOP_FLOW_LIB_EARLY) flow/lib/cts.tcl flow/lib/scan.tcl flow/sargasso_mje/clock.tcl FORCE
	$(hash_inputs)

$(TOP)/cts.odb: $(TOP)/cts.sum
	$(TOP_RUN_EARLY) -log $(TOP)/logs/cts.log flow/lib/cts.tcl

$(TOP)/grt.sum: $(TOP)/cts.odb $(TOP_FLOW_LIB_EARLY) flow/lib/global_route.tcl FORCE
	$(hash_inputs)

$(TOP)/grt.odb: $(TOP)/grt.sum
	$(TOP_RUN_EARLY) -log $(TOP)/logs/grt.log flow/lib/global_route.tcl

$(TOP)/route.sum: $(TOP)/grt.odb $(TOP_FLOW_LIB_EARLY) flow/lib/route.tcl FORCE
	$(hash_inputs)

$(TOP)/route.odb: $(TOP)/route.sum
	$(TOP_RUN_EARLY) -log $(TOP)/logs/route.log flow/lib/route.tcl

$(TOP)/fill.sum: $(TOP)/route.odb $(TOP_FLOW_LIB_EARLY) flow/lib/fill.tcl FORCE
	$(hash_inputs)

$(TOP)/fill.odb: $(TOP)/fill.sum
	$(TOP_RUN_EARLY) -log $(TOP)/logs/fill.log flow/lib/fill.tcl

# The ECO reads parasitics extracted from the filled database, or sign-off's own files when
# TOP_ECO_PARASITICS names its parasitics folder.
TOP_ECO_PARASITICS ?= $(TOP)/eco_parasitics
TOP_ECO_SPEF := $(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef

$(TOP)/eco_parasitics/SS.spef $(TOP)/eco_parasitics/FF.spef &: $(TOP)/fill.odb flow/lib/extract.tcl
	@mkdir -p $(@D)
	SOURCE_DB=$(TOP)/fill.odb SPEF_FILES="$(TOP)/eco_parasitics/SS.spef $(TOP)/eco_parasitics/FF.spef" \
		$(TOP_RUN_EARLY) -log $(TOP)/logs/eco_extract.log flow/lib/extract.tcl

$(TOP)/eco.sum: $(TOP)/fill.odb $(TOP_ECO_SPEF) $(TOP_FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/sargasso_mje/eco.tcl \
		scripts/compare_abstracts.py FORCE
	$(hash_inputs)

# The top's ECO is routed with every signal wire taken up from the start: its incremental route stopped
# on DRT-1231 in each of its runs, 25 minutes in.
$(TOP)/eco.odb: $(TOP)/eco.sum
	python3 scripts/compare_abstracts.py $(EARLY_VIEW_ROOT)/mje_bank/mje_bank.lef $(BANK)/mje_bank.lef || \
		(echo "the routed bank's abstract differs from the early one: route the top again"; exit 1)
	rm -f $(TOP)/eco_place.odb
	ECO_OUTPUT=eco.odb ECO_PARASITICS=$(TOP_ECO_PARASITICS) $(TOP_RUN) -log $(TOP)/logs/eco.log flow/lib/eco.tcl
	$(call eco_route,$(TOP),ECO_OUTPUT=eco.odb ECO_REROUTE_ALL=1 $(TOP_RUN),eco.odb)

# the partition's master in the top's database takes the obstructions of its routed abstract, which adds
# the implant shapes of its fill
$(TOP)/masters.sum: $(TOP)/eco.odb $(BANK)/mje_bank.lef $(FLOW_LIB) flow/lib/block_masters.tcl FORCE
	$(hash_inputs)

$(TOP)/final.odb: $(TOP)/masters.sum
	$(TOP_RUN) -log $(TOP)/logs/masters.log flow/lib/block_masters.tcl

# final DEF, netlist, parasitics by corner and stream
$(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.odb flow/lib/final.tcl
	$(TOP_RUN) -log $(TOP)/logs/final.log flow/lib/final.tcl

TOP_SPEF := $(foreach corner,$(TOP_CORNERS),$(TOP)/sargasso_mje_$(corner).spef)
$(TOP_SPEF) &: $(TOP)/final.odb flow/lib/extract.tcl
	SOURCE_DB=$(TOP)/final.odb SPEF_FILES="$(TOP_SPEF)" $(TOP_RUN) -log $(TOP)/logs/extract.log flow/lib/extract.tcl

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(BANK_FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(TOP) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		$(foreach macro,fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) $(BANK)/mje_bank.lef

# The partitions' own stream fills their cells. The kit ships no layout for its SRAMs, which stay empty.
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/klayout.lyt $(BANK)/final.gds flow/lib/gds_rewrite.py
	$(call stream_gds,sargasso_mje,$(TOP),fake(ram|regfile).*,$(BANK_GDS) $(BANK)/final.gds,$@)

# the top's own timing views and abstract, one corner a session
TOP_VIEWS := $(TOP)/sargasso_mje.lef $(foreach corner,$(TOP_CORNERS),$(TOP)/sargasso_mje_$(corner).lib)
$(TOP_VIEWS) &: $(TOP)/final.odb $(TOP_SPEF) $(TOP)/views.sdc flow/lib/views.tcl $(EARLY_CAP_LIBS)
	for corner in $(TOP_CORNERS); do \
		CORNERS=$$corner LEVEL=sargasso_mje BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(TOP)/views.sdc THREADS=$(TOP_THREADS) \
		$(OPENROAD) -exit -no_init -threads $(TOP_THREADS) -log $(TOP)/logs/views_$$corner.log flow/lib/views.tcl \
		|| exit 1; done

sargasso_mje-cts: $(TOP)/cts.odb
sargasso_mje-grt: $(TOP)/grt.odb
sargasso_mje-route: $(TOP)/route.odb
sargasso_mje-fill: $(TOP)/fill.odb
sargasso_mje-eco: $(TOP)/eco.odb
sargasso_mje-final: $(TOP)/final.gds $(TOP)/final.v $(TOP_SPEF)
sargasso_mje-views: $(TOP_VIEWS)

sargasso_mje-route-image: $(TOP)/final.gds
	klayout -b -r flow/lib/route_image.py -rd gds=$< -rd out=runs/sargasso_mje_route.png

# Timing views are written from the functional SDC without its driving cells, since write_timing_model
# counts a port's driving cell into every arc from that port.
$(BUILD_DIR)/%/views.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.tmp
	! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

BANK_SPEF := $(foreach corner,slow fast typical,$(BANK)/mje_bank_$(corner).spef)
$(BANK_SPEF) &: $(BANK)/final.odb flow/lib/extract.tcl
	SOURCE_DB=$(BANK)/final.odb SPEF_FILES="$(BANK_SPEF)" $(BANK_RUN) -log $(BANK)/logs/views_extract.log flow/lib/extract.tcl

$(BANK)/abstract.sum: $(BANK)/final.odb $(BANK)/views.sdc $(BANK_SPEF) $(FLOW_LIB) flow/lib/views.tcl \
		$(EARLY_CAP_LIBS) FORCE
	$(hash_inputs)

$(BANK_VIEWS) $(BANK)/mje_bank.v &: $(BANK)/abstract.sum
	for corner in slow fast typical; do \
		CORNERS=$$corner LEVEL=mje_bank BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(BANK)/views.sdc THREADS=$(BANK_THREADS) \
		$(OPENROAD) -exit -no_init -threads $(BANK_THREADS) -log $(BANK)/logs/views_$$corner.log \
		flow/lib/views.tcl || exit 1; done

# the early set, from the bank's clock-tree database, one corner a session
$(BANK_EARLY_VIEWS) &: $(BANK)/cts.odb $(BANK)/views.sdc $(FLOW_LIB) flow/lib/views.tcl $(EARLY_CAP_LIBS)
	for corner in slow fast typical; do \
		CORNERS=$$corner VIEW_STAGE=cts VIEW_DIR=$(EARLY_VIEW_ROOT)/mje_bank LEVEL=mje_bank BUILD_DIR=$(BUILD_DIR) \
		SDC_FILE=$(BANK)/views.sdc THREADS=$(BANK_THREADS) $(OPENROAD) -exit -no_init -threads $(BANK_THREADS) \
		-log $(BANK)/logs/early_views_$$corner.log flow/lib/views.tcl || exit 1; done

mje_bank-early: $(BANK_EARLY_VIEWS)

mje_bank-abstract: $(BANK_VIEWS) $(BANK)/mje_bank.v $(BANK_SPEF) $(BANK)/views.sdc $(BANK)/final.gds

runs/mje_bank_route.png: $(BANK)/final.gds flow/lib/route_image.py
	klayout -b -r flow/lib/route_image.py -rd gds=$(BANK)/final.gds -rd out=$@

mje_bank-route-image: runs/mje_bank_route.png

# hand-off views of both levels from the routed databases, with the flat timing and clock reports
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat_timing/$(mode)_$(corner).rpt)) \
	$(foreach level,$(LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS_DIR)/clock_report/$(level)_$(corner).rpt))

.PHONY: handoff signoff

# The checksums of the released hand-off. A build whose hand-off differs prints the differences and fails.
HANDOFF_RELEASE_SUMS ?= runs/handoff/SHA256SUMS

# The extractor writes the time of day into each SPEF, and the hand-off copy leaves it out, so that two
# builds of one commit give the same checksums.
define handoff_spef
	for spef in $(1); do sed '/^\*DATE /s/.*/*DATE ""/' $$spef > $(2)/$$(basename $$spef) || exit 1; done
endef

handoff: mje_bank-abstract sargasso_mje-final sargasso_mje-views handoff-sdc
	@for report in $(HANDOFF_REPORTS); do \
		test -f $$report || { echo "$$report is missing: run make flat-timing clock-report"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mje_bank $(HANDOFF)/sargasso_mje $(HANDOFF)/flat_timing $(HANDOFF)/clock_report
	cp $(BANK)/final.gds $(HANDOFF)/mje_bank/mje_bank.gds
	cp $(BANK_VIEWS) $(BANK)/mje_bank.v $(HANDOFF)/mje_bank/
	$(call handoff_spef,$(BANK_SPEF),$(HANDOFF)/mje_bank)
	cp $(HANDOFF_SDC_DIR)/mje_bank/*.sdc $(HANDOFF)/mje_bank/
	cp $(TOP)/final.gds $(HANDOFF)/sargasso_mje/sargasso_mje.gds
	cp $(TOP)/final.v $(HANDOFF)/sargasso_mje/sargasso_mje.v
	cp $(TOP_VIEWS) $(HANDOFF)/sargasso_mje/
	$(call handoff_spef,$(TOP_SPEF),$(HANDOFF)/sargasso_mje)
	cp $(HANDOFF_SDC_DIR)/sargasso_mje/*.sdc $(HANDOFF)/sargasso_mje/
	cp $(CHECKS_DIR)/flat_timing/*.rpt $(HANDOFF)/flat_timing/
	cp $(CHECKS_DIR)/clock_report/*.rpt $(HANDOFF)/clock_report/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	@grep -v '^#' $(HANDOFF_RELEASE_SUMS) > $(HANDOFF)/release.sums
	@if diff $(HANDOFF)/release.sums $(HANDOFF)/SHA256SUMS > $(HANDOFF)/release.diff; then \
		echo "HANDOFF equal to the release list $(HANDOFF_RELEASE_SUMS): $$(wc -l < $(HANDOFF)/SHA256SUMS) files"; \
	else \
		cat $(HANDOFF)/release.diff; \
		echo "HANDOFF differs from the release list $(HANDOFF_RELEASE_SUMS) (< release, > this build)"; exit 1; fi
	@rm $(HANDOFF)/release.sums $(HANDOFF)/release.diff

# each level streamed again from its final DEF must give the build's stream byte for byte
STREAM_REPEAT := $(BUILD_DIR)/checks/stream_repeat

.PHONY: stream-repeat

stream-repeat: $(BANK)/final.gds $(TOP)/final.gds
	@mkdir -p $(STREAM_REPEAT)
	$(call stream_gds,mje_bank,$(BANK),fakeram.*,$(BANK_GDS),$(STREAM_REPEAT)/mje_bank.gds)
	cmp $(STREAM_REPEAT)/mje_bank.gds $(BANK)/final.gds
	$(call stream_gds,sargasso_mje,$(TOP),fake(ram|regfile).*,$(BANK_GDS) $(BANK)/final.gds,$(STREAM_REPEAT)/sargasso_mje.gds)
	cmp $(STREAM_REPEAT)/sargasso_mje.gds $(TOP)/final.gds
	@echo "STREAM_REPEAT pass: both levels give the same bytes from their databases"

# The bank's ECO order on its filled database: nets that repair_design splits are timed with their new
# load. ECO_PROBE_SOURCE=none shows the check failing.
.PHONY: eco-probe

eco-probe: $(BANK)/fill.odb $(BANK_ECO_SPEF)
	@mkdir -p $(BUILD_DIR)/checks/eco_probe
	ECO_PARASITICS=$(BANK_ECO_PARASITICS) $(BANK_RUN) -log $(BUILD_DIR)/checks/eco_probe/mje_bank.log scripts/eco_probe/eco_split_probe.tcl \
		> /dev/null 2>&1 || (grep '^ECO_PROBE' $(BUILD_DIR)/checks/eco_probe/mje_bank.log; exit 1)
	grep '^ECO_PROBE' $(BUILD_DIR)/checks/eco_probe/mje_bank.log

# Every level to GDS, the sign-off command on each, the project's own checks and the hand-off. The
# bank's run, whose result the top's levels check reads, goes beside the top's layout. Every step runs
# even when an earlier one fails, and the target fails if any did. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
BANK_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 14
SIGNOFF_STATUS := $(BUILD_DIR)/signoff/status

.PHONY: signoff-mje_bank signoff-sargasso_mje

signoff-mje_bank: mje_bank-abstract
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/mje_bank.toml -j $(BANK_SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/mje_bank $(SIGNOFF_FLAGS); \
		echo $$? > $(SIGNOFF_STATUS)/mje_bank

signoff-sargasso_mje: signoff-mje_bank sargasso_mje-final sargasso_mje-views
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/sargasso_mje.toml -j $(TOP_SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/sargasso_mje $(SIGNOFF_FLAGS); \
		echo $$? > $(SIGNOFF_STATUS)/sargasso_mje

signoff: signoff-sargasso_mje
	status=0; \
	$(MAKE) -k checks xcheck scan-flush flat-timing clock-report netlist-latency stream-repeat eco-probe slvt-final \
		|| status=1; \
	$(MAKE) xcheck XCHECK_NETLISTS="$(TOP)/final.v $(BANK)/final.v" CHECKS_DIR=$(BUILD_DIR)/checks/netlist || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-sdc-check || status=1; \
	$(MAKE) signoff-eco-counters || status=1; \
	for level in $(LEVELS) sargasso_mje_counters; do \
		test "$$(cat $(SIGNOFF_STATUS)/$$level)" = 0 || { echo "signoff run of $$level failed"; status=1; }; done; \
	exit $$status

# The release bars on a build that `make signoff SIGNOFF_FLAGS=--record` has recorded: nothing may be open.
.PHONY: release-mje_bank release-sargasso_mje release

release-mje_bank:
	signoff run signoff/mje_bank.toml --release -j $(BANK_SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/release/mje_bank

release-sargasso_mje: release-mje_bank
	signoff run signoff/sargasso_mje.toml --release -j $(TOP_SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/release/sargasso_mje

release: release-sargasso_mje

# worst setup path at SS and worst hold path at FF of both levels' sign-off runs and of flat timing,
# as excerpts for runs/excerpts
EXCERPT = python3 scripts/report_excerpts.py
.PHONY: excerpts

excerpts:
	@mkdir -p runs/excerpts
	for level in $(LEVELS); do for mode in func shift; do \
		$(EXCERPT) $(BUILD_DIR)/signoff/$$level/timing/$$mode/SS/setup.rpt runs/excerpts/$${level}_$${mode}_setup_ss.rpt \
			--type max --title "$$level, $$mode, SS, worst setup path in sign-off" || exit 1; \
		$(EXCERPT) $(BUILD_DIR)/signoff/$$level/timing/$$mode/FF/hold.rpt runs/excerpts/$${level}_$${mode}_hold_ff.rpt \
			--type min --title "$$level, $$mode, FF, worst hold path in sign-off" || exit 1; done; done
	for mode in $(FLAT_MODES); do \
		$(EXCERPT) $(CHECKS_DIR)/flat_timing/$${mode}_slow.rpt runs/excerpts/flat_$${mode}_setup_ss.rpt --unit ps \
			--type max --title "both levels flat, $$mode, SS, worst setup path" || exit 1; \
		$(EXCERPT) $(CHECKS_DIR)/flat_timing/$${mode}_fast.rpt runs/excerpts/flat_$${mode}_hold_ff.rpt --unit ps \
			--type min --title "both levels flat, $$mode, FF, worst hold path" || exit 1; done
