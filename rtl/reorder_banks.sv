// Eight word-interleaved reorder banks with their port and read data registers.
module reorder_banks
  import djr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  // WRITE PORT (never waits)
  input  logic               wr_valid,
  input  logic [WADDR_W-1:0] wr_addr,
  input  logic [WORD_W-1:0]  wr_data,

  // READ PORT (data four cycles after the accepting cycle)
  input  logic               rd_valid,
  input  logic [WADDR_W-1:0] rd_addr,
  output logic               rd_ready,
  output logic [WORD_W-1:0]  rd_data
);

  localparam int NUM_BANKS = 8;
  localparam int NUM_PAIRS = NUM_BANKS / 2;
  localparam int BANK_W    = $clog2(NUM_BANKS);
  localparam int ROW_W     = WADDR_W - BANK_W;

  // BANK SELECT
  // The write wins a bank conflict, so the read retries in the next cycle.
  logic                 rd_accept;
  logic [NUM_BANKS-1:0] wr_hit;
  logic [NUM_BANKS-1:0] rd_hit;

  assign rd_ready  = ~(wr_valid & (wr_addr[BANK_W-1:0] == rd_addr[BANK_W-1:0]));
  assign rd_accept = rd_valid & rd_ready;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      wr_hit[b] = wr_valid & (wr_addr[BANK_W-1:0] == BANK_W'(b));
      rd_hit[b] = rd_accept & (rd_addr[BANK_W-1:0] == BANK_W'(b));
    end
  end

  // BANK PORT REGISTERS
  logic [NUM_BANKS-1:0] bank_ce_q;
  logic [NUM_BANKS-1:0] bank_we_q;
  logic [ROW_W-1:0]     bank_row_q  [NUM_BANKS];
  logic [WORD_W-1:0]    pair_wdata_q [NUM_PAIRS];   // shared by the two banks of a pair

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce_q <= '0;
    end else begin
      bank_ce_q <= wr_hit | rd_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (wr_hit[b]) begin
        bank_we_q[b]  <= 1'b1;
        bank_row_q[b] <= wr_addr[WADDR_W-1:BANK_W];
      end else if (rd_hit[b]) begin
        bank_we_q[b]  <= 1'b0;
        bank_row_q[b] <= rd_addr[WADDR_W-1:BANK_W];
      end
    end
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (wr_valid && wr_addr[BANK_W-1:1] == (BANK_W-1)'(p)) begin
        pair_wdata_q[p] <= wr_data;
      end
    end
  end

  // BANKS
  logic [WORD_W-1:0] bank_rdata [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_ce_q[b]),
      .we        (bank_we_q[b]),
      .addr      (bank_row_q[b]),
      .wdata     (pair_wdata_q[b / 2]),
      .rdata     (bank_rdata[b])
    );
  end

  // READ TRACKING
  logic              port_valid_q;                // read held in the bank port registers
  logic [BANK_W-1:0] port_bank_q;
  logic              macro_valid_q;               // read data on the macro outputs
  logic [BANK_W-1:0] macro_bank_q;
  logic [BANK_W-2:0] data_pair_q;
  logic              data_valid_q;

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
      port_bank_q <= rd_addr[BANK_W-1:0];
    end
    if (port_valid_q) begin
      macro_bank_q <= port_bank_q;
    end
    if (macro_valid_q) begin
      data_pair_q <= macro_bank_q[BANK_W-1:1];
    end
  end

  // READ DATA REGISTERS
  // The macro outputs arrive late, so each pair registers its data beside the banks.
  logic [WORD_W-1:0] pair_rdata_q [NUM_PAIRS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (macro_valid_q && macro_bank_q[BANK_W-1:1] == (BANK_W-1)'(p)) begin
        pair_rdata_q[p] <= macro_bank_q[0] ? bank_rdata[2 * p + 1] : bank_rdata[2 * p];
      end
    end
  end

  // READ OUTPUT REGISTER
  // A second register after the pair select covers the wire from the bank row
  // to the reader.
  logic [WORD_W-1:0] rdata_q;

  always_ff @(posedge clk) begin
    if (data_valid_q) begin
      rdata_q <= pair_rdata_q[data_pair_q];
    end
  end

  assign rd_data = rdata_q;

endmodule
