include = "signoff/mje_bank.limits.toml"
design = "designs/mje_bank.json"

[files]
synth = "build/mje_bank/synth.v"
odb = "build/mje_bank/final.odb"
gds = "build/mje_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mje_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mje_bank.shift.sdc"]

# Every signal pin faces a register of the spine, across a wire that the top
# pays for: inputs arrive at 40% of the period, outputs leave by 40% of it.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In shift the top's ports take 4 ns on each side and its wires 1 ns.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# way memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# memories of the rest of the design, which the top's bench simulates around the bank
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# All four copies share the top's test_mode port, which only the top's reset synchronisers use.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no asynchronous reset to bypass in test, and keeps the port so that every copy matches the top's scan interface"
