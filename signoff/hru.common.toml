[[macro]]
name = "fakeram_256x64"

# the stream and ring budgets hold in shift too, where both clocks run at
# 10 ns; scan ports take half the period on each side
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# crossings between the ring node and the registers
[[crossing]]
scheme = "synchroniser"
from = ["ack_toggle_reg", "req_toggle_reg"]
reason = "the request and acknowledge toggles of the ring handshake, each through a two-stage hru_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_reg"]
modes = ["func"]
reason = "the ring reset pin enters only the first stage of its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_reg"]
modes = ["func"]
reason = "the core reset pin enters only the first stage of its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_reg", "u_ring_reset.stage2_reg"]
reason = "each domain sees the other's synchronized reset through a synchronizer of its own, to clear the handshake state"

[[crossing]]
scheme = "qualified"
from = ["resp_status[*]_reg", "resp_data[*]_reg"]
reason = "the response is held stable from the acknowledge toggle until the ring node has taken it, which the synchronized toggle enables"

[[crossing]]
scheme = "qualified"
from = ["req_data[*]_reg", "req_addr[*]_reg", "req_write_reg"]
reason = "the request is held stable from the request toggle until it is acknowledged, and the core takes it on the synchronized toggle"
