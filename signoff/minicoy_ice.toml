include = "signoff/minicoy_ice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/minicoy_ice/synth.v"
odb = "build/minicoy_ice/final.odb"
gds = "build/minicoy_ice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/minicoy_ice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minicoy_ice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# Scan ports are idle in functional mode, where scan_en and test_mode are held
# at 0; the functional SDC gives them half of their clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
