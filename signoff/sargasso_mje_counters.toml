# Release 1.1: saturating, loadable statistics counters, as an ECO on the released top. Only the
# register block (u_apb/u_regs) changes; everything below the files and the frozen table is the
# released top's.
# The second file holds the [frozen] table's except list and reason, written by the ECO's report stage.
include = ["signoff/sargasso_mje.limits.toml", "signoff/sargasso_mje_counters.except.toml"]
design = "eco/counters/design.json"

[files]
synth = "build/eco_counters/sargasso_mje/synth.v"
odb = "build/eco_counters/sargasso_mje/final.odb"
gds = "build/eco_counters/sargasso_mje/final.gds"

# The ECO starts from the released routed database and keeps its pins, outline, placement and
# clock tree. The cells that it removes or moves are listed, with the reason, in
# signoff/sargasso_mje_counters.except.toml, which flow/eco_counters/compare_layouts.py writes from the
# final DEF; the rebuilt check below holds the committed list equal to the build's.
[frozen]
start = "build/sargasso_mje/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[rebuilt]]
committed = "signoff/sargasso_mje_counters.except.toml"
built = "build/eco_counters/sargasso_mje/reports/frozen_except.toml"

# Cells added by the ECO: the synthesised size of the patch's changed logic times 1.5, for buffers and
# repair. In the ECO's synthesis of the patched RTL (build/eco_counters/sargasso_mje/reports/synth_stat.txt)
# u_apb/u_regs/u_counters has 2,088 cells, 304 of them flops, which the ECO keeps, so 1,784 combinational
# cells; u_apb/u_regs's own cells grow from 1,571 in the release's synthesis to 1,825, by 254. The bound
# is (1,784 + 254) x 1.5 = 3,057.
[[goal]]
figure = "cells_added"
max = 3057

[[mode]]
name = "func"
sdc = ["constraints/sargasso_mje.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sargasso_mje.shift.sdc"]

