// Start condition and checked bit of the survivor 12 miter.
module survivor12_formal (
  input        rst_n,
  output [4:0] bit_index
);

  assign bit_index = $anyconst;

  // Every register starts at any value, with the reset asserted in the first
  // step. It may fall and rise in any later step.
  always @*
    if ($initstate)
      assume (!rst_n);

endmodule
