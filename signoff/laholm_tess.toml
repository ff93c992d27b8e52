include = "signoff/laholm_tess.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/laholm_tess_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laholm_tess_shift.sdc"]

# MACROS
# The Liberty views are derived under build/ with the clock-pin internal energy removed, so each
# macro counts with the power that the requirements state (power.macro_mw in the limits).
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/flow/views/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/flow/views/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[power]
workload = "test=workload"
