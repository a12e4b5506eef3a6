include = "signoff/putian_qe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/putian_qe.v"
odb = "build/flow/final/putian_qe.odb"
gds = "build/flow/final/putian_qe.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/putian_qe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/putian_qe_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis by the project's own script"

# MUTANTS
[[mutants.keep]]
module = "fakeram_256x128"
reason = "simulation model of a hard macro, not design logic"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "simulation model of a hard macro, not design logic"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "simulation model of a hard macro, not design logic"
