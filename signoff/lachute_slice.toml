# lachute_slice sign-off configuration
include = "signoff/lachute_slice.limits.toml"
design = "designs/lachute_slice.json"

[files]
synth = "build/lachute_slice/1_synth.v"
odb = "build/lachute_slice/6_final.odb"
gds = "build/lachute_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lachute_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lachute_slice.shift.sdc"]

# slice boundary: the top drives and samples every pin from a spine register,
# so the slice keeps 45% of the period and the top 55%
[[timing.port]]
name = "*"
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the top's memories, simulated where the testbench instantiates the slice
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
