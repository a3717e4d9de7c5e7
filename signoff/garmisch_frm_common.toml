# MODES
[[mode]]
name = "func"
sdc = ["constraints/garmisch_frm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garmisch_frm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis, and the chains are stitched by location after global placement"

# PORTS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [-0.030, 0.670]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register file grants every protection level, so apb_pprot is not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage_q"]
reason = "core reset pin, asserted asynchronously and released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_tx_reset.stage_q"]
reason = "lane reset pin, asserted asynchronously and released through the clk_tx reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_reset.stage_q"]
reason = "register reset pin, asserted asynchronously and released through the clk_apb reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.state_q[1]", "u_tx_reset.state_q[1]"]
reason = "the core and tx reset states, synchronized into the other domains for the reset exchange and STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer.u_sync_to_tx.d", "u_lane_buffer.read_gray"]
reason = "lane-buffer write pointers (one per phase group) and the read pointer, in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer.core_request", "u_lane_buffer.core_acknowledge", "u_lane_buffer.tx_request", "u_lane_buffer.tx_acknowledge"]
reason = "the two four-phase channels of the lane-buffer reset exchange"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_link.req_q", "u_apb_regs.u_core_link.ack_q", "u_apb_regs.u_tx_link.req_q", "u_apb_regs.u_tx_link.ack_q", "u_apb_regs.u_table_link.req_q", "u_apb_regs.u_table_link.ack_q"]
reason = "request and acknowledge of the four-phase links between the register file and clk_core and clk_tx"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core_link.req_data_q"]
to = ["core_oh_enable"]
reason = "CONTROL copy, held while the core link's request is up and taken on its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_tx_link.req_data_q"]
to = ["tx_lane_map"]
reason = "active lane map, held while the tx link's request is up and taken on its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_table_link.req_data_q"]
to = ["core_host_entry", "core_host_half", "core_host_slice", "core_host_wdata", "core_host_write", "core_host_wstrb"]
reason = "table request word, held while the table link's request is up"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.table_response"]
to = ["u_apb_regs.table_rdata_q"]
reason = "table read data, held while the table link's acknowledge is up"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_link_status"]
to = ["u_apb_regs.aligned_q", "u_apb_regs.frame_count_q", "u_apb_regs.sof_error_count_q", "u_apb_regs.sof_error_q"]
reason = "core status snapshot, held while the core link's acknowledge is up"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.tx_link_status"]
to = ["u_apb_regs.underflow_count_q", "u_apb_regs.underflow_q"]
reason = "tx status snapshot, held while the tx link's acknowledge is up"
