// Register that is kept as its own copy when several load the same value.
(* keep_hierarchy *)
module copy_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] value_q;

  always_ff @(posedge clk) begin
    if (load) begin
      value_q <= d;
    end
  end

  assign q = value_q;

endmodule
