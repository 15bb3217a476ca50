# lachute sign-off configuration
include = "signoff/lachute.limits.toml"
design = "design.json"

[files]
synth = "build/lachute/1_synth.v"
odb = "build/lachute/6_final.odb"
gds = "build/lachute/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lachute.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lachute.shift.sdc"]

# hardened slice, placed four times
[[macro]]
name = "lachute_slice"
lef = "build/lachute_slice/abstract/lachute_slice.lef"
gds = "build/lachute_slice/6_final.gds"
lib = { slow = "build/lachute_slice/abstract/lachute_slice_slow.lib", typical = "build/lachute_slice/abstract/lachute_slice_typical.lib", fast = "build/lachute_slice/abstract/lachute_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, each through a two-flop synchroniser in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
