// One copy of the core reset's last stage, kept apart from its twins.
(* keep_hierarchy *)
module rst_copy (
  input      clk,
  input      d,
  output reg q
);

  always @(posedge clk)
    q <= d;

endmodule
