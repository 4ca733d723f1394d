# Macros, modes, scan, reserved outputs and crossings, shared by the base design and its ECO

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# Reserved result bits
[[allow]]
what = "constant_output"
names = ["res_data[29]", "res_data[30]", "res_data[31]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "reserved bits of the result word, specified as 0 (interface, Result)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized in its own domain by smvd_reset_sync"

[[crossing]]
scheme = "static"
from = ["chain_pos"]
reason = "strap tied at integration, constant while the macro runs"

# Register port handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_request", "u_regs.clear_ack", "u_regs.snapshot_request", "u_regs.snapshot_ack"]
reason = "four-phase clear and status handshakes, each signal through smvd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold"]
reason = "status word held in the core while the snapshot handshake is open, taken when the synchronized acknowledge arrives"
