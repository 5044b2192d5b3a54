[[mode]]
name = "func"
sdc = ["constraints/txgb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txgb_shift.sdc"]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "tl_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in", "ring_out", "ring_capture", "ring_shift", "ring_update"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo0.wr_gray*", "u_fifo1.wr_gray*", "u_fifo2.wr_gray*"]
reason = "FIFO write pointers in Gray code, two stages into the lane clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.run01*", "u_link.run2*"]
reason = "run flags, one synchronizer for lanes 0 and 1 together and one for lane 2"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo0.rd_gray*", "u_fifo1.rd_gray*", "u_fifo2.rd_gray*"]
reason = "FIFO read pointers in Gray code, two stages into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane01_out.stopped*", "u_lane2_out.stopped*", "u_lane01_reset_sync.second_q*", "u_lane2_reset_sync.second_q*"]
reason = "stopped and in-reset levels of the lanes"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane01_out.underrun_toggle*", "u_lane2_out.underrun_toggle*"]
reason = "underrun events as toggles, detected by edge after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req*", "u_ring.sts_ack*"]
reason = "configuration request and status acknowledge of the ring handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_data*"]
reason = "configuration word held stable while the request is high, loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.cfg_ack*", "u_link.cfg_need*", "u_link.sts_req*"]
reason = "configuration acknowledge, copy request and status request of the core handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_link.sts_data*"]
reason = "status word held stable while the request is high, loaded on the synchronized request"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane01_rst_n", "lane2_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins drive the flops directly while the chains shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane01_rst_n", "lane2_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage synchronizer of its domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after placement"
