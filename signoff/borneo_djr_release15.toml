include = "signoff/borneo_djr.limits.toml"
name = "borneo_djr-release15"
design = "build/eco3/src/design.json"
patience = 4

# Release 1.5: the release flow on the repaired sources
[vars]
db = "build/release15"

[files]
synth = "$db/synth.v"
odb = "$db/final.odb"
gds = "$db/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/src/constraints/shift.sdc"]

# Stuck-at capture: test_mode 1, scan_en 0, every domain on scan_clk
[[mode]]
name = "capture"
sdc = ["build/eco3/src/constraints/capture.sdc"]

# The specification's scan clock in capture, as the locked entry gives it for
# shift: 100 MHz, 8 ps of hold and 300 ps of setup uncertainty.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan ports in functional mode: half a period of the chain's clock, because
# their paths are only exercised in capture.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [50, 50]
output_pct = [50, 50]

# Tester budgets in both test modes.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ptp_time_ns[0]", "ptp_time_ns[1]", "ptp_time_ns[2]", "ptp_time_ns[15]", "ptp_time_ns[16]", "ptp_time_ns[17]", "ptp_time_ns[18]", "ptp_time_ns[19]", "ptp_time_ns[20]", "ptp_time_ns[21]", "ptp_time_ns[22]", "ptp_time_ns[23]", "ptp_time_ns[24]", "ptp_time_ns[25]", "ptp_time_ns[26]", "ptp_time_ns[27]", "ptp_time_ns[28]", "ptp_time_ns[29]", "ptp_time_ns[30]", "ptp_time_ns[31]", "ptp_time_ns[32]", "ptp_time_ns[33]", "ptp_time_ns[34]", "ptp_time_ns[35]", "ptp_time_ns[36]", "ptp_time_ns[37]", "ptp_time_ns[38]", "ptp_time_ns[39]", "ptp_time_ns[40]", "ptp_time_ns[41]", "ptp_time_ns[42]", "ptp_time_ns[43]", "ptp_time_ns[44]", "ptp_time_ns[45]", "ptp_time_ns[46]", "ptp_time_ns[47]"]
reason = "due times are kept modulo 4,096 units of 8 ns, so only bits 14 to 3 of the PTP time are used"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses"

