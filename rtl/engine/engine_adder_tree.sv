// Tail adder tree and accumulator

module engine_adder_tree #(
  parameter int UNITS = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    product_valid,
  input  logic                    product_first,
  input  logic                    product_last,
  input  logic [UNITS*19-1:0]     products,
  output logic signed [26:0]      tail
);

  localparam int GROUPS = UNITS / 8;

  logic signed [21:0] group_sum [GROUPS];
  logic signed [21:0] partial [GROUPS];
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic signed [26:0] partial_total;
  logic signed [26:0] accumulator;
  logic signed [26:0] accumulator_next;

  // first stage, eight products a group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int i = 0; i < 8; i++) begin
        group_sum[g] = group_sum[g] + 22'(signed'(products[(8*g+i)*19 +: 19]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial[g] <= group_sum[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      partial_first <= product_first;
      partial_last <= product_last;
    end
  end

  // second stage and accumulation over the slot
  always_comb begin
    partial_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      partial_total = partial_total + 27'(partial[g]);
    end
  end

  assign accumulator_next = partial_first ? partial_total : (accumulator + partial_total);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      accumulator <= accumulator_next;
    end
  end

  // hold the finished tail until the next one completes
  always_ff @(posedge clk) begin
    if (partial_valid && partial_last) begin
      tail <= accumulator_next;
    end
  end

endmodule
