include = ["signoff/clu.limits.toml", "signoff/clu.bumps.toml"]
design = "design.json"

# The stage is a variable so that a check can be tried on an earlier
# database while the layout is in progress.
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

# scan chains are stitched after placement; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and the RTL ties the scan outputs low"

# hand-off views, built by make views
[[rebuilt]]
committed = "views/clu.lef"
built = "build/views/clu.lef"

[[rebuilt]]
committed = "views/clu_*.lib"
built = "build/views/clu_*.lib"

[[rebuilt]]
committed = "views/clu.bumps.toml"
built = "build/views/clu.bumps.toml"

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

# crossings between clk and pclk
# Requests and acknowledges are toggles, each taken by a two-stage
# synchronizer. The link resets of both ends combine the local reset with the
# other end's synchronized alive flag.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge"]
gated_by = ["u_cdc.waiting", "u_cdc.apb_alive_sync", "u_cdc.core_alive"]
reason = "request and acknowledge toggles of the two handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_bundle"]
to = ["u_cdc.config_threshold", "u_cdc.config_sharpness"]
reason = "held while the synchronized configuration request toggles, and taken on that toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_bundle"]
to = ["u_cdc.status"]
reason = "held while the synchronized status request toggles, and taken on that toggle"

[[crossing]]
scheme = "reset"
from = ["u_cdc.apb_alive", "u_control.core_rst_n"]
modes = ["func"]
reason = "each end's reset state reaches the other end through its own synchronizer"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "addresses are word aligned and no register is wider than 16 bits"
