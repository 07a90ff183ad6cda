// Reorder buffer with its write contexts, page pool, banks, descriptors and release reader.
module packet_buffer
  import djr_pkg::*;
(
  input  logic                clk,
  input  logic                clk_port,
  input  logic                rst,
  input  logic                test_mode,

  // INGRESS FIFOS
  input  logic                fifo_a_valid,
  input  logic [FIFO_W-1:0]   fifo_a_data,
  output logic                fifo_a_ready,
  input  logic                fifo_a_peer_rst,
  input  logic                fifo_b_valid,
  input  logic [FIFO_W-1:0]   fifo_b_data,
  output logic                fifo_b_ready,
  input  logic                fifo_b_peer_rst,

  // PACKET CONTROL
  output logic                hdr_valid_a,
  output logic [STREAM_W-1:0] hdr_stream_a,
  output logic [SEQ_W-1:0]    hdr_seq_a,
  input  logic                hdr_ack_a,
  output logic                hdr_valid_b,
  output logic [STREAM_W-1:0] hdr_stream_b,
  output logic [SEQ_W-1:0]    hdr_seq_b,
  input  logic                hdr_ack_b,
  input  logic                dec_valid,
  input  logic                dec_path,
  input  logic                dec_write,
  output logic                end_valid,
  output logic                end_path,
  output logic                end_good,
  output logic [DESC_W-1:0]   end_desc,
  input  logic                end_resp_valid,
  input  logic                end_resp_path,
  input  logic                end_keep,
  input  logic [1:0]          copy_abort,
  input  logic                rel_valid,
  output logic                rel_ready,
  input  logic [1:0]          rel_kind,
  input  logic [STREAM_W-1:0] rel_stream,
  input  logic [SEQ_W-1:0]    rel_seq,
  input  logic [DESC_W-1:0]   rel_desc,
  output logic                pool_low,

  // PACKETS TO THE ENTROPY DECODER
  output logic [WORD_W-1:0]   m_pkt_tdata,
  output logic [15:0]         m_pkt_tkeep,
  output logic                m_pkt_tvalid,
  input  logic                m_pkt_tready,
  output logic                m_pkt_tlast,
  output logic [3:0]          m_pkt_tuser,

  output logic                busy,
  output logic [3:0]          events              // copy error, page exhausted, descriptor exhausted, tag error
);

  localparam int COUNT_W = $clog2((MAX_PAYLOAD + 63) / 64 + 1);
  localparam int DDATA_W = PAGE_W + LEN_W + STREAM_W + 5;

  // PAGE POOL
  logic [1:0]               page_valid;
  logic [1:0][PAGE_W-1:0]   page_index;
  logic [1:0]               page_take;
  logic                     page_empty;
  logic [1:0]               desc_valid;
  logic [1:0][DESC_W-1:0]   desc_index;
  logic [1:0]               desc_take;
  logic                     desc_empty;
  logic                     link_wr_en;
  logic [PAGE_W-1:0]        link_wr_page;
  logic [PAGE_W-1:0]        link_wr_next;
  logic                     link_rd_req;
  logic [PAGE_W-1:0]        link_rd_page;
  logic [PAGE_W-1:0]        link_rd_next;
  logic                     link_rd_done;
  logic                     wr_free_valid;
  logic [DESC_W-1:0]        wr_free_desc;
  logic [PAGE_W-1:0]        wr_free_page;
  logic [COUNT_W-1:0]       wr_free_count;
  logic                     wr_free_ready;
  logic                     rd_free_valid;
  logic [DESC_W-1:0]        rd_free_desc;
  logic [PAGE_W-1:0]        rd_free_page;
  logic [COUNT_W-1:0]       rd_free_count;
  logic                     rd_free_ready;
  logic                     pool_busy;

  page_pool #(.COUNT_W(COUNT_W)) u_page_pool (
    .clk           (clk),
    .rst           (rst),
    .page_valid    (page_valid),
    .page_index    (page_index),
    .page_take     (page_take),
    .page_empty    (page_empty),
    .desc_valid    (desc_valid),
    .desc_index    (desc_index),
    .desc_take     (desc_take),
    .desc_empty    (desc_empty),
    .link_wr_en    (link_wr_en),
    .link_wr_page  (link_wr_page),
    .link_wr_next  (link_wr_next),
    .link_rd_req   (link_rd_req),
    .link_rd_page  (link_rd_page),
    .link_rd_next  (link_rd_next),
    .link_rd_done  (link_rd_done),
    .wr_free_valid (wr_free_valid),
    .wr_free_desc  (wr_free_desc),
    .wr_free_page  (wr_free_page),
    .wr_free_count (wr_free_count),
    .wr_free_ready (wr_free_ready),
    .rd_free_valid (rd_free_valid),
    .rd_free_desc  (rd_free_desc),
    .rd_free_page  (rd_free_page),
    .rd_free_count (rd_free_count),
    .rd_free_ready (rd_free_ready),
    .pool_low      (pool_low),
    .busy          (pool_busy)
  );

  // WRITER
  logic                bank_wr_valid;
  logic [WADDR_W-1:0]  bank_wr_addr;
  logic [WORD_W-1:0]   bank_wr_data;
  logic                desc_wr_valid;
  logic [DESC_W-1:0]   desc_wr_addr;
  logic [DDATA_W-1:0]  desc_wr_data;
  logic                writer_busy;
  logic [2:0]          writer_events;

  buffer_writer #(.COUNT_W(COUNT_W), .DDATA_W(DDATA_W)) u_writer (
    .clk             (clk),
    .rst             (rst),
    .fifo_a_valid    (fifo_a_valid),
    .fifo_a_data     (fifo_a_data),
    .fifo_a_ready    (fifo_a_ready),
    .fifo_a_peer_rst (fifo_a_peer_rst),
    .fifo_b_valid    (fifo_b_valid),
    .fifo_b_data     (fifo_b_data),
    .fifo_b_ready    (fifo_b_ready),
    .fifo_b_peer_rst (fifo_b_peer_rst),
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
    .page_valid      (page_valid),
    .page_index      (page_index),
    .page_take       (page_take),
    .page_empty      (page_empty),
    .desc_valid      (desc_valid),
    .desc_index      (desc_index),
    .desc_take       (desc_take),
    .desc_empty      (desc_empty),
    .link_wr_en      (link_wr_en),
    .link_wr_page    (link_wr_page),
    .link_wr_next    (link_wr_next),
    .free_valid      (wr_free_valid),
    .free_desc       (wr_free_desc),
    .free_page       (wr_free_page),
    .free_count      (wr_free_count),
    .free_ready      (wr_free_ready),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .desc_wr_valid   (desc_wr_valid),
    .desc_wr_addr    (desc_wr_addr),
    .desc_wr_data    (desc_wr_data),
    .busy            (writer_busy),
    .events          (writer_events)
  );

  // BANKS AND DESCRIPTORS
  logic               bank_rd_valid;
  logic [WADDR_W-1:0] bank_rd_addr;
  logic               bank_rd_ready;
  logic [WORD_W-1:0]  bank_rd_data;
  logic               desc_rd_valid;
  logic [DESC_W-1:0]  desc_rd_addr;
  logic               desc_rd_ready;
  logic               desc_rd_data_valid;
  logic [DDATA_W-1:0] desc_rd_data;

  reorder_banks u_banks (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .wr_valid  (bank_wr_valid),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data),
    .rd_valid  (bank_rd_valid),
    .rd_addr   (bank_rd_addr),
    .rd_ready  (bank_rd_ready),
    .rd_data   (bank_rd_data)
  );

  desc_store #(.DATA_W(DDATA_W)) u_descs (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .wr_valid      (desc_wr_valid),
    .wr_addr       (desc_wr_addr),
    .wr_data       (desc_wr_data),
    .rd_valid      (desc_rd_valid),
    .rd_addr       (desc_rd_addr),
    .rd_ready      (desc_rd_ready),
    .rd_data_valid (desc_rd_data_valid),
    .rd_data       (desc_rd_data)
  );

  // READER
  logic reader_busy;
  logic tag_error;

  buffer_reader #(.COUNT_W(COUNT_W), .DDATA_W(DDATA_W)) u_reader (
    .clk                (clk),
    .clk_port           (clk_port),
    .rst                (rst),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_kind           (rel_kind),
    .rel_stream         (rel_stream),
    .rel_seq            (rel_seq),
    .rel_desc           (rel_desc),
    .desc_rd_valid      (desc_rd_valid),
    .desc_rd_addr       (desc_rd_addr),
    .desc_rd_ready      (desc_rd_ready),
    .desc_rd_data_valid (desc_rd_data_valid),
    .desc_rd_data       (desc_rd_data),
    .bank_rd_valid      (bank_rd_valid),
    .bank_rd_addr       (bank_rd_addr),
    .bank_rd_ready      (bank_rd_ready),
    .bank_rd_data       (bank_rd_data),
    .link_rd_req        (link_rd_req),
    .link_rd_page       (link_rd_page),
    .link_rd_next       (link_rd_next),
    .link_rd_done       (link_rd_done),
    .free_valid         (rd_free_valid),
    .free_desc          (rd_free_desc),
    .free_page          (rd_free_page),
    .free_count         (rd_free_count),
    .free_ready         (rd_free_ready),
    .m_pkt_tdata        (m_pkt_tdata),
    .m_pkt_tkeep        (m_pkt_tkeep),
    .m_pkt_tvalid       (m_pkt_tvalid),
    .m_pkt_tready       (m_pkt_tready),
    .m_pkt_tlast        (m_pkt_tlast),
    .m_pkt_tuser        (m_pkt_tuser),
    .busy               (reader_busy),
    .tag_error          (tag_error)
  );

  assign busy   = writer_busy | pool_busy | reader_busy;
  assign events = {tag_error, writer_events};

endmodule
