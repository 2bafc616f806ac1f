include = "signoff/mcr_slice.limits.toml"
name = "mcr_slice-b0"
# make b0-sources writes the patched copy of the RTL and testbench that this design names.
design = "build/eco/b0/designs/mcr_slice.json"

# The layout is A0's routed database with spare cells joined (make b0-layout), and the netlist
# that the equivalence check compares it with is synthesized from the patched RTL (make b0-synth).
[files]
synth = "build/eco/b0/synth/mcr_slice.v"
def = "build/eco/b0/mcr_slice/final.def"
gds = "build/eco/b0/mcr_slice/final.gds"

[frozen]
start = "build/flow/mcr_slice/final.def"
keep = ["ports", "placement", "base_layers", "pins", "outline", "pin_order", "clock_tree"]
# The new wires run on M1 to M6 and the vias between them, as A0's do, so only the layers above
# the slice's own stay frozen: they must stay empty for the top's wiring.
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mcr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_slice_shift.sdc"]

# MEMORIES
# The kit's models OR a write into the old word, so the project's models stand in.
[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/b0/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/b0/tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by script after synthesis, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_scan_out*"]
reason = "one lockup latch ends each scan chain; it is transparent while core_clk is low, so the next slice's first scan flop takes the bit half a cycle later whatever the skew between the slices"

[[allow]]
what = "unread_input"
names = ["bcast_length[0]", "bcast_length[1]"]
reason = "every accepted packet length is 2 modulo 4, because the top rejects any other, so the slice takes the two low bits as known"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the test-mode input is held by the tester and read by no cell, because the clock gates take scan_en and the resets have no test bypass"

# PORT BUDGETS
# The top's budgets, or the band's share of each path, plus the wire to the slice pin and the skew
# between the two levels
[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["axis_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["slice_id*", "bcast_*", "cnt_*", "rel_*", "ring_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.700]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.050]
output_ns = [0.0, 5.050]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
