# Brunig-LCM sign-off configuration
include = ["signoff/brunig_lcm.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/brunig_lcm.v"
def = "build/flow/final/brunig_lcm.def"
gds = "build/flow/final/brunig_lcm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's model ORs new data into the word; ours writes plainly
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan flops and chains are inserted after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=virus"
