include = ["signoff/mcr_top.limits.toml", "signoff/mcr_top.bumps.toml"]
name = "mcr_top-b0"
# make b0-sources writes the patched copy of the RTL and testbench that this design names.
design = "build/eco/b0/design.json"
# The top holds eight slices, about 350,000 cells flat, so every tool gets three times its time.
patience = 3

# B0's slice views and its own whole run, which the levels check reads
[vars]
slice_views = "build/eco/b0/mcr_slice/views"

# B0 changes nothing outside the slice, so the top's layout is A0's, copied into B0's folder and
# streamed with B0's slice GDS (make b0-top-gds). The top's own RTL is unchanged, so its netlist
# is A0's synthesis.
[files]
synth = "build/flow/mcr_top/synth/mcr_top.v"
def = "build/eco/b0/mcr_top/final.def"
gds = "build/eco/b0/mcr_top/final.gds"

# NO FROZEN TABLE AT THIS LEVEL
# The ECO changes no cell, pin or wire of the top: its [frozen] table belongs to the configuration of
# the level that it changes, mcr_slice-b0, which compares B0's routed slice with A0's, and the levels
# check requires that run to say PASS on the same GDS and RTL. B0's top DEF is A0's, so a table here
# would compare A0's top with itself: from A0's DEF the command refuses that, and from A0's routed
# netlist it compares that netlist with the DEF it was written from. make b0-top-unchanged shows that
# B0's top DEF and netlist equal A0's, that its GDS differs from A0's only inside the slices, and that
# the slice cells in it equal the GDS that B0's slice run signed off.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mcr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_top_shift.sdc"]

# MEMORIES AND HARDENED SLICE
# The kit's models OR a write into the old word, so the project's models stand in.
[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/b0/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/b0/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mcr_slice"
lef = "$slice_views/mcr_slice.lef"
gds = "build/eco/b0/mcr_slice/final.gds"
report = "build/signoff-b0/mcr_slice/report.json"
lib = { slow = "$slice_views/mcr_slice_ss.lib", typical = "$slice_views/mcr_slice_tt.lib", fast = "$slice_views/mcr_slice_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by script after synthesis, and the RTL ties the top's own chain outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_scan_out*"]
reason = "one lockup latch ends each of the top's own scan chains (16 to 18); it is transparent while the chain's clock is low, so the next stage takes the bit half a cycle later whatever the skew"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted and released through a synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the resets are inactive during shift, and the synchronizers' plain stages are scan flops of their own clock's chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level"]
reason = "request level of the register port into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.busy_level", "u_cfg_cdc.ack_level"]
reason = "busy and done levels of the core back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_write", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
reason = "held access, loaded only when a request is forwarded and copied by the core only when it takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.rdata_hold"]
reason = "read data held by the core, captured on the register-port side only once the synchronized done level is seen"
