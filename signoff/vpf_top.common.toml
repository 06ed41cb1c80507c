# vpf_top: settings that the frozen design and its kit update ECO share.

[[mode]]
name = "func"
sdc = ["constraints/vpf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpf_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]


# Each slice synchronizes rst_n itself, behind its pin: the top's check cannot see inside a
# slice, whose own run checks that synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_channel[*].u_slice.rst_n"]
modes = ["func"]
reason = "core reset into each slice's rst_n pin, where the slice's own two-stage reset synchronizer releases it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "core and APB resets, asserted asynchronously and released by a synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive during shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# APB requests and acknowledgements cross by a toggle and two flip-flops each way; the
# interrupt is synchronized into pclk the same way.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regfile.ack", "u_regfile.irq"]
modes = ["func"]
reason = "request and acknowledge toggles and the interrupt, each through vpf_sync"

# The core's synchronized reset reaches the bridge through its own synchronizer.
[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2_n"]
modes = ["func"]
reason = "the core's reset state, synchronized into pclk so that the bridge can refuse accesses"

# Address, write data and strobes are held in the bridge from the request's toggle until
# the acknowledgement returns; the core takes them only after the synchronized toggle.
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_wdata", "u_apb_bridge.req_addr", "u_apb_bridge.req_strb", "u_apb_bridge.req_write"]
modes = ["func"]
reason = "held request, taken in clk behind the synchronized request toggle"

# Read data and the error flag are held in the register file from the acknowledge's
# toggle until the next request; the bridge takes them after the synchronized toggle.
[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata", "u_regfile.ack_error"]
modes = ["func"]
reason = "held response, taken in pclk behind the synchronized acknowledge toggle"

# In the functional mode scan_en holds every chain, so the slices' scan inputs carry no data.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_channel[*].u_slice.scan_in"]
modes = ["func"]
reason = "scan inputs of the slices, unused while scan_en holds the chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes between clk and pclk"

[[allow]]
what = "constant_output"
names = ["host_rd_off[0]"]
reason = "a host read beat is a word pair, so its offset is always even"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot"]
reason = "registers are 32-bit words, an access starts on apb_psel alone, and the protection bits are ignored"
