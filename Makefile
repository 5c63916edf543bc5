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
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
space := $(subst ,, )
comma := ,
FLOW_LIB = flow/lib/platform.tcl flow/lib/common.tcl
sdc_file = constraints/$(1).func.sdc

define level_rules
$(BUILD_DIR)/$(1)/synth.sum: $(RTL_FILES) flow/lib/synth.tcl flow/lib/clock_gate.v flow/lib/platform.tcl flow/$(1)/setup.tcl FORCE
	$$(hash_inputs)

$(BUILD_DIR)/$(1)/synth.v: $(BUILD_DIR)/$(1)/synth.sum | $(LIB_FILES)
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) $(YOSYS) -q -l $(BUILD_DIR)/$(1)/logs/synth.log -c flow/lib/synth.tcl

$(BUILD_DIR)/$(1)/floorplan.sum: $(BUILD_DIR)/$(1)/synth.v $(call sdc_file,$(1)) $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl \
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2) FORCE
	$$(hash_inputs)

$(BUILD_DIR)/$(1)/floorplan.odb: $(BUILD_DIR)/$(1)/floorplan.sum | $(LIB_FILES)
	LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(call sdc_file,$(1)) \
		$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/$(1)/logs/floorplan.log flow/lib/floorplan.tcl

$(BUILD_DIR)/$(1)/place.sum: $(BUILD_DIR)/$(1)/floorplan.odb $(call sdc_file,$(1)) $(FLOW_LIB) flow/lib/place.tcl flow/lib/scan.tcl \
		flow/$(1)/setup.tcl $(3) FORCE
	$$(hash_inputs)

$(BUILD_DIR)/$(1)/place.odb: $(BUILD_DIR)/$(1)/place.sum
	LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(call sdc_file,$(1)) \
		$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/$(1)/logs/place.log flow/lib/place.tcl

# reports and the flow's own checks, in a fresh session on the saved database
$(BUILD_DIR)/$(1)/place_report.sum: $(BUILD_DIR)/$(1)/place.odb $(call sdc_file,$(1)) $(FLOW_LIB) flow/lib/report.tcl $(3) FORCE
	$$(hash_inputs)

$(BUILD_DIR)/$(1)/reports/place_metrics.txt: $(BUILD_DIR)/$(1)/place_report.sum
	LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(call sdc_file,$(1)) STAGE=place \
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

# the bank's abstract and timing views feed the top's floorplan and placement
BANK_VIEWS := $(BUILD_DIR)/mje_bank/mje_bank.lef \
	$(foreach corner,slow fast typical,$(BUILD_DIR)/mje_bank/mje_bank_$(corner).lib)

$(eval $(call level_rules,mje_bank,,,$(PLATFORM_DIR)/lef/fakeram_256x64.lef))
$(eval $(call level_rules,sargasso_mje,$(BANK_VIEWS),$(BANK_VIEWS),$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD_DIR)/mje_bank/mje_bank.lef))

$(BUILD_DIR)/mje_bank/abstract.sum: $(BUILD_DIR)/mje_bank/place.odb $(call sdc_file,mje_bank) flow/lib/abstract.tcl $(FLOW_LIB) FORCE
	$(hash_inputs)

$(BANK_VIEWS) &: $(BUILD_DIR)/mje_bank/abstract.sum
	for corner in slow fast typical; do \
		LEVEL=mje_bank BUILD_DIR=$(BUILD_DIR) CORNERS=$$corner SDC_FILE=$(call sdc_file,mje_bank) \
		$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/mje_bank/logs/abstract_$$corner.log \
		flow/lib/abstract.tcl || exit 1; done

mje_bank-abstract: $(BANK_VIEWS)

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
