module busy_wake_check (
  input logic clk_core,
  input logic rx_clk_a,
  input logic rx_clk_b,
  input logic pclk,
  input logic rst_core_n,
  input logic rx_rst_a_n,
  input logic rx_rst_b_n,
  input logic presetn,
  input logic test_mode,
  input logic scan_en,
  input logic hold,
  input logic playout_busy,
  input logic other_wake
);

  localparam int EDGES = 2;        // edges of every clock that a reset pin must see

  (* gclk *) logic step;

  // FUNCTIONAL MODE
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // RESET LENGTHS
  logic [3:0] clocks;
  logic [3:0] pins;
  logic [3:0] clocks_q = '0;
  logic [3:0] pins_q   = '0;         // every pin starts low
  logic [1:0] seen [4][4];           // edges per pin and clock, saturating
  logic [3:0] long_enough;

  assign clocks = {pclk, rx_clk_b, rx_clk_a, clk_core};
  assign pins   = {presetn, rx_rst_b_n, rx_rst_a_n, rst_core_n};

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) seen[p][c] = '0;
    end
  end

  always @(posedge step) begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        if (pins[p]) seen[p][c] <= '0;
        else if (clocks[c] && !clocks_q[c] && seen[p][c] != 2'(EDGES)) seen[p][c] <= seen[p][c] + 2'd1;
      end
    end
    clocks_q <= clocks;
    pins_q   <= pins;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      long_enough[p] = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (seen[p][c] != 2'(EDGES)) long_enough[p] = 1'b0;
      end
      if (!pins_q[p] && !long_enough[p]) assume (!pins[p]);
    end
  end

  // PROPERTY
  // The gate enable register loads pkt_busy | hold, so the busy flag of
  // packet_control only matters where hold is 0 and no other term is set.
  always @(posedge clk_core) begin
    if (!hold) assert (!playout_busy || other_wake);
  end

endmodule

bind borneo_djr busy_wake_check u_busy_wake_check (
  .clk_core     (clk_core),
  .rx_clk_a     (rx_clk_a),
  .rx_clk_b     (rx_clk_b),
  .pclk         (pclk),
  .rst_core_n   (rst_core_n),
  .rx_rst_a_n   (rx_rst_a_n),
  .rx_rst_b_n   (rx_rst_b_n),
  .presetn      (presetn),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .hold         (u_clock_reset.hold),
  .playout_busy (playout_busy),
  .other_wake   (fifo_a_rd_valid | fifo_b_rd_valid | (|cfg_enable_core) | (|st_flushing) | buffer_busy)
);
