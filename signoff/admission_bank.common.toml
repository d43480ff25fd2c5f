# SCAN PORTS IN FUNCTIONAL MODE
# The chains' ports keep a budget in func as well, where scan_en is held
# low, so that no port is left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# MEMORY MACRO
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/admission_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/admission_bank_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset pins, each sampled by a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_int", "u_config.ack_core", "u_config.status_toggle"]
reason = "register port handshake (interface specification, Register port and Migration status): the request into clk_core, the acknowledge and the status toggle into clk_cfg, each a level held until the other side answers, through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_ready", "u_config.core_ready"]
reason = "each domain's out-of-reset flag is a level that changes only at a reset of its own domain and is synchronised into the other by two flip-flops (plan, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_write", "u_cfg_port.hold_wdata", "u_cfg_port.hold_addr"]
to = ["u_config.access_write", "u_config.access_wdata", "u_config.access_addr"]
reason = "the clk_cfg side holds the access's direction, address and data from before its request rises until the acknowledge; the core loads them only on the synchronised request (plan, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_config.rdata_hold"]
to = ["u_cfg_port.cfg_rdata"]
reason = "the core holds the read word from before it raises the acknowledge; the clk_cfg side loads it only on the synchronised acknowledge (plan, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_word"]
to = ["u_cfg_port.mig_abort", "u_cfg_port.mig_busy", "u_cfg_port.mig_done"]
reason = "the core changes the status word only at an edge at which it flips the status toggle, a core reset included, and then holds both for 32 core cycles; the clk_cfg side loads mig_busy, mig_done and mig_abort only on a synchronised flip, at its third clk_cfg edge after it, within that hold at 85 to 100 MHz (plan, Crossings)"

# REGISTER PORT BITS THAT NO REGISTER USES
[[allow]]
what = "constant_output"
names = ["cfg_rdata[29]", "cfg_rdata[31]"]
reason = "the widest register field is 29 bits (the pool totals) and the ID value has bit 30 only, so these read bits are 0 by the register map"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field reaches bits 29 to 31 of the 32-bit write data"
