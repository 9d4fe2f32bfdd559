// Reset synchronizers and distribution

module top_reset (
  input  logic       clk_core,
  input  logic       clk_fe,
  input  logic       clk_reg,
  input  logic       rst_core_n,
  input  logic       rst_fe_n,
  input  logic       rst_reg_n,
  input  logic [3:0] engine_ready,
  output logic       core_reset_n,
  output logic       reg_reset_n,
  output logic       link_core_reset_n,
  output logic       link_fe_reset_n,
  output logic [3:0] engine_ready_core,
  output logic       engines_ready_fe,
  output logic [3:0] engine_core_reset_n,
  output logic [3:0] engine_fe_reset_n,
  output logic [3:0] engine_link_core_reset_n,
  output logic [3:0] engine_link_fe_reset_n
);

  logic fe_reset_n;
  logic link_reset_in_n;
  logic engines_ready_core;

  // synchronize each domain
  tdfe_reset_sync u_core_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  tdfe_reset_sync u_fe_sync (
    .clk         (clk_fe),
    .reset_in_n  (rst_fe_n),
    .reset_out_n (fe_reset_n)
  );

  tdfe_reset_sync u_reg_sync (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .reset_out_n (reg_reset_n)
  );

  // hold the crossings while either side resets
  assign link_reset_in_n = rst_core_n & rst_fe_n;

  tdfe_reset_sync u_link_core_sync (
    .clk         (clk_core),
    .reset_in_n  (link_reset_in_n),
    .reset_out_n (link_core_reset_n)
  );

  tdfe_reset_sync u_link_fe_sync (
    .clk         (clk_fe),
    .reset_in_n  (link_reset_in_n),
    .reset_out_n (link_fe_reset_n)
  );

  // pipeline toward each engine
  // Each stage is a second synchronizer, so the engines enter reset at once and leave it two cycles after the top.
  for (genvar e = 0; e < 4; e++) begin : g_engine
    tdfe_reset_sync u_core_stage (
      .clk         (clk_core),
      .reset_in_n  (core_reset_n),
      .reset_out_n (engine_core_reset_n[e])
    );

    tdfe_reset_sync u_fe_stage (
      .clk         (clk_fe),
      .reset_in_n  (fe_reset_n),
      .reset_out_n (engine_fe_reset_n[e])
    );

    tdfe_reset_sync u_link_core_stage (
      .clk         (clk_core),
      .reset_in_n  (link_core_reset_n),
      .reset_out_n (engine_link_core_reset_n[e])
    );

    tdfe_reset_sync u_link_fe_stage (
      .clk         (clk_fe),
      .reset_in_n  (link_fe_reset_n),
      .reset_out_n (engine_link_fe_reset_n[e])
    );
  end

  // register engine readiness
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      engine_ready_core <= '0;
      engines_ready_core <= 1'b0;
    end else begin
      engine_ready_core <= engine_ready;
      engines_ready_core <= &engine_ready_core;
    end
  end

  // pass readiness to the front end
  tdfe_sync_clear #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk      (clk_fe),
    .reset_n  (link_fe_reset_n),
    .data_in  (engines_ready_core),
    .data_out (engines_ready_fe)
  );

endmodule
