// Tail tap unit

module engine_tap_unit (
  input  logic [15:0] tap,
  input  logic [2:0]  decision,
  input  logic        active,
  output logic [47:0] partial,
  output logic [2:0]  offset
);

  logic [15:0] masked;

  // decisions before the channel's start count as zero, through a zero tap
  assign masked = active ? tap : 16'd0;

  // The level 2x - 7 is 4 s2 + 2 s1 + s0 with s_i = 2 x_i - 1, so the product is
  // three rows of the tap or its complement, plus 7 - x for the complements.
  // Each row is sent with its sign bit inverted; the adder tree removes the bias.
  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [15:0] row;

    assign row = decision[i] ? masked : ~masked;
    assign partial[16*i +: 16] = {~row[15], row[14:0]};
  end

  assign offset = ~decision;

endmodule
