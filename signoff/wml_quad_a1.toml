include = "signoff/wml_quad.limits.toml"
design = "build/eco/a1/wml_quad.json"

# A0's routed quad, which -D a0=FOLDER can point at another copy
[vars]
a0 = "build/wml_quad"

[files]
synth = "build/eco/a1/wml_quad/1_synth.v"
odb = "build/eco/a1/wml_quad/final.odb"
gds = "build/eco/a1/wml_quad/final.gds"

# A1 is a metal change on A0's routed database: the spare cells are wired
# in V1 and above, and nothing under V1 moves
[frozen]
start = "$a0/final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "revision A1 uses only spare cells placed in A0 and changes no layer below V1"

[[mode]]
name = "func"
sdc = ["constraints/wml_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wml_quad.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[timing]
max_delay_ns = 0.943

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["pe_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released by u_core_reset_sync (rst_n into clk) and u_apb_reset_sync (presetn into pclk); u_core_reset_view holds rst_n on pclk and takes it through two more stages, so the APB registers read it asserted and released at pclk edges"

[[crossing]]
scheme = "synchroniser"
from = ["push_request", "push_commit", "status_request", "push_acknowledge", "status_acknowledge"]
reason = "request, commit and acknowledge levels of the push and status handshakes, each taken by a two-flop wml_sync2 in the other domain"

# The patch takes these spares on A0's database: the error flag on clk and
# the clear pulse on pclk
[[crossing]]
scheme = "synchroniser"
from = ["spare_04_sdfhx1_0", "spare_status_sdfhx1_1"]
reason = "the A1 error flag and its clear pulse, each taken by a two-flop synchronizer of spare flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["apb_descriptor", "apb_base", "push_refused", "status_snapshot"]
reason = "held while their handshake is up, and taken only through the capture gate, the snapshot load and the answer that follow the synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["quad_x", "quad_y"]
reason = "position straps tied at the chiplet, fixed while the clocks run"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and scan_en low keeps them in functional operation"

# The partition enters as the views of its own A1, whose sign-off report
# the levels check reads
[[macro]]
name = "wml_tile"
lef = "build/eco/a1/wml_tile/views/wml_tile.lef"
gds = "build/eco/a1/wml_tile/final.gds"
lib = { slow = "build/eco/a1/wml_tile/views/wml_tile_slow.lib", typical = "build/eco/a1/wml_tile/views/wml_tile_typical.lib", fast = "build/eco/a1/wml_tile/views/wml_tile_fast.lib" }
report = "build/signoff/wml_tile_a1/report.json"

# PORT BITS WITH NO LOGIC
[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register is wider than 28 bits, and unused bits read 0"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every read is of whole 32-byte beats, so the byte address is aligned"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are aligned 32-bit words of at most 28 bits"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_rlast"]
reason = "revision A1 reads only bit 1 of the response, for the error flag, and the fetch engine counts each burst's beats itself"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "doc/wml_quad_spares.csv"
built = "build/handoff/a1/wml_quad_spares.csv"
