// JPEG XS de-jitter and loss-concealment block of the IP video receiver.
module borneo_djr
  import djr_pkg::*;
#(
  parameter int NUM_STREAMS = 2
) (
  // CORE CLOCK AND RESET
  input  logic         clk_core,
  input  logic         rst_core_n,

  // MAC PORT A
  input  logic         rx_clk_a,
  input  logic         rx_rst_a_n,
  input  logic [63:0]  s_axis_a_tdata,
  input  logic [7:0]   s_axis_a_tkeep,
  input  logic         s_axis_a_tvalid,
  input  logic         s_axis_a_tlast,
  input  logic         s_axis_a_tuser,

  // MAC PORT B
  input  logic         rx_clk_b,
  input  logic         rx_rst_b_n,
  input  logic [63:0]  s_axis_b_tdata,
  input  logic [7:0]   s_axis_b_tkeep,
  input  logic         s_axis_b_tvalid,
  input  logic         s_axis_b_tlast,
  input  logic         s_axis_b_tuser,

  // PACKETS TO THE ENTROPY DECODER
  output logic [127:0] m_pkt_tdata,
  output logic [15:0]  m_pkt_tkeep,
  output logic         m_pkt_tvalid,
  input  logic         m_pkt_tready,
  output logic         m_pkt_tlast,
  output logic [3:0]   m_pkt_tuser,       // {stream, loss}

  // COEFFICIENTS FROM THE DECODER
  input  logic [63:0]  s_coef_tdata,
  input  logic         s_coef_tvalid,
  output logic         s_coef_tready,
  input  logic [7:0]   s_coef_tuser,

  // COEFFICIENTS TO THE INVERSE DWT
  output logic [63:0]  m_coef_tdata,
  output logic         m_coef_tvalid,
  output logic [7:0]   m_coef_tuser,

  // PTP TIME
  input  logic [47:0]  ptp_time_ns,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NS = NUM_STREAMS;

  // Chains are stitched after placement; the outputs are tied until then.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk_aon;
  logic clk_pkt;
  logic clk_cnc;
  logic clk_rx_a;
  logic clk_rx_b;
  logic clk_apb;
  logic rst_core;
  logic rst_rx_a;
  logic rst_rx_b;
  logic rst_apb;
  logic pkt_busy;
  logic cnc_busy;

  clock_reset u_clock_reset (
    .clk_core    (clk_core),
    .rx_clk_a    (rx_clk_a),
    .rx_clk_b    (rx_clk_b),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rst_core_n  (rst_core_n),
    .rx_rst_a_n  (rx_rst_a_n),
    .rx_rst_b_n  (rx_rst_b_n),
    .presetn     (presetn),
    .pkt_busy    (pkt_busy),
    .cnc_busy    (cnc_busy),
    .clk_aon     (clk_aon),
    .clk_pkt     (clk_pkt),
    .clk_cnc     (clk_cnc),
    .clk_rx_a    (clk_rx_a),
    .clk_rx_b    (clk_rx_b),
    .clk_apb     (clk_apb),
    .rst_core    (rst_core),
    .rst_rx_a    (rst_rx_a),
    .rst_rx_b    (rst_rx_b),
    .rst_apb     (rst_apb)
  );

  // CONFIGURATION AND COUNTERS
  logic [NS-1:0]         cfg_enable;        // pclk domain, synchronized by each user
  logic [NS*32-1:0]      cfg_ssrc;          // static while the stream is disabled
  logic [NS*7-1:0]       cfg_pt;
  logic [NS*DELAY_W-1:0] cfg_delay;
  logic [NS-1:0]         cfg_enable_core;   // core domain
  logic [NS-1:0]         st_flushing;       // core domain
  logic [NS-1:0]         st_locked;         // core domain

  logic        snap_rx_a_req;
  logic        snap_rx_b_req;
  logic        snap_core_req;
  logic [5:0]  snap_index;
  logic        snap_rx_a_ack;
  logic        snap_rx_b_ack;
  logic        snap_core_ack;
  logic [31:0] snap_rx_a_value;
  logic [31:0] snap_rx_b_value;
  logic [31:0] snap_core_value;

  apb_regs #(.NUM_STREAMS(NS)) u_apb_regs (
    .clk             (clk_apb),
    .rst             (rst_apb),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_enable      (cfg_enable),
    .cfg_ssrc        (cfg_ssrc),
    .cfg_pt          (cfg_pt),
    .cfg_delay       (cfg_delay),
    .st_enabled      (cfg_enable_core),
    .st_flushing     (st_flushing),
    .st_locked       (st_locked),
    .core_in_reset   (rst_core),
    .rx_a_in_reset   (rst_rx_a),
    .rx_b_in_reset   (rst_rx_b),
    .snap_index      (snap_index),
    .snap_rx_a_req   (snap_rx_a_req),
    .snap_rx_a_ack   (snap_rx_a_ack),
    .snap_rx_a_value (snap_rx_a_value),
    .snap_rx_b_req   (snap_rx_b_req),
    .snap_rx_b_ack   (snap_rx_b_ack),
    .snap_rx_b_value (snap_rx_b_value),
    .snap_core_req   (snap_core_req),
    .snap_core_ack   (snap_core_ack),
    .snap_core_value (snap_core_value)
  );

  // INGRESS PATH A
  logic              fifo_a_wr_en;
  logic [FIFO_W-1:0] fifo_a_wr_data;
  logic              fifo_a_wr_full;
  logic              fifo_a_rd_valid;
  logic [FIFO_W-1:0] fifo_a_rd_data;
  logic              fifo_a_rd_ready;
  logic              fifo_a_wr_in_reset;  // core domain
  logic [5:0]        rx_a_events;

  rx_parser #(.NUM_STREAMS(NS)) u_rx_parser_a (
    .clk          (clk_rx_a),
    .rst          (rst_rx_a),
    .s_axis_tdata (s_axis_a_tdata),
    .s_axis_tkeep (s_axis_a_tkeep),
    .s_axis_tvalid(s_axis_a_tvalid),
    .s_axis_tlast (s_axis_a_tlast),
    .s_axis_tuser (s_axis_a_tuser),
    .cfg_enable   (cfg_enable),
    .cfg_ssrc     (cfg_ssrc),
    .cfg_pt       (cfg_pt),
    .fifo_wr_en   (fifo_a_wr_en),
    .fifo_wr_data (fifo_a_wr_data),
    .fifo_wr_full (fifo_a_wr_full),
    .events       (rx_a_events)
  );

  ingress_fifo u_ingress_fifo_a (
    .wr_clk         (clk_rx_a),
    .wr_rst         (rst_rx_a),
    .wr_en          (fifo_a_wr_en),
    .wr_data        (fifo_a_wr_data),
    .wr_full        (fifo_a_wr_full),
    .rd_clk         (clk_aon),
    .rd_rst         (rst_core),
    .rd_valid       (fifo_a_rd_valid),
    .rd_data        (fifo_a_rd_data),
    .rd_ready       (fifo_a_rd_ready),
    .rd_peer_in_reset(fifo_a_wr_in_reset)
  );

  event_counters #(.NUM_COUNTERS(6)) u_counters_rx_a (
    .clk        (clk_rx_a),
    .rst        (rst_rx_a),
    .inc        (rx_a_events),
    .snap_req   (snap_rx_a_req),
    .snap_index (snap_index),
    .snap_ack   (snap_rx_a_ack),
    .snap_value (snap_rx_a_value)
  );

  // INGRESS PATH B
  logic              fifo_b_wr_en;
  logic [FIFO_W-1:0] fifo_b_wr_data;
  logic              fifo_b_wr_full;
  logic              fifo_b_rd_valid;
  logic [FIFO_W-1:0] fifo_b_rd_data;
  logic              fifo_b_rd_ready;
  logic              fifo_b_wr_in_reset;
  logic [5:0]        rx_b_events;

  rx_parser #(.NUM_STREAMS(NS)) u_rx_parser_b (
    .clk          (clk_rx_b),
    .rst          (rst_rx_b),
    .s_axis_tdata (s_axis_b_tdata),
    .s_axis_tkeep (s_axis_b_tkeep),
    .s_axis_tvalid(s_axis_b_tvalid),
    .s_axis_tlast (s_axis_b_tlast),
    .s_axis_tuser (s_axis_b_tuser),
    .cfg_enable   (cfg_enable),
    .cfg_ssrc     (cfg_ssrc),
    .cfg_pt       (cfg_pt),
    .fifo_wr_en   (fifo_b_wr_en),
    .fifo_wr_data (fifo_b_wr_data),
    .fifo_wr_full (fifo_b_wr_full),
    .events       (rx_b_events)
  );

  ingress_fifo u_ingress_fifo_b (
    .wr_clk         (clk_rx_b),
    .wr_rst         (rst_rx_b),
    .wr_en          (fifo_b_wr_en),
    .wr_data        (fifo_b_wr_data),
    .wr_full        (fifo_b_wr_full),
    .rd_clk         (clk_aon),
    .rd_rst         (rst_core),
    .rd_valid       (fifo_b_rd_valid),
    .rd_data        (fifo_b_rd_data),
    .rd_ready       (fifo_b_rd_ready),
    .rd_peer_in_reset(fifo_b_wr_in_reset)
  );

  event_counters #(.NUM_COUNTERS(6)) u_counters_rx_b (
    .clk        (clk_rx_b),
    .rst        (rst_rx_b),
    .inc        (rx_b_events),
    .snap_req   (snap_rx_b_req),
    .snap_index (snap_index),
    .snap_ack   (snap_rx_b_ack),
    .snap_value (snap_rx_b_value)
  );

  // PTP TIME PORT REGISTER
  // Due times use bits 14:3 alone (8 ns units, 32.8 us range).
  logic [DUE_W-1:0] now_units;

  always_ff @(posedge clk_aon) begin
    now_units <= ptp_time_ns[14:3];
  end

  // CORE CONFIGURATION SYNCHRONIZERS
  for (genvar s = 0; s < NS; s++) begin : g_enable_sync
    sync_2ff u_sync (
      .clk (clk_aon),
      .d   (cfg_enable[s]),
      .q   (cfg_enable_core[s])
    );
  end

  // MERGE AND PLAYOUT
  logic                hdr_valid_a;
  logic [STREAM_W-1:0] hdr_stream_a;
  logic [SEQ_W-1:0]    hdr_seq_a;
  logic                hdr_ack_a;
  logic                hdr_valid_b;
  logic [STREAM_W-1:0] hdr_stream_b;
  logic [SEQ_W-1:0]    hdr_seq_b;
  logic                hdr_ack_b;
  logic                dec_valid;
  logic                dec_path;          // 0 = A, 1 = B
  logic                dec_write;
  logic                end_valid;
  logic                end_path;
  logic                end_good;
  logic [DESC_W-1:0]   end_desc;
  logic                end_resp_valid;
  logic                end_resp_path;
  logic                end_keep;
  logic [1:0]          copy_abort;        // {B, A}
  logic                rel_valid;
  logic                rel_ready;
  logic [1:0]          rel_kind;
  logic [STREAM_W-1:0] rel_stream;
  logic [SEQ_W-1:0]    rel_seq;
  logic [DESC_W-1:0]   rel_desc;
  logic                pool_low;
  logic                playout_busy;
  logic [NS*6-1:0]     stream_events;     // per stream: released, lost, kept, duplicate, late, ahead
  logic                inactive_event;

  packet_control #(.NUM_STREAMS(NS)) u_packet_control (
    .clk             (clk_pkt),
    .rst             (rst_core),
    .hdr_valid_a     (hdr_valid_a),
    .hdr_stream_a    (hdr_stream_a),
    .hdr_seq_a       (hdr_seq_a),
    .hdr_ack_a       (hdr_ack_a),
    .hdr_valid_b     (hdr_valid_b),
    .hdr_stream_b    (hdr_stream_b),
    .hdr_seq_b       (hdr_seq_b),
    .hdr_ack_b       (hdr_ack_b),
    .dec_valid       (dec_valid),
    .dec_path        (dec_path),
    .dec_write       (dec_write),
    .end_valid       (end_valid),
    .end_path        (end_path),
    .end_good        (end_good),
    .end_desc        (end_desc),
    .end_resp_valid  (end_resp_valid),
    .end_resp_path   (end_resp_path),
    .end_keep        (end_keep),
    .copy_abort      (copy_abort),
    .now_units       (now_units),
    .cfg_enable      (cfg_enable_core),
    .cfg_delay       (cfg_delay),
    .pool_low        (pool_low),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_kind        (rel_kind),
    .rel_stream      (rel_stream),
    .rel_seq         (rel_seq),
    .rel_desc        (rel_desc),
    .st_flushing     (st_flushing),
    .st_locked       (st_locked),
    .busy            (playout_busy),
    .stream_events   (stream_events),
    .inactive_event  (inactive_event)
  );

  // REORDER BUFFER
  logic       buffer_busy;
  logic [3:0] buffer_events;              // copy error, page exhausted, descriptor exhausted, tag error

  packet_buffer u_packet_buffer (
    .clk             (clk_pkt),
    .clk_port        (clk_aon),
    .rst             (rst_core),
    .test_mode       (test_mode),
    .fifo_a_valid    (fifo_a_rd_valid),
    .fifo_a_data     (fifo_a_rd_data),
    .fifo_a_ready    (fifo_a_rd_ready),
    .fifo_a_peer_rst (fifo_a_wr_in_reset),
    .fifo_b_valid    (fifo_b_rd_valid),
    .fifo_b_data     (fifo_b_rd_data),
    .fifo_b_ready    (fifo_b_rd_ready),
    .fifo_b_peer_rst (fifo_b_wr_in_reset),
    .hdr_valid_a     (hdr_valid_a),
    .hdr_stream_a    (hdr_stream_a),
    .hdr_seq_a       (hdr_seq_a),
    .hdr_ack_a       (hdr_ack_a),
    .hdr_valid_b     (hdr_valid_b),
    .hdr_stream_b    (hdr_stream_b),
    .hdr_seq_b       (hdr_seq_b),
    .hdr_ack_b       (hdr_ack_b),
    .dec_valid       (dec_valid),
    .dec_path        (dec_path),
    .dec_write       (dec_write),
    .end_valid       (end_valid),
    .end_path        (end_path),
    .end_good        (end_good),
    .end_desc        (end_desc),
    .end_resp_valid  (end_resp_valid),
    .end_resp_path   (end_resp_path),
    .end_keep        (end_keep),
    .copy_abort      (copy_abort),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_kind        (rel_kind),
    .rel_stream      (rel_stream),
    .rel_seq         (rel_seq),
    .rel_desc        (rel_desc),
    .pool_low        (pool_low),
    .m_pkt_tdata     (m_pkt_tdata),
    .m_pkt_tkeep     (m_pkt_tkeep),
    .m_pkt_tvalid    (m_pkt_tvalid),
    .m_pkt_tready    (m_pkt_tready),
    .m_pkt_tlast     (m_pkt_tlast),
    .m_pkt_tuser     (m_pkt_tuser),
    .busy            (buffer_busy),
    .events          (buffer_events)
  );

  // Wake the packet branch for words in either FIFO, an enabled or
  // flushing stream, or any work held by the branch itself.
  assign pkt_busy = fifo_a_rd_valid
                  | fifo_b_rd_valid
                  | (|cfg_enable_core)
                  | (|st_flushing)
                  | playout_busy
                  | buffer_busy;

  // CORE COUNTERS
  localparam int CORE_COUNTERS = NS * 6 + 5;
  logic [CORE_COUNTERS-1:0] core_events;

  assign core_events = {buffer_events, inactive_event, stream_events};

  event_counters #(.NUM_COUNTERS(CORE_COUNTERS)) u_counters_core (
    .clk        (clk_aon),
    .rst        (rst_core),
    .inc        (core_events),
    .snap_req   (snap_core_req),
    .snap_index (snap_index),
    .snap_ack   (snap_core_ack),
    .snap_value (snap_core_value)
  );

  // CONCEALMENT
  conceal #(.NUM_STREAMS(NS)) u_conceal (
    .clk           (clk_cnc),
    .clk_port      (clk_aon),
    .rst           (rst_core),
    .test_mode     (test_mode),
    .s_coef_tdata  (s_coef_tdata),
    .s_coef_tvalid (s_coef_tvalid),
    .s_coef_tready (s_coef_tready),
    .s_coef_tuser  (s_coef_tuser),
    .m_coef_tdata  (m_coef_tdata),
    .m_coef_tvalid (m_coef_tvalid),
    .m_coef_tuser  (m_coef_tuser),
    .busy          (cnc_busy)
  );

endmodule
