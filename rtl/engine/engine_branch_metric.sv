// Branch metrics of the four states

module engine_branch_metric (
  input  logic        clk,
  input  logic [63:0] samples,
  output logic [55:0] metrics,
  output logic [7:0]  upper
);

  // branch 2s + b leaves state s with input b, lower level index 2b + u
  for (genvar s = 0; s < 4; s++) begin : g_state
    for (genvar b = 0; b < 2; b++) begin : g_bit
      localparam int LOWER = 2 * (2 * b + s / 2) - 7;
      localparam int UPPER = LOWER + 8;

      logic signed [15:0] sample;
      logic               choose_upper;
      logic signed [16:0] offset;
      logic [16:0]        distance;
      logic [11:0]        scaled;

      assign sample = samples[16*s +: 16];

      // choose the nearer level: above the midpoint, a tie takes the lower
      assign choose_upper = sample > 16'sd256 * 16'(LOWER + 4);
      assign offset = 17'(sample) - (choose_upper ? 17'(256 * UPPER) : 17'(256 * LOWER));
      assign distance = offset[16] ? 17'(-offset) : 17'(offset);
      assign scaled = distance[16:5];

      // the samples hold over the slot, so no enable is needed
      always_ff @(posedge clk) begin
        metrics[7*(2*s+b) +: 7] <= (scaled > 12'd127) ? 7'd127 : scaled[6:0];
        upper[2*s+b] <= choose_upper;
      end
    end
  end

endmodule
