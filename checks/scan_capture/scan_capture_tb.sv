`timescale 1ns/1ps

// Scan capture of the netlist beside the RTL reference, one capture per pattern.
module scan_capture_tb;

  `include "access.svh"

  int patterns = PATTERNS;
  int log_file;

  logic [15:0]              shift_data [PATTERNS * SHIFT_CYCLES];
  logic [INPUT_BITS-1:0]    input_data [PATTERNS];
  logic [MACRO_BITS-1:0]    macro_data [PATTERNS];
  logic [NONSCAN_BITS-1:0]  nonscan_data [PATTERNS];
  logic [REGISTER_BITS-1:0] load_data [PATTERNS];
  logic [REGISTER_BITS-1:0] next_state;
  logic [REGISTER_BITS-1:0] next_high;

  // Long vectors are written in pieces, the longest a $display takes
  localparam int PIECE = 4096;
  localparam int PIECES = (REGISTER_BITS + PIECE - 1) / PIECE;
  logic [PIECES*PIECE-1:0]  next_padded;
  logic [NONSCAN_BITS-1:0]  nonscan_next;

  task automatic pulse();
    #3 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("data=%s", folder)) begin
      $display("CAPTURE FAIL: no +data folder");
      $finish;
    end
    $readmemh({folder, "/shift.hex"}, shift_data);
    $readmemh({folder, "/inputs.hex"}, input_data);
    $readmemh({folder, "/macros.hex"}, macro_data);
    $readmemh({folder, "/nonscan.hex"}, nonscan_data);
    $readmemh({folder, "/load.hex"}, load_data);
    log_file = $fopen({folder, "/capture.txt"}, "w");

    // SHIFT MODE
    // The reference sees scan_clk only at the capture edges.
    scan_clk   = 1'b0;
    reference_clock = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    apply_inputs('0);
    #5;

    // The shift of each pattern unloads the capture of the one before.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        scan_in = pattern < patterns ? shift_data[pattern * SHIFT_CYCLES + cycle] : '0;
        #2;
        if (pattern > 0) $fdisplay(log_file, "out %0d %0d %h", pattern - 1, cycle, scan_out);
        pulse();
      end
      if (pattern == patterns) break;

      // CAPTURE
      // Everything outside the chains is set while scan_clk is low, and the
      // clock gate latches follow their enables before the edge.
      #1;
      scan_en = 1'b0;
      apply_inputs(input_data[pattern]);
      set_macros(macro_data[pattern]);
      set_nonscan(nonscan_data[pattern]);
      load_reference(load_data[pattern]);
      #3;
      scan_clk        = 1'b1;
      reference_clock = 1'b1;
      #2;
      read_reference(next_state, next_high);
      read_nonscan(nonscan_next);
      next_padded = '0;
      next_padded[REGISTER_BITS-1:0] = next_state;
      for (int piece = 0; piece < PIECES; piece++)
        $fdisplay(log_file, "next %0d %0d %h", pattern, piece, next_padded[piece*PIECE +: PIECE]);
      next_padded[REGISTER_BITS-1:0] = next_high;
      for (int piece = 0; piece < PIECES; piece++)
        $fdisplay(log_file, "high %0d %0d %h", pattern, piece, next_padded[piece*PIECE +: PIECE]);
      $fdisplay(log_file, "nonscan %0d %h", pattern, nonscan_next);
      #3;
      scan_clk        = 1'b0;
      reference_clock = 1'b0;
      #1 scan_en = 1'b1;
    end
    $fdisplay(log_file, "done %0d", patterns);
    $fclose(log_file);
    $display("CAPTURE DONE: %0d patterns, %0d shift cycles each", patterns, SHIFT_CYCLES);
    $finish;
  end

endmodule
