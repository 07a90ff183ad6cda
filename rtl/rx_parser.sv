// RTP and RFC 9134 header parser of one MAC port, packing beats into FIFO words.
module rx_parser
  import djr_pkg::*;
#(
  parameter int NUM_STREAMS = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  // MAC STREAM
  input  logic [63:0]              s_axis_tdata,
  input  logic [7:0]               s_axis_tkeep,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tuser,

  // CONFIGURATION, APB DOMAIN
  input  logic [NUM_STREAMS-1:0]   cfg_enable,
  input  logic [NUM_STREAMS*32-1:0] cfg_ssrc,
  input  logic [NUM_STREAMS*7-1:0]  cfg_pt,

  // INGRESS FIFO
  output logic                     fifo_wr_en,
  output logic [FIFO_W-1:0]        fifo_wr_data,
  input  logic                     fifo_wr_full,

  // forwarded, no match, bad header, oversize, overflow, MAC error
  output logic [5:0]               events
);

  localparam int NS = NUM_STREAMS;
  localparam logic [7:0] LAST_BEAT = 8'd182;   // bytes 1456 to 1463

  // ENABLE SYNCHRONIZERS
  logic [NS-1:0] enable;
  logic          any_enable;

  for (genvar s = 0; s < NS; s++) begin : g_enable_sync
    sync_2ff u_sync (
      .clk (clk),
      .d   (cfg_enable[s]),
      .q   (enable[s])
    );
  end

  assign any_enable = |enable;

  // PORT REGISTERS
  // Valid and last always load so that the parser keeps packet framing.
  // The data registers load only while a stream is enabled.
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [63:0] beat_data_q;
  logic [7:0]  beat_keep_q;
  logic        beat_user_q;
  logic        beat_loaded_q;

  always_ff @(posedge clk) begin
    beat_valid_q <= s_axis_tvalid;
    beat_last_q  <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (any_enable) begin
      beat_data_q <= s_axis_tdata;
      beat_keep_q <= s_axis_tkeep;
      beat_user_q <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    beat_loaded_q <= any_enable;
  end

  // BEAT STAGE
  logic       start_q;                // next beat opens a packet
  logic       active_q;               // packet in progress is parsed
  logic [7:0] beat_index_q;
  logic [7:0] beat_index;
  logic       first;
  logic       parsed;
  logic       abort;
  logic       oversize;
  logic       word_done;
  logic [2:0] keep_top;
  logic [63:0] low_q;

  assign first      = start_q;
  assign parsed     = beat_valid_q & (first ? beat_loaded_q : active_q);
  assign abort      = parsed & ~beat_loaded_q;
  assign beat_index = first ? 8'd0 : beat_index_q;

  // tkeep is contiguous from byte 0
  always_comb begin
    keep_top = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (beat_keep_q[i]) begin
        keep_top = 3'(i);
      end
    end
  end

  assign oversize  = (beat_index == LAST_BEAT) & (~beat_last_q | (keep_top > 3'd3));
  assign word_done = parsed & (beat_index[0] | beat_last_q | oversize | abort);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q  <= 1'b0;
      active_q <= 1'b0;
    end else if (beat_valid_q) begin
      start_q  <= beat_last_q;
      active_q <= parsed & ~beat_last_q & ~oversize & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (parsed) begin
      beat_index_q <= beat_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (parsed & ~beat_index[0]) begin
      low_q <= beat_data_q;
    end
  end

  // WORD STAGE
  logic         word_valid_q;
  logic [127:0] word_data_q;
  logic         word_sop_q;
  logic         word_eop_q;
  logic         word_mac_q;
  logic         word_over_q;
  logic         word_abort_q;
  logic [3:0]   word_bytes_q;         // valid bytes minus one

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= word_done;
    end
  end

  // An odd last beat fills both halves; the byte count marks the valid part.
  always_ff @(posedge clk) begin
    if (word_done) begin
      word_data_q  <= {beat_data_q, beat_index[0] ? low_q : beat_data_q};
      word_sop_q   <= (beat_index[7:1] == 7'd0);
      word_eop_q   <= beat_last_q | oversize | abort;
      word_mac_q   <= beat_user_q & beat_last_q & ~oversize & ~abort;
      word_over_q  <= oversize;
      word_abort_q <= abort;
      word_bytes_q <= {beat_index[0], keep_top};
    end
  end

  // HEADER FIELDS OF THE WORD STAGE
  logic [1:0]  word_version;
  logic [6:0]  word_pt;
  logic [31:0] word_ts;
  logic [31:0] word_ssrc;
  logic [4:0]  word_fcount;
  logic        word_header_ok;

  assign word_version = word_data_q[7:6];
  assign word_pt      = word_data_q[14:8];
  assign word_ts      = {word_data_q[39:32], word_data_q[47:40], word_data_q[55:48], word_data_q[63:56]};
  assign word_ssrc    = {word_data_q[71:64], word_data_q[79:72], word_data_q[87:80], word_data_q[95:88]};
  assign word_fcount  = {word_data_q[98:96], word_data_q[111:110]};

  // V = 2, no padding, no extension, no CSRC, marker equal to the last-packet bit
  assign word_header_ok = (word_version == 2'd2)
                        & ~word_data_q[5]
                        & ~word_data_q[4]
                        & (word_data_q[3:0] == 4'd0)
                        & (word_data_q[15] == word_data_q[101]);

  // STREAM MATCH
  logic [31:0]   last_ts_q    [NS];
  logic [4:0]    last_fcount_q[NS];
  logic [NS-1:0] last_valid_q;
  logic [NS-1:0] ssrc_hit;
  logic [NS-1:0] pt_hit;
  logic [NS-1:0] ts_bad;

  for (genvar s = 0; s < NS; s++) begin : g_match
    assign ssrc_hit[s] = enable[s] & (word_ssrc == cfg_ssrc[32*s +: 32]);
    assign pt_hit[s]   = (word_pt == cfg_pt[7*s +: 7]);
    assign ts_bad[s]   = last_valid_q[s]
                       & (last_fcount_q[s] == word_fcount)
                       & (last_ts_q[s] != word_ts);
  end

  // DECISION STAGE
  logic          dec_valid_q;
  logic [127:0]  dec_data_q;
  logic          dec_sop_q;
  logic          dec_eop_q;
  logic          dec_mac_q;
  logic          dec_over_q;
  logic          dec_abort_q;
  logic [3:0]    dec_bytes_q;
  logic          dec_header_ok_q;
  logic [NS-1:0] dec_ssrc_hit_q;
  logic [NS-1:0] dec_pt_hit_q;
  logic [NS-1:0] dec_ts_bad_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= word_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q) begin
      dec_data_q      <= word_data_q;
      dec_sop_q       <= word_sop_q;
      dec_eop_q       <= word_eop_q;
      dec_mac_q       <= word_mac_q;
      dec_over_q      <= word_over_q;
      dec_abort_q     <= word_abort_q;
      dec_bytes_q     <= word_bytes_q;
      dec_header_ok_q <= word_header_ok;
      dec_ssrc_hit_q  <= ssrc_hit;
      dec_pt_hit_q    <= pt_hit;
      dec_ts_bad_q    <= ts_bad;
    end
  end

  // First matching stream by index
  logic [STREAM_W-1:0] hit_stream;
  logic                any_hit;
  logic                hit_pt_ok;
  logic                hit_ts_bad;

  logic [NS-1:0]       hit_first;

  always_comb begin
    hit_stream = '0;
    hit_first  = '0;
    for (int s = NS - 1; s >= 0; s--) begin
      if (dec_ssrc_hit_q[s]) begin
        hit_stream = STREAM_W'(s);
        hit_first  = NS'(1) << s;
      end
    end
  end

  assign any_hit    = |dec_ssrc_hit_q;
  assign hit_pt_ok  = |(hit_first & dec_pt_hit_q);
  assign hit_ts_bad = |(hit_first & dec_ts_bad_q);

  // Packet fate at the header word
  logic                forward_q;       // packet in progress is being written
  logic                pending_q;       // error end still owed to the FIFO
  logic [STREAM_W-1:0] packet_stream_q;
  logic                is_header;
  logic                is_body;
  logic                header_short;
  logic                header_checked;
  logic                header_bad;
  logic                header_blocked;
  logic                header_write;
  logic                body_write;
  logic                body_overflow;
  logic                pending_write;

  assign is_header      = dec_valid_q & dec_sop_q & ~dec_abort_q;
  assign is_body        = dec_valid_q & ~dec_sop_q & forward_q;
  assign header_short   = dec_eop_q & (dec_bytes_q != 4'd15);
  assign header_checked = is_header & ~header_short;
  assign header_bad     = ~dec_header_ok_q | ~hit_pt_ok | hit_ts_bad;
  assign header_blocked = fifo_wr_full | pending_q;
  assign header_write   = header_checked & any_hit & ~header_bad & ~header_blocked;
  assign body_write     = is_body & ~fifo_wr_full;
  assign body_overflow  = is_body & fifo_wr_full;
  assign pending_write  = pending_q & ~fifo_wr_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      if (header_write) begin
        forward_q <= ~dec_eop_q;
      end else if (is_body & (dec_eop_q | fifo_wr_full)) begin
        forward_q <= 1'b0;
      end

      if (body_overflow) begin
        pending_q <= 1'b1;
      end else if (pending_write) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      packet_stream_q <= hit_stream;
    end
  end

  // FIFO WRITE
  // A pending error end never meets another write: the packet it closes is
  // no longer forwarded and a new header is refused while it is owed.
  logic [STREAM_W-1:0] write_stream;

  assign write_stream = header_write ? hit_stream : packet_stream_q;
  assign fifo_wr_en   = header_write | body_write | pending_write;

  always_comb begin
    fifo_wr_data[WORD_W-1:0]             = dec_data_q;
    fifo_wr_data[FW_SOP]                 = header_write;
    fifo_wr_data[FW_EOP]                 = pending_write | dec_eop_q;
    fifo_wr_data[FW_ERR]                 = pending_write | dec_mac_q | dec_over_q | dec_abort_q;
    fifo_wr_data[FW_LAST_LSB +: 4]       = dec_bytes_q;
    fifo_wr_data[FW_STR_LSB +: STREAM_W] = write_stream;
  end

  // LAST FORWARDED TIMESTAMP PER STREAM
  // Every forwarded packet sets the reference, also one that later ends in error.
  logic [31:0] header_ts;
  logic [4:0]  header_fcount;

  assign header_ts     = {dec_data_q[39:32], dec_data_q[47:40], dec_data_q[55:48], dec_data_q[63:56]};
  assign header_fcount = {dec_data_q[98:96], dec_data_q[111:110]};

  for (genvar s = 0; s < NS; s++) begin : g_last
    always_ff @(posedge clk) begin
      if (rst | ~enable[s]) begin
        last_valid_q[s] <= 1'b0;
      end else if (header_write & (hit_stream == STREAM_W'(s))) begin
        last_valid_q[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (header_write & (hit_stream == STREAM_W'(s))) begin
        last_ts_q[s]     <= header_ts;
        last_fcount_q[s] <= header_fcount;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= header_write;
      events[1] <= header_checked & ~any_hit;
      events[2] <= (is_header & header_short) | (header_checked & any_hit & header_bad);
      events[3] <= body_write & dec_over_q;
      events[4] <= body_overflow | (header_checked & any_hit & ~header_bad & header_blocked);
      events[5] <= (header_write | body_write) & dec_mac_q;
    end
  end

endmodule
