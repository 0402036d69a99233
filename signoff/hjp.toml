include = ["signoff/hjp.limits.toml", "signoff/hjp.bumps.toml", "signoff/hjp.crossings.toml"]
design = "design.json"
patience = 4

# The netlist and layout judged; -D odb=PATH reads an earlier stage's database while the
# layout is under way, and -D synth=PATH another build's netlist
[vars]
synth = "build/hjp/1_synth.v"
odb = "build/hjp/6_final.odb"
gds = "build/hjp/6_final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

# Modes, func first
[[mode]]
name = "func"
sdc = ["constraints/hjp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hjp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hjp_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hjp_mbist.sdc"]

# Macros, with our own behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain passes between clk and reg_clk or between distant branches of the tree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis; the RTL ties scan_out low and leaves scan_in unread, and the clock gates' test enables are taken to scan_en in the scan step"

# Activity for power: the workload run's first part, which ends with its drain; the parts after it
# measure the rate at the round-trip envelope
[power]
to_ns = "power_end_ns"
