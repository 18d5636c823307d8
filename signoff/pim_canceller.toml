include = "signoff/pim_canceller.limits.toml"
design = "design.json"

[files]
synth = "build/pim_canceller/synth/pim_canceller.v"
def = "build/pim_canceller/layout/final.def"
gds = "build/pim_canceller/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pim_canceller.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pim_canceller_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[power]
workload = "test=workload"

# scan ports in func, and every port in shift, where the specification gives no budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
