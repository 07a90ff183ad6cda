// One row-store macro of the concealment unit with its one-entry write queue.
module row_store_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // READ, ALWAYS SERVED IN ITS CYCLE
  input  logic        read_en,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,

  // WRITE BACK
  input  logic        write_en,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,

  output logic        pending
);

  // WRITE QUEUE
  logic        queue_valid_q;
  logic [7:0]  queue_row_q;
  logic [63:0] queue_data_q;
  logic        queue_load;

  // A read takes the macro and the write waits in the queue. When a read
  // meets a full queue and a new write, the new write is dropped, which
  // leaves the older row in that place of the store.
  assign queue_load = write_en & (read_en ? ~queue_valid_q : queue_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q <= 1'b0;
    end else if (read_en) begin
      queue_valid_q <= queue_valid_q | write_en;
    end else begin
      queue_valid_q <= queue_valid_q & write_en;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue_row_q  <= write_row;
      queue_data_q <= write_data;
    end
  end

  assign pending = queue_valid_q;

  // MACRO PORT
  logic        macro_ce;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  assign macro_ce    = read_en | queue_valid_q | write_en;
  assign macro_addr  = read_en ? read_row : (queue_valid_q ? queue_row_q : write_row);
  assign macro_wdata = queue_valid_q ? queue_data_q : write_data;

  sram_256x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce),
    .we        (~read_en),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (read_data)
  );

endmodule
