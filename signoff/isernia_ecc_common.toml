# Isernia-ECC sign-off settings shared by release 1.2 and its ECOs

# SRAM macros, with the behavioural models used in simulation
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/isernia_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isernia_ecc_shift.sdc"]

# Scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches 16 chains after global placement"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["cl_tag[6]"]
reason = "only demand tags (0 to 63) leave on cl_*, so the top bit of cl_tag is always 0"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["rg_addr[0]", "rg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, so bits 1:0 are ignored"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.first_stage"]
reason = "core reset pin, asynchronous, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_reset_sync.first_stage"]
reason = "register port reset pin, asynchronous, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["unit_reset[11]", "reg_reset_sync.reset"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer, so the core's reset (the register port's own copy) holds rg_ack low and the register reset cancels an unperformed access"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.core_request", "reg_port.core_acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_port.address_capture", "reg_port.wdata_capture", "reg_port.write_capture"]
reason = "address, data and direction are held stable while the request is high, and the core copies them on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["reg_port.read_data"]
reason = "read data is held stable while the acknowledge is high, and the register clock side copies it on the synchronized acknowledge edge"
