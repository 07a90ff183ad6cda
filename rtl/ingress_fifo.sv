// Asynchronous FIFO from a MAC clock to the core clock, with reset from either side.
module ingress_fifo
  import djr_pkg::*;
(
  // WRITE SIDE
  input  logic              wr_clk,
  input  logic              wr_rst,
  input  logic              wr_en,
  input  logic [FIFO_W-1:0] wr_data,
  output logic              wr_full,

  // READ SIDE
  input  logic              rd_clk,
  input  logic              rd_rst,
  output logic              rd_valid,
  output logic [FIFO_W-1:0] rd_data,
  input  logic              rd_ready,
  output logic              rd_peer_in_reset
);

  // A restart is a four-phase handshake led by the read side. A write-side
  // reset sets a request that is held until the read side answers, so a
  // reset pulse of any length completes it. The read side raises flush, the
  // write side clears its pointer and acknowledges, flush falls, and each side
  // resumes once it has seen the other side's last step. Neither pointer
  // moves while the other side may still be looking at it.

  // STORAGE
  logic [FIFO_W-1:0] mem [8];

  // WRITE SIDE STATE
  logic       wr_request_q;         // write-side reset not yet answered
  logic       wr_ack_q;             // pointer cleared under flush
  logic [3:0] wr_bin_q;
  logic [3:0] wr_gray_q;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_wr;           // read pointer in the write domain
  logic       flush_wr;
  logic       wr_push;
  logic       wr_space_full;

  // READ SIDE STATE
  logic       flush_q;
  logic       flush_next;
  logic [3:0] rd_bin_q;
  logic [3:0] rd_gray_q;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_rd;           // write pointer in the read domain
  logic       wr_request_rd;
  logic       wr_ack_rd;
  logic       rd_leave;             // not running in the next cycle
  logic       rd_empty;
  logic       rd_load;

  // SYNCHRONIZERS INTO THE WRITE DOMAIN
  for (genvar i = 0; i < 4; i++) begin : g_rd_gray_sync
    sync_2ff u_sync (
      .clk (wr_clk),
      .d   (rd_gray_q[i]),
      .q   (rd_gray_wr[i])
    );
  end

  sync_2ff u_flush_sync (
    .clk (wr_clk),
    .d   (flush_q),
    .q   (flush_wr)
  );

  // SYNCHRONIZERS INTO THE READ DOMAIN
  for (genvar i = 0; i < 4; i++) begin : g_wr_gray_sync
    sync_2ff u_sync (
      .clk (rd_clk),
      .d   (wr_gray_q[i]),
      .q   (wr_gray_rd[i])
    );
  end

  sync_2ff u_request_sync (
    .clk (rd_clk),
    .d   (wr_request_q),
    .q   (wr_request_rd)
  );

  sync_2ff u_ack_sync (
    .clk (rd_clk),
    .d   (wr_ack_q),
    .q   (wr_ack_rd)
  );

  // WRITE SIDE HANDSHAKE
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_request_q <= 1'b1;
    end else if (flush_wr) begin
      wr_request_q <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_ack_q <= flush_wr;
  end

  // WRITE POINTER AND STORAGE
  // Writes resume one cycle after flush is seen low, when the acknowledge
  // has fallen; the read pointer was cleared long before.
  assign wr_space_full = (wr_gray_q == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign wr_full       = wr_rst | wr_request_q | flush_wr | wr_ack_q | wr_space_full;
  assign wr_push       = wr_en & ~wr_full;
  assign wr_bin_next   = wr_bin_q + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (flush_wr) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem[wr_bin_q[2:0]] <= wr_data;
    end
  end

  // READ SIDE HANDSHAKE
  assign flush_next = rd_rst | wr_request_rd | (flush_q & ~wr_ack_rd);

  always_ff @(posedge rd_clk) begin
    flush_q <= flush_next;
  end

  // READ POINTER AND OUTPUT REGISTER
  // The read side runs only with flush low and the acknowledge fallen, so the
  // write side has cleared its pointer and seen the restart.
  assign rd_leave    = flush_next | wr_ack_rd;
  assign rd_empty    = (rd_gray_q == wr_gray_rd);
  assign rd_load     = ~rd_leave & ~rd_empty & (~rd_valid | rd_ready);
  assign rd_bin_next = rd_bin_q + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (flush_q) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_load) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_leave) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= mem[rd_bin_q[2:0]];
    end
  end

  assign rd_peer_in_reset = flush_q | wr_ack_rd;

endmodule