[[allow]]
what = "unread_input"
names = ["s_axis_a_tkeep[0]", "s_axis_b_tkeep[0]"]
reason = "tkeep is contiguous from byte 0, so byte 0 of a beat is always valid and only the other bits give the length"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_enable_sync[*].u_sync.q_reg", "u_apb_regs.cfg_enable[*]_reg", "u_apb_regs.snap_core_req_reg", "u_apb_regs.snap_rx_a_req_reg", "u_apb_regs.snap_rx_b_req_reg", "u_counters_core.snap_ack_reg", "u_counters_rx_a.snap_ack_reg", "u_counters_rx_b.snap_ack_reg", "u_ingress_fifo_a.flush_q_reg", "u_ingress_fifo_a.rd_bin_q[3]_reg", "u_ingress_fifo_a.rd_gray_q[*]_reg", "u_ingress_fifo_a.wr_ack_q_reg", "u_ingress_fifo_a.wr_bin_q[3]_reg", "u_ingress_fifo_a.wr_gray_q[*]_reg", "u_ingress_fifo_a.wr_request_q_reg", "u_ingress_fifo_b.flush_q_reg", "u_ingress_fifo_b.rd_bin_q[3]_reg", "u_ingress_fifo_b.rd_gray_q[*]_reg", "u_ingress_fifo_b.wr_ack_q_reg", "u_ingress_fifo_b.wr_bin_q[3]_reg", "u_ingress_fifo_b.wr_gray_q[*]_reg", "u_ingress_fifo_b.wr_request_q_reg", "u_packet_control.u_merge.stream_flushing[*]_reg", "u_packet_control.u_merge.stream_locked[*]_reg"]
reason = "stream enables and status, counter snapshot request and acknowledge toggles, FIFO Gray pointers (the top binary bit equals the top Gray bit and synthesis shares the flop) and the FIFO restart handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rx_rst_a_n", "rx_rst_b_n", "presetn"]
to = ["u_clock_reset.u_rst_core.stage*_q_reg", "u_clock_reset.u_rst_rx_a.stage*_q_reg", "u_clock_reset.u_rst_rx_b.stage*_q_reg", "u_clock_reset.u_rst_apb.stage*_q_reg"]
reason = "reset pins, asserted asynchronously and released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_clock_reset.u_rst_core.stage2_q_reg", "u_clock_reset.u_rst_rx_a.stage2_q_reg", "u_clock_reset.u_rst_rx_b.stage2_q_reg"]
reason = "each ingress FIFO and the APB domain status take the other domains' resets through synchronizers of their own"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo_a.mem[*][*]_reg", "u_ingress_fifo_b.mem[*][*]_reg"]
to = ["u_ingress_fifo_a.rd_data[*]_reg", "u_ingress_fifo_b.rd_data[*]_reg"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_index[*]_reg"]
to = ["u_counters_core.index_q[*]_reg", "u_counters_rx_a.index_q[*]_reg", "u_counters_rx_b.index_q[*]_reg"]
reason = "the snapshot index is held while its request is pending and is taken only after the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_counters_core.snap_value[*]_reg", "u_counters_rx_a.snap_value[*]_reg", "u_counters_rx_b.snap_value[*]_reg", "u_counters_core.snap_error_reg", "u_counters_rx_a.snap_error_reg", "u_counters_rx_b.snap_error_reg"]
to = ["u_apb_regs.apb_prdata[*]_reg", "u_apb_regs.apb_pslverr_reg"]
reason = "a counter snapshot and its error flag change only at the edge that toggles the acknowledge, the snapshot never in reset, and are read only after that acknowledge has crossed"

[[crossing]]
scheme = "static"
from = ["u_apb_regs.cfg_ssrc[*]_reg", "u_apb_regs.cfg_pt[*]_reg", "u_apb_regs.cfg_delay[*]_reg"]
to = ["u_rx_parser_a.dec_ssrc_hit_q[*]_reg", "u_rx_parser_b.dec_ssrc_hit_q[*]_reg", "u_rx_parser_a.dec_pt_hit_q[*]_reg", "u_rx_parser_b.dec_pt_hit_q[*]_reg", "u_packet_control.u_merge.judge_delay_q[*]_reg"]
reason = "SSRC, payload type and playout delay are written only while their stream is disabled, and are used only behind the stream's synchronized enable"

# scan_out is gated by test_mode, so it is 0 in functional mode as in the RTL
# and is compared there.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# PACKET BRANCH GATE
# The patched bench with a check bound to the packet branch's gating cell.
[[extra_bench]]
top = "borneo_djr_tb"
files = ["build/eco3/src/tb/borneo_djr_tb.sv", "build/eco3/src/tb/packet_gate_check.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=loss_reorder", "+test=copy_error", "+test=skew", "+test=lock", "+test=exhaust", "+test=reset_each", "+test=reset_all", "+test=apb", "+test=conceal", "+test=collide"]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "buffer_reader"
text = ["if (!tag_match) begin", "if (kind_q == REL_RELEASE) begin", "if (loss_write && loss_then_free_q) begin", "free_count_q <= tag_match ? length_pages : '0;"]
reason = "the tag check guards against a corrupted buffer; every descriptor is written by the copy that completes the slot holding its index, with that copy's stream and sequence number, so no input sequence gives a mismatch"

[[coverage.exclude]]
module = "buffer_reader"
text = ["default: begin"]
reason = "the read state register is reset to idle and is only ever loaded with one of its six named states, so the default arm of its case is never taken"

[[coverage.exclude]]
module = "buffer_writer"
text = ["default: begin"]
reason = "each write context state register is reset to idle and is only ever loaded with one of its seven named states, so the default arm of its case is never taken"
