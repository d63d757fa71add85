# Lauderet top-level sign-off settings of both grades

# Macros
# The LEF is the layout's run-time copy, which gives every input pin a gate area for antenna repair.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Clocks and resets
[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_2"

# Stream and APB ports in shift, held to their functional budgets
[[timing.port]]
name = "hit_t*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 5

[[timing.port]]
name = "cand_t*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Scan ports, from the specification's scan timing
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at byte addresses, and the interface ignores paddr[1:0]"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the macro's Liberty limits these pins to a slew of 0.04 ns, which no cell meets at the slow corner; each has its own buffer beside it and is held to the SDC's limit"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_partition*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement, through the partitions' own chains, whose inputs the RTL ties low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through reset_sync in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_register_block.ack", "u_register_block.core_alive"]
reason = "handshake levels, each taken through a two-flop sync_bit in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_write_data"]
reason = "held request fields, stable while the request is high; the core copies them only after its sync_bit shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.reply_data", "u_register_block.reply_error"]
reason = "held reply fields, written before ack rises; the bridge takes them only after its sync_bit shows ack"
