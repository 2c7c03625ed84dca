include = "signoff/clu.limits.toml"
design = "design.json"

# tower memories, two lanes by two events
[[macro]]
name = "fakeram7_128x64"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
model = ["rtl/models/fakeram7_128x64.sv"]

# partial-sum banks, one per lane slot
[[macro]]
name = "fakeregfile_64x64"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
model = ["rtl/models/fakeregfile_64x64.sv"]

# full load at one region every 480 cycles
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# modes
[[mode]]
name = "func"
sdc = ["constraints/clu_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/clu_scan.sdc"]
