include = "signoff/rx_deaggregator.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rx_deaggregator.v"
def = "build/flow/final/rx_deaggregator.def"
gds = "build/flow/final/rx_deaggregator.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[power]
workload = "test=workload"
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"
