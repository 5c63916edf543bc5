BUILD_DIR ?= build
LIB_CACHE ?= build/lib
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
OPENROAD ?= openroad
STA ?= sta

# Hand-off SDCs with each port budget's reference pin resolved, one file for each level, mode and corner,
# and their check in plain OpenSTA against sign-off.
HANDOFF_SDC_DIR ?= $(BUILD_DIR)/handoff_sdc
HANDOFF_SDC_CHECK_DIR ?= $(BUILD_DIR)/checks/handoff_sdc
HANDOFF_SDC_LEVELS := mje_bank sargasso_mje
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := slow fast typical
HANDOFF_SDC_CHECK_CORNERS ?= slow fast
# the check's sequential libraries, the kit's as delivered when empty
HANDOFF_SDC_CHECK_SEQ ?= $(HANDOFF_SDC_DIR)/liberty
HANDOFF_SDC_JOBS ?= 6
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc/resolve_sdc.tcl scripts/handoff_sdc/write_sdc.py
HANDOFF_SDC_LIBERTY := $(HANDOFF_SDC_DIR)/liberty
HANDOFF_SDC_CODE_slow := SS
HANDOFF_SDC_CODE_fast := FF
HANDOFF_SDC_CODE_typical := TT

# The kit's sequential libraries without the condition on the clock gates' falling arc, read by both the
# resolving sessions and the check, as sign-off reads them (see clock_gate_liberty.py).
HANDOFF_SDC_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach code,SS FF TT,\
	$(HANDOFF_SDC_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(code)_nldm_220123.lib))
$(HANDOFF_SDC_SEQ_LIBS): $(HANDOFF_SDC_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/handoff_sdc/clock_gate_liberty.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc/clock_gate_liberty.py $< $@

# the corner's other cell libraries in the build's cache, as the flow reads them
handoff_sdc_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(LIB_CACHE)/asap7sc7p5t_$(group).lib) \
	$(HANDOFF_SDC_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
handoff_sdc_macro_libs = $(foreach macro,$(2),$(LIB_CACHE)/$(macro)_$(1).lib)

# level, mode, corner, SRAMs, partitions
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1)/$(1).$(2).$(3).sdc: $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/$(1)_$(3).spef \
		constraints/$(1).$(2).sdc flow/lib/platform.tcl flow/lib/common.tcl flow/$(1)/setup.tcl $(HANDOFF_SDC_SCRIPTS) \
		$(call handoff_sdc_cell_libs,$(HANDOFF_SDC_CODE_$(3))) $(call handoff_sdc_macro_libs,$(3),$(4)) \
		$(foreach block,$(5),$(BUILD_DIR)/$(block)/$(block)_$(3).lib)
	@mkdir -p $$(@D) $(HANDOFF_SDC_DIR)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) LIB_CACHE=$(LIB_CACHE) SEQ_DIR=$(HANDOFF_SDC_LIBERTY) SDC_FILE=constraints/$(1).$(2).sdc \
		CORNERS=$(3) THREADS=1 PIN_FILE=$(HANDOFF_SDC_DIR)/logs/$(1).$(2).$(3).pins $(OPENROAD) -exit -no_init -threads 1 \
		-log $(HANDOFF_SDC_DIR)/logs/$(1).$(2).$(3).log scripts/handoff_sdc/resolve_sdc.tcl > /dev/null 2>&1 \
		|| (tail -20 $(HANDOFF_SDC_DIR)/logs/$(1).$(2).$(3).log; exit 1)
	python3 scripts/handoff_sdc/write_sdc.py --sdc constraints/$(1).$(2).sdc --pins $(HANDOFF_SDC_DIR)/logs/$(1).$(2).$(3).pins \
		--corner $(3) --output $$@
endef

$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(eval $(call handoff_sdc_rule,mje_bank,$(mode),$(corner),fakeram_256x64,))\
	$(eval $(call handoff_sdc_rule,sargasso_mje,$(mode),$(corner),fakeram_256x128 fakeregfile_128x64,mje_bank))))

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/$(level)/$(level).$(mode).$(corner).sdc)))

.PHONY: handoff-sdc handoff-sdc-check

# one openroad session of one thread a file, so that make -j 6 runs six at a time
handoff-sdc: $(HANDOFF_SDC_FILES)

