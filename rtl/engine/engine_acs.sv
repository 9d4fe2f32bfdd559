// Four two-way add-compare-select units

module engine_acs (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [39:0] metrics_old,
  input  logic [55:0] branch_metrics,
  input  logic [7:0]  upper,
  output logic [3:0]  select,
  output logic [11:0] entry,
  output logic [39:0] metrics_new,
  output logic [3:0]  select_new
);

  logic gated_clk;

  tdfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // add, compare and select
  for (genvar s = 0; s < 4; s++) begin : g_state
    localparam int U = s / 2;
    localparam int V = s % 2;
    localparam int P0 = 2 * V;
    localparam int P1 = 2 * V + 1;
    localparam int B0 = U;
    localparam int B1 = U ^ 1;

    logic [9:0] candidate0;
    logic [9:0] candidate1;
    logic [9:0] delta;
    logic       bit_in;
    logic       upper_in;

    assign candidate0 = metrics_old[10*P0 +: 10] + {3'd0, branch_metrics[7*(2*P0+B0) +: 7]};
    assign candidate1 = metrics_old[10*P1 +: 10] + {3'd0, branch_metrics[7*(2*P1+B1) +: 7]};

    // modulo compare: p0 wins when the 10-bit difference is at most zero
    assign delta = candidate0 - candidate1;
    assign select[s] = !delta[9] && delta != 10'd0;

    assign bit_in = select[s] ? 1'(B1) : 1'(B0);
    assign upper_in = select[s] ? upper[2*P1+B1] : upper[2*P0+B0];
    assign entry[3*s +: 3] = {upper_in, bit_in, 1'(V)};

    always_ff @(posedge gated_clk) begin
      metrics_new[10*s +: 10] <= select[s] ? candidate1 : candidate0;
      select_new[s] <= select[s];
    end
  end

endmodule
