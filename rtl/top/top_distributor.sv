// Symbol distributor

module top_distributor (
  input  logic             clk_fe,
  input  logic             link_fe_reset_n,
  input  logic             engines_ready,
  input  logic             scan_en,
  input  logic             sym_valid,
  output logic             sym_ready,
  input  logic [22:0]      sym_data,
  input  logic [3:0][7:0]  engine_space,
  output logic [3:0]       engine_valid,
  output logic [3:0][20:0] engine_data
);

  localparam int DEPTH = 4;

  logic                  input_valid;
  logic [22:0]           input_data;
  logic                  ready_seen;
  logic                  arriving;
  logic [22:0]           queue [DEPTH];
  logic [1:0]            head;
  logic [1:0]            tail;
  logic [2:0]            count;
  logic [2:0]            count_next;
  logic [22:0]           head_data;
  logic [31:0]           space;
  logic                  dispatch;
  logic [3:0]            send;
  logic [2:0]            remaining;
  logic [22:0]           next_data;
  logic                  next_dispatch;

  // capture the port
  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      input_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      input_valid <= sym_valid;
      ready_seen <= sym_ready;
    end
  end

  always_ff @(posedge clk_fe) begin
    input_data <= sym_data;
  end

  assign arriving = input_valid & ready_seen;

  // register engine space
  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      space <= '0;
    end else begin
      space <= engine_space;
    end
  end

  // decide the next dispatch early
  // The send flags drive the engines' clock gates straight from flops, because those gates take an early clock at
  // the far end of the strip. The dispatch flag repeats their OR beside the queue pointers.
  assign head_data = queue[head];
  assign remaining = count - {2'b00, dispatch};
  assign next_data = (remaining == 3'd0) ? input_data : queue[head + {1'b0, dispatch}];
  assign next_dispatch = (count_next != 3'd0) & space[next_data[20:16]];

  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      dispatch <= 1'b0;
      send <= '0;
    end else begin
      dispatch <= next_dispatch;
      for (int e = 0; e < 4; e++) begin
        send[e] <= next_dispatch & (next_data[20:19] == 2'(e));
      end
    end
  end

  // store arriving symbols
  always_ff @(posedge clk_fe) begin
    if (arriving) begin
      queue[tail] <= input_data;
    end
  end

  assign count_next = count + {2'b00, arriving} - {2'b00, dispatch};

  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + {1'b0, dispatch};
      tail <= tail + {1'b0, arriving};
      count <= count_next;
    end
  end

  // offer ready with room for the words in flight
  // A word may already sit in the capture register and another may be taken in the next cycle.
  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= engines_ready & ({1'b0, count_next} + {3'b000, sym_ready} <= 4'(DEPTH - 1));
    end
  end

  // drive one register stage per engine
  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= send;
    end
  end

  // Each engine's data register is clocked only for its own symbols, which also keeps the four copies apart.
  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic        gated_clk;
    logic [20:0] data;

    tdfe_clock_gate u_gate (
      .clk         (clk_fe),
      .enable      (send[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= {head_data[22:21], head_data[18:0]};
    end

    assign engine_data[e] = data;
  end

endmodule
