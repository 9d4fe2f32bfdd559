// Error record return

module top_error_return (
  input  logic             clk_core,
  input  logic             link_core_reset_n,
  input  logic [3:0]       engine_valid,
  output logic [3:0]       engine_ready,
  input  logic [3:0][31:0] engine_data,
  input  logic             clk_fe,
  input  logic             link_fe_reset_n,
  output logic             err_valid,
  input  logic             err_ready,
  output logic [31:0]      err_data
);

  logic [3:0]       head_valid;
  logic [3:0][31:0] head_data;
  logic [3:0]       head_take;
  logic [1:0]       next_engine;
  logic [1:0]       pick;
  logic             found;
  logic             accept;
  logic [31:0]      record;
  logic             spare_valid;
  logic [31:0]      spare_data;
  logic             port_free;

  // keep one FIFO per engine
  for (genvar e = 0; e < 4; e++) begin : g_fifo
    top_error_fifo u_fifo (
      .clk_core          (clk_core),
      .link_core_reset_n (link_core_reset_n),
      .engine_valid      (engine_valid[e]),
      .engine_ready      (engine_ready[e]),
      .engine_data       (engine_data[e]),
      .clk_fe            (clk_fe),
      .link_fe_reset_n   (link_fe_reset_n),
      .head_valid        (head_valid[e]),
      .head_data         (head_data[e]),
      .head_take         (head_take[e])
    );
  end

  // pick an engine round-robin
  always_comb begin
    found = 1'b0;
    pick = next_engine;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] candidate;
      candidate = next_engine + 2'(i);
      if (!found & head_valid[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  // The spare register is empty whenever a record is accepted, so the FIFOs never see err_ready.
  assign accept = found & !spare_valid;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      head_take[e] = accept & (pick == 2'(e));
    end
  end

  // add the engine number to the channel
  always_comb begin
    record = head_data[pick];
    record[26:25] = pick;
  end

  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      next_engine <= '0;
    end else if (accept) begin
      next_engine <= pick + 2'd1;
    end
  end

  // drive the port from a register with a spare behind it
  // err_ready only steers these registers, because a captured ready would arrive a cycle after its transfer.
  assign port_free = !err_valid | err_ready;

  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      err_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (port_free) begin
      err_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (port_free) begin
      err_data <= spare_valid ? spare_data : record;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (accept & !port_free) begin
      spare_data <= record;
    end
  end

endmodule
