// Register-exchange survivors

module engine_survivor (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [191:0] survivors_old,
  input  logic [3:0]   select,
  input  logic [11:0]  entry,
  input  logic [1:0]   best,
  output logic [191:0] survivors_new,
  output logic [2:0]   decision,
  output logic [2:0]   previous,
  output logic [2:0]   oldest
);

  logic gated_clk;

  tdfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // extend the winning path
  for (genvar s = 0; s < 4; s++) begin : g_state
    localparam int P0 = 2 * (s % 2);

    always_ff @(posedge gated_clk) begin
      if (select[s]) begin
        survivors_new[48*s +: 48] <= {survivors_old[48*(P0+1) +: 45], entry[3*s +: 3]};
      end else begin
        survivors_new[48*s +: 48] <= {survivors_old[48*P0 +: 45], entry[3*s +: 3]};
      end
    end
  end

  // best state's entries
  assign decision = survivors_new[48*best +: 3];
  assign previous = survivors_new[48*best + 3 +: 3];
  assign oldest = survivors_new[48*best + 45 +: 3];

endmodule
