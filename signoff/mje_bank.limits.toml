# mje_bank: the bank partition of Sargasso-MJE, hardened once and placed four times.
# Limits from the specification; paths and lists that follow the implementation stay in signoff/mje_bank.toml.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000 cells for one bank; the size check allows 1.5 times this

[limits]
ir_drop_pct = 1.0              # the bank's share of the 3% static drop per rail; the top has the other 2.0%

[routing]
top_layer = "M6"               # partitions route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5  # per way SRAM, as the specification assumes for IR drop

# Main clock: 850 MHz at SS 0.63 V 100 C in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: 56% utilisation at 1.2 tall to 1 wide gives a die of 95.04 x 114.48 um.
[[goal]]
figure = "die_area_um2"
max = 10881
