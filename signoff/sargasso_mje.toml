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
