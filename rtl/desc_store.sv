// Packet descriptor memory of two 64 x 28 macros with their port registers.
module desc_store
  import djr_pkg::*;
#(
  parameter int DATA_W = 28
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // WRITE PORT (never waits)
  input  logic              wr_valid,
  input  logic [DESC_W-1:0] wr_addr,
  input  logic [DATA_W-1:0] wr_data,

  // READ PORT (data three cycles after the accepting cycle)
  input  logic              rd_valid,
  input  logic [DESC_W-1:0] rd_addr,
  output logic              rd_ready,
  output logic              rd_data_valid,
  output logic [DATA_W-1:0] rd_data
);

  localparam int ROW_W = DESC_W - 1;

  // MACRO SELECT
  // Descriptors 0 to 63 sit in macro 0 and 64 to 127 in macro 1.
  logic       rd_accept;
  logic [1:0] wr_hit;
  logic [1:0] rd_hit;

  assign rd_ready  = ~(wr_valid & (wr_addr[DESC_W-1] == rd_addr[DESC_W-1]));
  assign rd_accept = rd_valid & rd_ready;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      wr_hit[m] = wr_valid & (wr_addr[DESC_W-1] == 1'(m));
      rd_hit[m] = rd_accept & (rd_addr[DESC_W-1] == 1'(m));
    end
  end

  // MACRO PORT REGISTERS
  logic [1:0]        macro_ce_q;
  logic [1:0]        macro_we_q;
  logic [ROW_W-1:0]  macro_row_q [2];
  logic [DATA_W-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce_q <= '0;
    end else begin
      macro_ce_q <= wr_hit | rd_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (wr_hit[m]) begin
        macro_we_q[m]  <= 1'b1;
        macro_row_q[m] <= wr_addr[ROW_W-1:0];
      end else if (rd_hit[m]) begin
        macro_we_q[m]  <= 1'b0;
        macro_row_q[m] <= rd_addr[ROW_W-1:0];
      end
    end
    if (wr_valid) begin
      wdata_q <= wr_data;
    end
  end

  // MACROS
  logic [DATA_W-1:0] macro_rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_64x28 u_desc (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (macro_ce_q[m]),
      .we        (macro_we_q[m]),
      .addr      (macro_row_q[m]),
      .wdata     (wdata_q),
      .rdata     (macro_rdata[m])
    );
  end

  // READ TRACKING AND DATA REGISTER
  logic port_valid_q;
  logic port_macro_q;
  logic macro_valid_q;
  logic macro_sel_q;
  logic data_valid_q;
  logic [DATA_W-1:0] rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q  <= 1'b0;
      macro_valid_q <= 1'b0;
      data_valid_q  <= 1'b0;
    end else begin
      port_valid_q  <= rd_accept;
      macro_valid_q <= port_valid_q;
      data_valid_q  <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_accept) begin
      port_macro_q <= rd_addr[DESC_W-1];
    end
    if (port_valid_q) begin
      macro_sel_q <= port_macro_q;
    end
    if (macro_valid_q) begin
      rdata_q <= macro_rdata[macro_sel_q];
    end
  end

  assign rd_data_valid = data_valid_q;
  assign rd_data       = rdata_q;

endmodule
