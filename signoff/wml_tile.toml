include = "signoff/wml_tile.limits.toml"
design = "designs/wml_tile.json"

[files]
synth = "build/wml_tile/1_synth.v"
odb = "build/wml_tile/final.odb"
gds = "build/wml_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wml_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wml_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The partition is tested where it stands in the quad's bench, which also
# simulates the top's memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[timing]
max_delay_ns = 0.943

[[timing.port]]
name = ["link_outer_*"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["pe_*"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["link_inner_ew_*", "inject_*", "done_out_*"]
input_ns = [0.0, 0.220]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["link_inner_ns_*"]
input_ns = [0.0, 0.230]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 11

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.25]
output_ns = [0.0, 5.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[crossing]]
scheme = "static"
from = ["tile_x", "tile_y"]
reason = "coordinates from the quad's position straps and constants, fixed while clk runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and scan_en low keeps them in functional operation"

# PORT BITS WITH NO LOGIC
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from the top's synchronizer and holds no test-mode logic of its own; the port stays so that the constraints by mode, which both levels share, hold test_mode by case analysis"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "doc/wml_tile_pins.csv"
built = "build/handoff/a0/wml_tile_pins.csv"
