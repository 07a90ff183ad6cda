// Event counters of one clock domain with a snapshot port for APB reads.
module event_counters #(
  parameter int NUM_COUNTERS = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [NUM_COUNTERS-1:0] inc,
  input  logic                    snap_req,     // toggle, APB domain
  input  logic [5:0]              snap_index,   // static while a request is pending
  output logic                    snap_ack,     // toggle
  output logic [31:0]             snap_value
);

  // COUNTERS
  logic [31:0] count [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (rst) begin
        count[i] <= '0;
      end else if (inc[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // SNAPSHOT RESPONDER
  // The index is taken into a local register when the request arrives and the
  // copy follows one cycle later, so the counter select starts from a flop of
  // this domain rather than from the APB side.
  logic        req_sync;
  logic        req_seen;
  logic        copy_q;
  logic [5:0]  index_q;
  logic [31:0] selected;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (req_sync ^ req_seen) begin
      index_q <= snap_index;
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (index_q == 6'(i)) begin
        selected = count[i];
      end
    end
  end

  // In reset the responder keeps answering, with a value of zero, so that the
  // toggle pair is balanced when the domain leaves reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen   <= req_sync;
      copy_q     <= 1'b0;
      snap_ack   <= req_sync;
      snap_value <= '0;
    end else begin
      req_seen <= req_sync;
      copy_q   <= req_sync ^ req_seen;
      if (copy_q) begin
        snap_ack   <= ~snap_ack;
        snap_value <= selected;
      end
    end
  end

endmodule
