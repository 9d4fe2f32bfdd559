// Tail tap unit

module engine_tap_unit (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [15:0] tap,
  input  logic [2:0]         decision,
  input  logic               active,
  output logic signed [18:0] product
);

  logic               negative;
  logic [1:0]         magnitude;
  logic               subtract;
  logic signed [18:0] tap_wide;
  logic signed [18:0] operand_a;
  logic signed [18:0] operand_b;
  logic signed [18:0] scaled;
  logic signed [18:0] signed_product;

  // level 2x - 7 as sign and magnitude 1, 3, 5, 7
  assign negative = ~decision[2];
  assign magnitude = decision[2] ? decision[1:0] : ~decision[1:0];
  assign tap_wide = 19'(tap);

  // shift and add, seven times as eight times less one
  assign subtract = (magnitude == 2'd3);
  assign operand_a = subtract ? (tap_wide <<< 3) : tap_wide;

  always_comb begin
    case (magnitude)
      2'd0:    operand_b = '0;
      2'd1:    operand_b = tap_wide <<< 1;
      2'd2:    operand_b = tap_wide <<< 2;
      default: operand_b = tap_wide;
    endcase
  end

  assign scaled = subtract ? (operand_a - operand_b) : (operand_a + operand_b);
  assign signed_product = negative ? -scaled : scaled;

  // decisions before the channel's start count as zero
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= active ? signed_product : '0;
    end
  end

endmodule
