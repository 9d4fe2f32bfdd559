// Decoded byte merge

module top_output_merge (
  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic [3:0]       engine_valid,
  output logic [3:0]       engine_ready,
  input  logic [3:0][15:0] engine_data,
  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [15:0]      dec_data
);

  logic [3:0]       push;
  logic [3:0]       pop;
  logic [3:0][1:0]  count;
  logic [3:0][11:0] first;
  logic [3:0][11:0] second;
  logic [3:0][11:0] engine_byte;
  logic [1:0]       next_engine;
  logic [1:0]       pick;
  logic             found;
  logic             accept;
  logic [15:0]      byte_word;
  logic             spare_valid;
  logic [15:0]      spare_data;
  logic             port_free;

  // keep the engine's segment flag and 3-bit channel with the byte
  // The engine holds bits 15:14 and 12:11 low, so they are not stored.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [15:0] word;
      word = engine_data[e];
      engine_byte[e] = {word[13], word[10:0]};
    end
  end

  // hold two bytes per engine
  // Two entries let the ready toward the engine come from a register at full rate.
  assign push = engine_valid & engine_ready;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      count <= '0;
      engine_ready <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        logic [1:0] count_next;
        count_next = count[e] + {1'b0, push[e]} - {1'b0, pop[e]};
        count[e] <= count_next;
        engine_ready[e] <= count_next < 2'd2;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 4; e++) begin
      if (pop[e]) begin
        if (count[e] == 2'd2) begin
          first[e] <= second[e];
        end else begin
          first[e] <= engine_byte[e];
        end
      end else if (push[e] & (count[e] == 2'd0)) begin
        first[e] <= engine_byte[e];
      end
      if (push[e]) begin
        second[e] <= engine_byte[e];
      end
    end
  end

  // pick an engine round-robin
  always_comb begin
    found = 1'b0;
    pick = next_engine;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] candidate;
      candidate = next_engine + 2'(i);
      if (!found & (count[candidate] != 2'd0)) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  assign accept = found & !spare_valid;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      pop[e] = accept & (pick == 2'(e));
    end
  end

  // add the engine number to the channel
  always_comb begin
    logic [11:0] picked;
    picked = first[pick];
    byte_word = {2'd0, picked[11], pick, picked[10:0]};
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      next_engine <= '0;
    end else if (accept) begin
      next_engine <= pick + 2'd1;
    end
  end

  // drive the port from a register with a spare behind it
  // dec_ready only steers these registers, because a captured ready would arrive a cycle after its transfer.
  assign port_free = !dec_valid | dec_ready;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      dec_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (port_free) begin
      dec_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (port_free) begin
      dec_data <= spare_valid ? spare_data : byte_word;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept & !port_free) begin
      spare_data <= byte_word;
    end
  end

endmodule