# The specification's budgets bind the functional ports. The scan ports take a
# tenth of the period, so that the wire to a bank keeps the rest, and in shift
# every port gets 4 ns on each side.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.118]
output_ns = [0.0, 0.118]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Supply bumps stand 43.2 um apart across the M9 straps and 50 um along them, the two rails staggered by
# 25 um. Each bump's 16 um pad is centred between two M9 straps of its rail, 7.2 um apart, and touches
# both over its width, so it feeds six points.
# Each partition copy draws its own run's power.
[power]
sources.VDD = [
  ["M9", 7.76, 19.0], ["M9", 7.76, 25.0], ["M9", 7.76, 31.0], ["M9", 14.96, 19.0], ["M9", 14.96, 25.0], ["M9", 14.96, 31.0],
  ["M9", 7.76, 69.0], ["M9", 7.76, 75.0], ["M9", 7.76, 81.0], ["M9", 14.96, 69.0], ["M9", 14.96, 75.0], ["M9", 14.96, 81.0],
  ["M9", 7.76, 119.0], ["M9", 7.76, 125.0], ["M9", 7.76, 131.0], ["M9", 14.96, 119.0], ["M9", 14.96, 125.0], ["M9", 14.96, 131.0],
  ["M9", 7.76, 169.0], ["M9", 7.76, 175.0], ["M9", 7.76, 181.0], ["M9", 14.96, 169.0], ["M9", 14.96, 175.0], ["M9", 14.96, 181.0],
  ["M9", 7.76, 219.0], ["M9", 7.76, 225.0], ["M9", 7.76, 231.0], ["M9", 14.96, 219.0], ["M9", 14.96, 225.0], ["M9", 14.96, 231.0],
  ["M9", 50.96, 19.0], ["M9", 50.96, 25.0], ["M9", 50.96, 31.0], ["M9", 58.16, 19.0], ["M9", 58.16, 25.0], ["M9", 58.16, 31.0],
  ["M9", 50.96, 69.0], ["M9", 50.96, 75.0], ["M9", 50.96, 81.0], ["M9", 58.16, 69.0], ["M9", 58.16, 75.0], ["M9", 58.16, 81.0],
  ["M9", 50.96, 119.0], ["M9", 50.96, 125.0], ["M9", 50.96, 131.0], ["M9", 58.16, 119.0], ["M9", 58.16, 125.0], ["M9", 58.16, 131.0],
  ["M9", 50.96, 169.0], ["M9", 50.96, 175.0], ["M9", 50.96, 181.0], ["M9", 58.16, 169.0], ["M9", 58.16, 175.0], ["M9", 58.16, 181.0],
  ["M9", 50.96, 219.0], ["M9", 50.96, 225.0], ["M9", 50.96, 231.0], ["M9", 58.16, 219.0], ["M9", 58.16, 225.0], ["M9", 58.16, 231.0],
  ["M9", 94.16, 19.0], ["M9", 94.16, 25.0], ["M9", 94.16, 31.0], ["M9", 101.36, 19.0], ["M9", 101.36, 25.0], ["M9", 101.36, 31.0],
  ["M9", 94.16, 69.0], ["M9", 94.16, 75.0], ["M9", 94.16, 81.0], ["M9", 101.36, 69.0], ["M9", 101.36, 75.0], ["M9", 101.36, 81.0],
  ["M9", 94.16, 119.0], ["M9", 94.16, 125.0], ["M9", 94.16, 131.0], ["M9", 101.36, 119.0], ["M9", 101.36, 125.0], ["M9", 101.36, 131.0],
  ["M9", 94.16, 169.0], ["M9", 94.16, 175.0], ["M9", 94.16, 181.0], ["M9", 101.36, 169.0], ["M9", 101.36, 175.0], ["M9", 101.36, 181.0],
  ["M9", 94.16, 219.0], ["M9", 94.16, 225.0], ["M9", 94.16, 231.0], ["M9", 101.36, 219.0], ["M9", 101.36, 225.0], ["M9", 101.36, 231.0],
  ["M9", 137.36, 19.0], ["M9", 137.36, 25.0], ["M9", 137.36, 31.0], ["M9", 144.56, 19.0], ["M9", 144.56, 25.0], ["M9", 144.56, 31.0],
  ["M9", 137.36, 69.0], ["M9", 137.36, 75.0], ["M9", 137.36, 81.0], ["M9", 144.56, 69.0], ["M9", 144.56, 75.0], ["M9", 144.56, 81.0],
  ["M9", 137.36, 119.0], ["M9", 137.36, 125.0], ["M9", 137.36, 131.0], ["M9", 144.56, 119.0], ["M9", 144.56, 125.0], ["M9", 144.56, 131.0],
  ["M9", 137.36, 169.0], ["M9", 137.36, 175.0], ["M9", 137.36, 181.0], ["M9", 144.56, 169.0], ["M9", 144.56, 175.0], ["M9", 144.56, 181.0],
  ["M9", 137.36, 219.0], ["M9", 137.36, 225.0], ["M9", 137.36, 231.0], ["M9", 144.56, 219.0], ["M9", 144.56, 225.0], ["M9", 144.56, 231.0],
  ["M9", 180.56, 19.0], ["M9", 180.56, 25.0], ["M9", 180.56, 31.0], ["M9", 187.76, 19.0], ["M9", 187.76, 25.0], ["M9", 187.76, 31.0],
  ["M9", 180.56, 69.0], ["M9", 180.56, 75.0], ["M9", 180.56, 81.0], ["M9", 187.76, 69.0], ["M9", 187.76, 75.0], ["M9", 187.76, 81.0],
  ["M9", 180.56, 119.0], ["M9", 180.56, 125.0], ["M9", 180.56, 131.0], ["M9", 187.76, 119.0], ["M9", 187.76, 125.0], ["M9", 187.76, 131.0],
  ["M9", 180.56, 169.0], ["M9", 180.56, 175.0], ["M9", 180.56, 181.0], ["M9", 187.76, 169.0], ["M9", 187.76, 175.0], ["M9", 187.76, 181.0],
  ["M9", 180.56, 219.0], ["M9", 180.56, 225.0], ["M9", 180.56, 231.0], ["M9", 187.76, 219.0], ["M9", 187.76, 225.0], ["M9", 187.76, 231.0],
  ["M9", 223.76, 19.0], ["M9", 223.76, 25.0], ["M9", 223.76, 31.0], ["M9", 230.96, 19.0], ["M9", 230.96, 25.0], ["M9", 230.96, 31.0],
  ["M9", 223.76, 69.0], ["M9", 223.76, 75.0], ["M9", 223.76, 81.0], ["M9", 230.96, 69.0], ["M9", 230.96, 75.0], ["M9", 230.96, 81.0],
  ["M9", 223.76, 119.0], ["M9", 223.76, 125.0], ["M9", 223.76, 131.0], ["M9", 230.96, 119.0], ["M9", 230.96, 125.0], ["M9", 230.96, 131.0],
  ["M9", 223.76, 169.0], ["M9", 223.76, 175.0], ["M9", 223.76, 181.0], ["M9", 230.96, 169.0], ["M9", 230.96, 175.0], ["M9", 230.96, 181.0],
  ["M9", 223.76, 219.0], ["M9", 223.76, 225.0], ["M9", 223.76, 231.0], ["M9", 230.96, 219.0], ["M9", 230.96, 225.0], ["M9", 230.96, 231.0],
]
sources.VSS = [
  ["M9", 25.76, 44.0], ["M9", 25.76, 50.0], ["M9", 25.76, 56.0], ["M9", 32.96, 44.0], ["M9", 32.96, 50.0], ["M9", 32.96, 56.0],
  ["M9", 25.76, 94.0], ["M9", 25.76, 100.0], ["M9", 25.76, 106.0], ["M9", 32.96, 94.0], ["M9", 32.96, 100.0], ["M9", 32.96, 106.0],
  ["M9", 25.76, 144.0], ["M9", 25.76, 150.0], ["M9", 25.76, 156.0], ["M9", 32.96, 144.0], ["M9", 32.96, 150.0], ["M9", 32.96, 156.0],
  ["M9", 25.76, 194.0], ["M9", 25.76, 200.0], ["M9", 25.76, 206.0], ["M9", 32.96, 194.0], ["M9", 32.96, 200.0], ["M9", 32.96, 206.0],
  ["M9", 68.96, 44.0], ["M9", 68.96, 50.0], ["M9", 68.96, 56.0], ["M9", 76.16, 44.0], ["M9", 76.16, 50.0], ["M9", 76.16, 56.0],
  ["M9", 68.96, 94.0], ["M9", 68.96, 100.0], ["M9", 68.96, 106.0], ["M9", 76.16, 94.0], ["M9", 76.16, 100.0], ["M9", 76.16, 106.0],
  ["M9", 68.96, 144.0], ["M9", 68.96, 150.0], ["M9", 68.96, 156.0], ["M9", 76.16, 144.0], ["M9", 76.16, 150.0], ["M9", 76.16, 156.0],
  ["M9", 68.96, 194.0], ["M9", 68.96, 200.0], ["M9", 68.96, 206.0], ["M9", 76.16, 194.0], ["M9", 76.16, 200.0], ["M9", 76.16, 206.0],
  ["M9", 112.16, 44.0], ["M9", 112.16, 50.0], ["M9", 112.16, 56.0], ["M9", 119.36, 44.0], ["M9", 119.36, 50.0], ["M9", 119.36, 56.0],
  ["M9", 112.16, 94.0], ["M9", 112.16, 100.0], ["M9", 112.16, 106.0], ["M9", 119.36, 94.0], ["M9", 119.36, 100.0], ["M9", 119.36, 106.0],
  ["M9", 112.16, 144.0], ["M9", 112.16, 150.0], ["M9", 112.16, 156.0], ["M9", 119.36, 144.0], ["M9", 119.36, 150.0], ["M9", 119.36, 156.0],
  ["M9", 112.16, 194.0], ["M9", 112.16, 200.0], ["M9", 112.16, 206.0], ["M9", 119.36, 194.0], ["M9", 119.36, 200.0], ["M9", 119.36, 206.0],
  ["M9", 155.36, 44.0], ["M9", 155.36, 50.0], ["M9", 155.36, 56.0], ["M9", 162.56, 44.0], ["M9", 162.56, 50.0], ["M9", 162.56, 56.0],
  ["M9", 155.36, 94.0], ["M9", 155.36, 100.0], ["M9", 155.36, 106.0], ["M9", 162.56, 94.0], ["M9", 162.56, 100.0], ["M9", 162.56, 106.0],
  ["M9", 155.36, 144.0], ["M9", 155.36, 150.0], ["M9", 155.36, 156.0], ["M9", 162.56, 144.0], ["M9", 162.56, 150.0], ["M9", 162.56, 156.0],
  ["M9", 155.36, 194.0], ["M9", 155.36, 200.0], ["M9", 155.36, 206.0], ["M9", 162.56, 194.0], ["M9", 162.56, 200.0], ["M9", 162.56, 206.0],
  ["M9", 198.56, 44.0], ["M9", 198.56, 50.0], ["M9", 198.56, 56.0], ["M9", 205.76, 44.0], ["M9", 205.76, 50.0], ["M9", 205.76, 56.0],
  ["M9", 198.56, 94.0], ["M9", 198.56, 100.0], ["M9", 198.56, 106.0], ["M9", 205.76, 94.0], ["M9", 205.76, 100.0], ["M9", 205.76, 106.0],
  ["M9", 198.56, 144.0], ["M9", 198.56, 150.0], ["M9", 198.56, 156.0], ["M9", 205.76, 144.0], ["M9", 205.76, 150.0], ["M9", 205.76, 156.0],
  ["M9", 198.56, 194.0], ["M9", 198.56, 200.0], ["M9", 198.56, 206.0], ["M9", 205.76, 194.0], ["M9", 205.76, 200.0], ["M9", 205.76, 206.0],
  ["M9", 241.76, 44.0], ["M9", 241.76, 50.0], ["M9", 241.76, 56.0], ["M9", 248.96, 44.0], ["M9", 248.96, 50.0], ["M9", 248.96, 56.0],
  ["M9", 241.76, 94.0], ["M9", 241.76, 100.0], ["M9", 241.76, 106.0], ["M9", 248.96, 94.0], ["M9", 248.96, 100.0], ["M9", 248.96, 106.0],
  ["M9", 241.76, 144.0], ["M9", 241.76, 150.0], ["M9", 241.76, 156.0], ["M9", 248.96, 144.0], ["M9", 248.96, 150.0], ["M9", 248.96, 156.0],
  ["M9", 241.76, 194.0], ["M9", 241.76, 200.0], ["M9", 241.76, 206.0], ["M9", 248.96, 194.0], ["M9", 248.96, 200.0], ["M9", 248.96, 206.0],
]

# journal page buffers
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# dirty-count memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# way memories inside each bank
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# the hardened bank, placed four times
[[macro]]
name = "mje_bank"
lef = "build/mje_bank/mje_bank.lef"
gds = "build/mje_bank/final.gds"
lib = { slow = "build/mje_bank/mje_bank_slow.lib", typical = "build/mje_bank/mje_bank_typical.lib", fast = "build/mje_bank/mje_bank_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous ports, each taken through a reset synchroniser in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb*u_port*request", "u_apb*u_regs*acknowledge", "init_done"]
reason = "APB request into clk, its acknowledge and the engine's ready level into pclk, each through mje_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb*u_port*command_*", "u_apb*u_regs*response_*"]
reason = "the APB command is held while the request is high and the response while the acknowledge is high, and each is captured under its synchronised qualifier"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
