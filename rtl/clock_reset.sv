// Scan clock muxes, root clock gates of the core clock and reset synchronizers.
module clock_reset (
  // CLOCK AND RESET PINS
  input  logic clk_core,
  input  logic rx_clk_a,
  input  logic rx_clk_b,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_core_n,
  input  logic rx_rst_a_n,
  input  logic rx_rst_b_n,
  input  logic presetn,

  // BRANCH ACTIVITY
  input  logic pkt_busy,
  input  logic cnc_busy,

  // DOMAIN CLOCKS AND RESETS
  output logic clk_aon,
  output logic clk_pkt,
  output logic clk_cnc,
  output logic clk_rx_a,
  output logic clk_rx_b,
  output logic clk_apb,
  output logic rst_core,
  output logic rst_rx_a,
  output logic rst_rx_b,
  output logic rst_apb
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  // SCAN CLOCK MUXES
  clock_mux u_mux_core (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_aon)
  );

  clock_mux u_mux_rx_a (
    .clk0    (rx_clk_a),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_rx_a)
  );

  clock_mux u_mux_rx_b (
    .clk0    (rx_clk_b),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_rx_b)
  );

  clock_mux u_mux_apb (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_apb)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_rst_core (
    .clk       (clk_aon),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  reset_sync u_rst_rx_a (
    .clk       (clk_rx_a),
    .rst_n     (rx_rst_a_n),
    .test_mode (test_mode),
    .rst       (rst_rx_a)
  );

  reset_sync u_rst_rx_b (
    .clk       (clk_rx_b),
    .rst_n     (rx_rst_b_n),
    .test_mode (test_mode),
    .rst       (rst_rx_b)
  );

  reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (rst_apb)
  );

  // GATE ENABLES
  // The gates stay open through the core reset and four cycles after it, so
  // that the synchronous resets reach both branches and the busy flags settle.
  logic [2:0] hold_count_q;
  logic       hold;
  logic       pkt_enable_q;
  logic       cnc_enable_q;

  always_ff @(posedge clk_aon) begin
    if (rst_core) begin
      hold_count_q <= HOLD_CYCLES;
    end else if (hold_count_q != 3'd0) begin
      hold_count_q <= hold_count_q - 3'd1;
    end
  end

  assign hold = rst_core | (hold_count_q != 3'd0);

  always_ff @(posedge clk_aon) begin
    pkt_enable_q <= pkt_busy | hold;
    cnc_enable_q <= cnc_busy | hold;
  end

  // ROOT CLOCK GATES
  clock_gate u_gate_pkt (
    .clk         (clk_aon),
    .enable      (pkt_enable_q),
    .test_enable (scan_en),
    .gclk        (clk_pkt)
  );

  clock_gate u_gate_cnc (
    .clk         (clk_aon),
    .enable      (cnc_enable_q),
    .test_enable (scan_en),
    .gclk        (clk_cnc)
  );

endmodule