# Each level, mode and check corner in plain OpenSTA with the kit's Liberty (the sequential libraries
# from HANDOFF_SDC_CHECK_SEQ), the hand-off netlist, SPEF and partition view and the resolved SDC, against
# sign-off's worst slacks. Every pin of the three corners is compared with the one in sign-off's
# constraints. Reads build/handoff, so make handoff must have run.
handoff-sdc-check: handoff-sdc
	python3 scripts/handoff_sdc/run_check.py --sdc-dir $(HANDOFF_SDC_DIR) --handoff-dir $(BUILD_DIR)/handoff \
		--seq-dir=$(HANDOFF_SDC_CHECK_SEQ) --signoff-dir $(BUILD_DIR)/signoff --work $(HANDOFF_SDC_CHECK_DIR) \
		--corners $(HANDOFF_SDC_CHECK_CORNERS) --pin-corners $(HANDOFF_SDC_CORNERS) --jobs $(HANDOFF_SDC_JOBS) --sta $(STA)

# The check on two bad inputs beside two good ones, in func: the bank's FF file resolved with the SS pin,
# and the top's SS file with its reference pins left out. The target passes when the check fails on
# exactly the bad two.
HANDOFF_SDC_BAD_DIR := $(HANDOFF_SDC_CHECK_DIR)/bad
HANDOFF_SDC_BAD_SDC := $(HANDOFF_SDC_BAD_DIR)/sdc

.PHONY: handoff-sdc-check-bad

handoff-sdc-check-bad: handoff-sdc
	rm -rf $(HANDOFF_SDC_BAD_DIR)
	mkdir -p $(HANDOFF_SDC_BAD_SDC)/mje_bank $(HANDOFF_SDC_BAD_SDC)/sargasso_mje
	cp $(HANDOFF_SDC_DIR)/mje_bank/mje_bank.func.slow.sdc $(HANDOFF_SDC_BAD_SDC)/mje_bank/
	cp $(HANDOFF_SDC_DIR)/sargasso_mje/sargasso_mje.func.fast.sdc $(HANDOFF_SDC_BAD_SDC)/sargasso_mje/
	python3 scripts/handoff_sdc/write_sdc.py --sdc constraints/mje_bank.func.sdc \
		--pins $(HANDOFF_SDC_DIR)/logs/mje_bank.func.slow.pins --corner fast \
		--output $(HANDOFF_SDC_BAD_SDC)/mje_bank/mje_bank.func.fast.sdc
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_SDC_DIR)/sargasso_mje/sargasso_mje.func.slow.sdc \
		> $(HANDOFF_SDC_BAD_SDC)/sargasso_mje/sargasso_mje.func.slow.sdc
	! grep -q reference_pin $(HANDOFF_SDC_BAD_SDC)/sargasso_mje/sargasso_mje.func.slow.sdc
	python3 scripts/handoff_sdc/run_check.py --sdc-dir $(HANDOFF_SDC_BAD_SDC) --handoff-dir $(BUILD_DIR)/handoff \
		--seq-dir $(HANDOFF_SDC_LIBERTY) --signoff-dir $(BUILD_DIR)/signoff --work $(HANDOFF_SDC_BAD_DIR) \
		--modes func --corners slow fast --pin-corners slow fast --jobs $(HANDOFF_SDC_JOBS) --sta $(STA) \
		> $(HANDOFF_SDC_BAD_DIR)/check.log; echo $$? > $(HANDOFF_SDC_BAD_DIR)/status
	cat $(HANDOFF_SDC_BAD_DIR)/check.log
	test "$$(cat $(HANDOFF_SDC_BAD_DIR)/status)" = 1
	grep -q '^HANDOFF_SDC mje_bank func fast FAIL' $(HANDOFF_SDC_BAD_DIR)/check.log
	grep -q '^HANDOFF_SDC sargasso_mje func slow FAIL' $(HANDOFF_SDC_BAD_DIR)/check.log
	grep -q '^HANDOFF_SDC mje_bank func slow PASS' $(HANDOFF_SDC_BAD_DIR)/check.log
	grep -q '^HANDOFF_SDC sargasso_mje func fast PASS' $(HANDOFF_SDC_BAD_DIR)/check.log
	@echo "HANDOFF_SDC the check failed on both bad inputs and passed the good ones"
