`timescale 1ns/1ps

// Testbench run with its activity dumped over a window for power analysis.
module power_top;

  borneo_djr_tb bench ();

  // DUMP WINDOW
  // The dump opens at +from_ns, and the run ends at +to_ns if the bench has
  // not finished by then. A run without +dump only finds the link traffic.
  real   from_ns = 0.0;
  real   to_ns   = 1.0e9;
  string dump_file;
  bit    in_window = 1'b0;

  initial begin
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    #(from_ns);
    $display("POWER_TOP window from %0.1f ns", $realtime);
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
    in_window = 1'b1;
    #(to_ns - from_ns);
    $display("POWER_TOP window ends at %0.1f ns", $realtime);
    $finish;
  end

  // LINK AND OUTPUT ACTIVITY
  // Link beats over the whole run, output beats inside the window
  longint link_beats;
  longint pkt_beats;
  longint coef_beats;
  real    first_link_ns = -1.0;
  real    last_link_ns  = -1.0;

  always @(posedge bench.rx_clk_a) begin
    if (bench.s_axis_a_tvalid === 1'b1) begin
      link_beats++;
      if (first_link_ns < 0.0) first_link_ns = $realtime;
      last_link_ns = $realtime;
    end
  end

  always @(posedge bench.clk_core) begin
    if (in_window && bench.m_pkt_tvalid === 1'b1 && bench.m_pkt_tready === 1'b1) pkt_beats++;
    if (in_window && bench.m_coef_tvalid === 1'b1) coef_beats++;
  end

  final begin
    $display("POWER_TOP end %0.1f ns, link A beats %0d from %0.1f to %0.1f ns, m_pkt beats %0d, m_coef beats %0d",
             $realtime, link_beats, first_link_ns, last_link_ns, pkt_beats, coef_beats);
  end

endmodule
