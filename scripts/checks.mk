BUILD_DIR ?= build
CHECKS_DIR ?= $(BUILD_DIR)/checks
STA ?= sta

# four-state reset check, on the RTL or, with XCHECK_NETLISTS set, on the top and bank netlists
XCHECK_NETLISTS ?=
XCHECK_RTL ?= rtl

# scan netlists of each level
SCAN_BANK_NETLIST ?= $(BUILD_DIR)/mje_bank/final.v
SCAN_TOP_NETLIST ?= $(BUILD_DIR)/sargasso_mje/final.v

# flat timing, one session for each mode and corner
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/sargasso_mje/final.v
FLAT_BANK_NETLIST ?= $(BUILD_DIR)/mje_bank/final.v
# the top's parasitics, as PREFIX_CORNER.spef
FLAT_TOP_SPEF ?= $(BUILD_DIR)/sargasso_mje/sargasso_mje

# clock arrival at the registers, the bank alone and both levels together
CLOCK_CORNERS ?= slow fast

# lookup latency on the gate-level netlists
NETSIM_TOP_NETLIST ?= $(BUILD_DIR)/sargasso_mje/final.v
NETSIM_BANK_NETLIST ?= $(BUILD_DIR)/mje_bank/final.v
NETSIM_BOUND ?= 11
NETSIM_BENCH ?= tb

.PHONY: xcheck scan-flush scan-flush-bank scan-flush-top flat-timing clock-report netlist-latency slvt-final

xcheck:
	python3 scripts/xcheck/xcheck.py --work $(CHECKS_DIR)/xcheck --rtl $(XCHECK_RTL) \
		$(foreach netlist,$(XCHECK_NETLISTS),--netlist $(netlist))

scan-flush: scan-flush-bank scan-flush-top

scan-flush-bank:
	python3 scripts/scan_flush/scan_flush.py $(SCAN_BANK_NETLIST) --top mje_bank --chains 2 \
		--clock clk --work $(CHECKS_DIR)/scan_flush/mje_bank

scan-flush-top:
	python3 scripts/scan_flush/scan_flush.py $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) --top sargasso_mje --chains 10 \
		--clock clk --clock pclk --work $(CHECKS_DIR)/scan_flush/sargasso_mje

# every session runs, and the target fails if any of them failed
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			MODE=$$mode CORNER=$$corner TOP_NETLIST=$(FLAT_TOP_NETLIST) BLOCK_NETLIST=$(FLAT_BANK_NETLIST) \
			TOP_SPEF=$(FLAT_TOP_SPEF)_$$corner.spef \
			BLOCK_SPEF=$(BUILD_DIR)/mje_bank/mje_bank_$$corner.spef \
			REPORT=$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.rpt \
			$(STA) -no_init -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log 2>&1 \
				|| status=1; \
			grep '^FLAT_TIMING' $(CHECKS_DIR)/flat_timing/$${mode}_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status

# SLVT share of the final netlists, after every timing repair: each level, and the whole design with
# the four partition copies
slvt-final:
	python3 scripts/check_slvt_share.py $(FLAT_TOP_NETLIST) --block $(FLAT_BANK_NETLIST) 4

netlist-latency:
	python3 scripts/netlist_sim/netlist_sim.py --top-netlist $(NETSIM_TOP_NETLIST) \
		--bank-netlist $(NETSIM_BANK_NETLIST) --bound $(NETSIM_BOUND) --bench $(NETSIM_BENCH) \
		--work $(CHECKS_DIR)/netlist_latency

# every session runs, and the target fails if any of them failed
clock-report:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; \
	for level in mje_bank sargasso_mje; do \
		for corner in $(CLOCK_CORNERS); do \
			LEVEL=$$level CORNER=$$corner TOP_NETLIST=$(FLAT_TOP_NETLIST) BLOCK_NETLIST=$(FLAT_BANK_NETLIST) \
			TOP_SPEF=$(FLAT_TOP_SPEF)_$$corner.spef \
			BLOCK_SPEF=$(BUILD_DIR)/mje_bank/mje_bank_$$corner.spef \
			REPORT=$(CHECKS_DIR)/clock_report/$${level}_$$corner.rpt \
			$(STA) -no_init -exit scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report/$${level}_$$corner.log 2>&1 \
				|| status=1; \
			grep '^CLOCK_REPORT' $(CHECKS_DIR)/clock_report/$${level}_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status
