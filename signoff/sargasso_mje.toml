include = "signoff/sargasso_mje.limits.toml"
design = "design.json"

[files]
synth = "build/sargasso_mje/synth.v"
odb = "build/sargasso_mje/final.odb"
gds = "build/sargasso_mje/final.gds"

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

# Supply bumps stand every second M9 strap of each rail (43.2 um apart) and every 50 um along it, the two
# rails staggered by 25 um. A 16 um pad touches its strap over its width, so each bump feeds three points.
# Each partition copy draws its own run's power.
[power]
sources.VDD = [
  ["M9", 9.36, 19.0], ["M9", 9.36, 25.0], ["M9", 9.36, 31.0],
  ["M9", 9.36, 69.0], ["M9", 9.36, 75.0], ["M9", 9.36, 81.0],
  ["M9", 9.36, 119.0], ["M9", 9.36, 125.0], ["M9", 9.36, 131.0],
  ["M9", 9.36, 169.0], ["M9", 9.36, 175.0], ["M9", 9.36, 181.0],
  ["M9", 9.36, 219.0], ["M9", 9.36, 225.0], ["M9", 9.36, 231.0],
  ["M9", 52.56, 19.0], ["M9", 52.56, 25.0], ["M9", 52.56, 31.0],
  ["M9", 52.56, 69.0], ["M9", 52.56, 75.0], ["M9", 52.56, 81.0],
  ["M9", 52.56, 119.0], ["M9", 52.56, 125.0], ["M9", 52.56, 131.0],
  ["M9", 52.56, 169.0], ["M9", 52.56, 175.0], ["M9", 52.56, 181.0],
  ["M9", 52.56, 219.0], ["M9", 52.56, 225.0], ["M9", 52.56, 231.0],
  ["M9", 95.76, 19.0], ["M9", 95.76, 25.0], ["M9", 95.76, 31.0],
  ["M9", 95.76, 69.0], ["M9", 95.76, 75.0], ["M9", 95.76, 81.0],
  ["M9", 95.76, 119.0], ["M9", 95.76, 125.0], ["M9", 95.76, 131.0],
  ["M9", 95.76, 169.0], ["M9", 95.76, 175.0], ["M9", 95.76, 181.0],
  ["M9", 95.76, 219.0], ["M9", 95.76, 225.0], ["M9", 95.76, 231.0],
  ["M9", 138.96, 19.0], ["M9", 138.96, 25.0], ["M9", 138.96, 31.0],
  ["M9", 138.96, 69.0], ["M9", 138.96, 75.0], ["M9", 138.96, 81.0],
  ["M9", 138.96, 119.0], ["M9", 138.96, 125.0], ["M9", 138.96, 131.0],
  ["M9", 138.96, 169.0], ["M9", 138.96, 175.0], ["M9", 138.96, 181.0],
  ["M9", 138.96, 219.0], ["M9", 138.96, 225.0], ["M9", 138.96, 231.0],
  ["M9", 182.16, 19.0], ["M9", 182.16, 25.0], ["M9", 182.16, 31.0],
  ["M9", 182.16, 69.0], ["M9", 182.16, 75.0], ["M9", 182.16, 81.0],
  ["M9", 182.16, 119.0], ["M9", 182.16, 125.0], ["M9", 182.16, 131.0],
  ["M9", 182.16, 169.0], ["M9", 182.16, 175.0], ["M9", 182.16, 181.0],
  ["M9", 182.16, 219.0], ["M9", 182.16, 225.0], ["M9", 182.16, 231.0],
  ["M9", 225.36, 19.0], ["M9", 225.36, 25.0], ["M9", 225.36, 31.0],
  ["M9", 225.36, 69.0], ["M9", 225.36, 75.0], ["M9", 225.36, 81.0],
  ["M9", 225.36, 119.0], ["M9", 225.36, 125.0], ["M9", 225.36, 131.0],
  ["M9", 225.36, 169.0], ["M9", 225.36, 175.0], ["M9", 225.36, 181.0],
  ["M9", 225.36, 219.0], ["M9", 225.36, 225.0], ["M9", 225.36, 231.0],
]
sources.VSS = [
  ["M9", 27.76, 44.0], ["M9", 27.76, 50.0], ["M9", 27.76, 56.0],
  ["M9", 27.76, 94.0], ["M9", 27.76, 100.0], ["M9", 27.76, 106.0],
  ["M9", 27.76, 144.0], ["M9", 27.76, 150.0], ["M9", 27.76, 156.0],
  ["M9", 27.76, 194.0], ["M9", 27.76, 200.0], ["M9", 27.76, 206.0],
  ["M9", 70.96, 44.0], ["M9", 70.96, 50.0], ["M9", 70.96, 56.0],
  ["M9", 70.96, 94.0], ["M9", 70.96, 100.0], ["M9", 70.96, 106.0],
  ["M9", 70.96, 144.0], ["M9", 70.96, 150.0], ["M9", 70.96, 156.0],
  ["M9", 70.96, 194.0], ["M9", 70.96, 200.0], ["M9", 70.96, 206.0],
  ["M9", 114.16, 44.0], ["M9", 114.16, 50.0], ["M9", 114.16, 56.0],
  ["M9", 114.16, 94.0], ["M9", 114.16, 100.0], ["M9", 114.16, 106.0],
  ["M9", 114.16, 144.0], ["M9", 114.16, 150.0], ["M9", 114.16, 156.0],
  ["M9", 114.16, 194.0], ["M9", 114.16, 200.0], ["M9", 114.16, 206.0],
  ["M9", 157.36, 44.0], ["M9", 157.36, 50.0], ["M9", 157.36, 56.0],
  ["M9", 157.36, 94.0], ["M9", 157.36, 100.0], ["M9", 157.36, 106.0],
  ["M9", 157.36, 144.0], ["M9", 157.36, 150.0], ["M9", 157.36, 156.0],
  ["M9", 157.36, 194.0], ["M9", 157.36, 200.0], ["M9", 157.36, 206.0],
  ["M9", 200.56, 44.0], ["M9", 200.56, 50.0], ["M9", 200.56, 56.0],
  ["M9", 200.56, 94.0], ["M9", 200.56, 100.0], ["M9", 200.56, 106.0],
  ["M9", 200.56, 144.0], ["M9", 200.56, 150.0], ["M9", 200.56, 156.0],
  ["M9", 200.56, 194.0], ["M9", 200.56, 200.0], ["M9", 200.56, 206.0],
  ["M9", 243.76, 44.0], ["M9", 243.76, 50.0], ["M9", 243.76, 56.0],
  ["M9", 243.76, 94.0], ["M9", 243.76, 100.0], ["M9", 243.76, 106.0],
  ["M9", 243.76, 144.0], ["M9", 243.76, 150.0], ["M9", 243.76, 156.0],
  ["M9", 243.76, 194.0], ["M9", 243.76, 200.0], ["M9", 243.76, 206.0],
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
