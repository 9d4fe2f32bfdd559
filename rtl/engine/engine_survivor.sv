// Register-exchange survivors

module engine_survivor (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [135:0] survivors_old,
  input  logic [3:0]   select,
  input  logic [11:0]  entry,
  input  logic [1:0]   best,
  output logic [135:0] survivors_new,
  output logic [2:0]   decision,
  output logic [2:0]   previous,
  output logic [1:0]   oldest
);

  logic gated_clk;

  tdfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Depths 0 and 1 keep all three bits; deeper entries keep only Z2 and Z1,
  // the bits that the decoded bytes use at depth 15.
  for (genvar s = 0; s < 4; s++) begin : g_state
    localparam int P0 = 2 * (s % 2);

    logic [33:0] path;

    // extend the winning path
    assign path = select[s] ? survivors_old[34*(P0+1) +: 34] : survivors_old[34*P0 +: 34];

    always_ff @(posedge gated_clk) begin
      survivors_new[34*s +: 34] <= {path[31:6], path[5:4], path[2:0], entry[3*s +: 3]};
    end
  end

  // pick the best state's entries
  assign decision = survivors_new[34*best +: 3];
  assign previous = survivors_new[34*best + 3 +: 3];
  assign oldest = survivors_new[34*best + 32 +: 2];

endmodule
