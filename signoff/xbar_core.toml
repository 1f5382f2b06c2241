include = "signoff/xbar_core.limits.toml"
design = "designs/xbar_core.json"

[files]
synth = "build/xbar_core/synth/xbar_core.v"
def = "build/xbar_core/final/xbar_core.def"
gds = "build/xbar_core/final/xbar_core.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_core_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xbar_core_capture.sdc"]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
