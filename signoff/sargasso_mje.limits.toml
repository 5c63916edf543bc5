# sargasso_mje: the top level of Sargasso-MJE, with four mje_bank partitions around a central spine.
# Limits from the specification; paths and lists that follow the implementation stay in signoff/sargasso_mje.toml.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the first estimate of 16,000 cells for the top's own logic; the size check allows 1.5 times this

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each bank has the other 1.0%

[routing]
top_layer = "M7"               # top signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the power mesh

[power]
macro_mw.fakeram_256x128 = 4.0     # journal page buffers
macro_mw.fakeregfile_128x64 = 2.0  # dirty-count memories

# Main clock: 850 MHz at SS 0.63 V 100 C in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB3 clock, 100 MHz, asynchronous to clk.
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz, every clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in the functional mode, against the mean clock arrival at the registers.
[[timing.port]]
name = ["hu_*", "gu_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["jr_*"]
modes = ["func"]
input_ns = [0.0, 0.647]
output_ns = [0.0, 0.647]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: both update ports full on random pages, lookups idle, at least 1.6 updates a cycle.
[[goal]]
figure = "bench_updates_per_kcycle"
min = 1600

# Lookup request to reply, farthest bank, no contention: 11 cycles at most.
[[goal]]
figure = "bench_lookup_cycles"
max = 11
