include = "signoff/llc_slice_rev.limits.toml"
design = "design.json"
patience = 4

# The revision keeps the base's synthesized netlist: the ECO changes the netlist only by
# buffers, sizes and hold cells.
[files]
synth = "build/flow/results/asap7/llc_slice/base/1_2_yosys.v"
odb = "build/eco/results/asap7/llc_slice/rev/6_final.odb"
gds = "build/eco/results/asap7/llc_slice/rev/6_final.gds"

# changes against the routed base
[frozen]
start = "build/flow/results/asap7/llc_slice/base/6_final.odb"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["ahb_*", "err_irq"]
reason = "the east pins (ahb_* and err_irq) move in with the east edge by the strip width, in the same order and at the same heights; the clock tree, the placement and the outline are not kept, because the clock buffers and cells of the strip move out of it and the edge moves"

# at most a fifth of the standard cells move
[[goal]]
figure = "cells_moved_share"
value = "cells_moved / placed_cells"
max = 0.2

# static IR drop of the worse supply, computed from the ir check's figure so that it is
# recorded with the run's main figures (its limit is the ir check's)
[[goal]]
figure = "block_ir_drop_pct"
value = "ir_drop_pct"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/llc_slice_rev/llc_slice.lef"
built = "build/views/llc_slice_rev/llc_slice.lef"

[[rebuilt]]
committed = "views/llc_slice_rev/llc_slice_*.lib"
built = "build/views/llc_slice_rev/llc_slice_*.lib"

[[rebuilt]]
committed = "views/llc_slice_rev/llc_slice_pins.csv"
built = "build/views/llc_slice_rev/llc_slice_pins.csv"

# SRAM models with whole-row writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 17 chains stitched by placement after synthesis"

# resets, released in step with their own clocks
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock pins
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

# every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# inputs that the specification leaves unread (doc/interface.rst, doc/registers.rst)
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "xbar0_req_addr[0]", "xbar0_req_addr[1]", "xbar0_req_addr[2]", "xbar0_req_addr[3]", "xbar0_req_addr[4]", "xbar1_req_addr[0]", "xbar1_req_addr[1]", "xbar1_req_addr[2]", "xbar1_req_addr[3]", "xbar1_req_addr[4]"]
reason = "request addresses are half-line addresses with bits [4:0] ignored; the slave decodes a transfer from htrans[1] alone; every writable register field lies in hwdata[7:0]"

# clock-domain crossings (doc/registers.rst, the register crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_cross.err_ack_q", "u_cross.err_req_q", "u_cross.flush_ack_q", "u_cross.flush_req_q", "u_cross.mask_ack_q", "u_cross.mask_req_q", "u_cross.core_rst_req_q", "u_cross.core_rst_ack_q", "u_cross.fab_rst_req_q", "u_cross.fab_rst_ack_q"]
reason = "four-phase request and acknowledge levels of the reset, way-mask, flush and error handshakes, each into a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cross.mask_bundle0_q", "u_cross.mask_bundle1_q"]
to = ["u_cross.way_mask0", "u_cross.way_mask1"]
reason = "way-mask bundle, loaded in the fabric only while no request is out and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cross.bundle_bits_q", "u_cross.fab_err_code", "u_cross.fab_err_id", "u_cross.fab_err_addr"]
reason = "error bundle, held in the core from the request until the acknowledge returns, and taken by the fabric only while the synchronized request is high (err_take)"
