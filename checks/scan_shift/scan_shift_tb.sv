`timescale 1ns/1ps

// Shift of a pseudo-random pattern through all scan chains of the netlist.
module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam real HALF_NS   = 5.0;      // scan_clk at 10 ns
  localparam real DRIVE_NS  = 2.0;      // first input, before the first rising edge
  localparam real SAMPLE_NS = 4.0;      // strobe after each rising edge, then the next input

  // PINS
  logic         clk_core = 1'b0;
  logic         rx_clk_a = 1'b0;
  logic         rx_clk_b = 1'b0;
  logic         pclk     = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rx_rst_a_n = 1'b1;
  logic         rx_rst_b_n = 1'b1;
  logic         presetn    = 1'b1;
  logic         test_mode  = 1'b1;
  logic         scan_en    = 1'b1;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  logic [127:0] m_pkt_tdata;
  logic [15:0]  m_pkt_tkeep;
  logic         m_pkt_tvalid;
  logic         m_pkt_tlast;
  logic [3:0]   m_pkt_tuser;
  logic         s_coef_tready;
  logic [63:0]  m_coef_tdata;
  logic         m_coef_tvalid;
  logic [7:0]   m_coef_tuser;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // DESIGN
  // Functional inputs stay at 0 and the functional clocks are held.
  borneo_djr dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rx_clk_a        (rx_clk_a),
    .rx_rst_a_n      (rx_rst_a_n),
    .s_axis_a_tdata  (64'd0),
    .s_axis_a_tkeep  (8'd0),
    .s_axis_a_tvalid (1'b0),
    .s_axis_a_tlast  (1'b0),
    .s_axis_a_tuser  (1'b0),
    .rx_clk_b        (rx_clk_b),
    .rx_rst_b_n      (rx_rst_b_n),
    .s_axis_b_tdata  (64'd0),
    .s_axis_b_tkeep  (8'd0),
    .s_axis_b_tvalid (1'b0),
    .s_axis_b_tlast  (1'b0),
    .s_axis_b_tuser  (1'b0),
    .m_pkt_tdata     (m_pkt_tdata),
    .m_pkt_tkeep     (m_pkt_tkeep),
    .m_pkt_tvalid    (m_pkt_tvalid),
    .m_pkt_tready    (1'b0),
    .m_pkt_tlast     (m_pkt_tlast),
    .m_pkt_tuser     (m_pkt_tuser),
    .s_coef_tdata    (64'd0),
    .s_coef_tvalid   (1'b0),
    .s_coef_tready   (s_coef_tready),
    .s_coef_tuser    (8'd0),
    .m_coef_tdata    (m_coef_tdata),
    .m_coef_tvalid   (m_coef_tvalid),
    .m_coef_tuser    (m_coef_tuser),
    .ptp_time_ns     (48'd0),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (12'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN SETTINGS
  int          length [CHAINS];
  bit          invert [CHAINS];
  int          check_bits = 256;
  int unsigned seed = 1;
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial forever #(HALF_NS) scan_clk = ~scan_clk;

  // SHIFT
  // The bit driven before rising edge n reaches scan_out after edge n + length - 1.
  initial begin
    int cycles = 0;
    int failed = 0;
    bit expected;
    void'($value$plusargs("check_bits=%d", check_bits));
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("SHIFT FAIL: no +length%0d", c);
        $finish;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        $display("SHIFT FAIL: no +invert%0d", c);
        $finish;
      end
      invert[c] = value[0];
      lfsr[c] = 32'h1234_5677 ^ (seed * 32'd2654435761) ^ (32'(c) << 20) | 32'h1;
      if (length[c] + check_bits > cycles) cycles = length[c] + check_bits;
    end

    #(DRIVE_NS);
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = next_bit(c);
      sent[c].push_back(scan_in[c]);
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge scan_clk);
      #(SAMPLE_NS);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count >= length[c] && length[c] > 0) begin
          expected = sent[c][edge_count - length[c]] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) first_error[c] = edge_count;
            errors[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = next_bit(c);
        sent[c].push_back(scan_in[c]);
      end
    end

    // REPORT
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || checked[c] == 0) failed++;
      if (errors[c] != 0) begin
        $display("chain %0d length %0d invert %0d checked %0d errors %0d first at edge %0d", c, length[c],
                 invert[c], checked[c], errors[c], first_error[c]);
      end else begin
        $display("chain %0d length %0d invert %0d checked %0d errors 0", c, length[c], invert[c], checked[c]);
      end
    end
    $display("%0d scan clock edges", cycles);
    if (failed == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
