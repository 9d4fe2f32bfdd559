// Head feedback: shared sum, a_1 term and per-state terms

module engine_head (
  input  logic               clk,
  input  logic               reset,
  input  logic               head_load,
  input  logic [383:0]       head_data,
  input  logic               ring_load,
  input  logic [71:0]        ring_data,
  input  logic               ring_insert,
  input  logic [2:0]         ring_decision,
  output logic [71:0]        ring,
  input  logic               sum_step,
  input  logic [2:0]         sum_cycle,
  input  logic               sum_follows,
  input  logic [8:0]         sum_pointer,
  input  logic               sum_full,
  input  logic               sum_own12,
  input  logic               sum_own24,
  input  logic               correction_step,
  input  logic               correction_sum,
  input  logic [191:0]       survivors,
  input  logic               own12,
  input  logic               own24,
  input  logic               base_load,
  input  logic signed [15:0] sample,
  input  logic               start,
  input  logic signed [26:0] tail,
  input  logic               stage1,
  input  logic               first_active,
  input  logic               stage2,
  output logic [63:0]        samples
);

  logic signed [15:0] head_tap [1:24];
  logic [18:0]        multiple [8];
  logic signed [18:0] shared_product [5];
  logic               shared_valid;
  logic               shared_first;
  logic signed [23:0] shared_sum;
  logic signed [23:0] shared_total;
  logic signed [18:0] near_product [4];
  logic signed [18:0] far_product [4];
  logic signed [19:0] correction [4];
  logic signed [27:0] base;
  logic signed [27:0] feedback;

  // head taps, loaded when a burst starts
  always_ff @(posedge clk) begin
    if (head_load) begin
      for (int j = 1; j <= 24; j++) begin
        head_tap[j] <= head_data[16*(j-1) +: 16];
      end
    end
  end

  // eight multiples of -a_1 for the loop, since L(7 - x) = -L(x)
  for (genvar x = 0; x < 8; x++) begin : g_multiple
    engine_tap_unit u_multiple (
      .clk      (clk),
      .enable   (1'b1),
      .tap      (head_tap[1]),
      .decision (3'(7 - x)),
      .active   (1'b1),
      .product  (multiple[x])
    );
  end

  // tentative decisions, newest first
  always_ff @(posedge clk) begin
    if (ring_load) begin
      ring <= ring_data;
    end else if (ring_insert) begin
      ring <= {ring[68:0], ring_decision};
    end
  end

  // shared head sum, five taps a cycle
  logic               latched_follows;
  logic [8:0]         latched_pointer;
  logic               latched_full;
  logic               latched_own12;
  logic               latched_own24;
  logic               use_follows;
  logic [8:0]         use_pointer;
  logic               use_full;
  logic               use_own12;
  logic               use_own24;

  always_ff @(posedge clk) begin
    if (sum_step && sum_cycle == 3'd0) begin
      latched_follows <= sum_follows;
      latched_pointer <= sum_pointer;
      latched_full <= sum_full;
      latched_own12 <= sum_own12;
      latched_own24 <= sum_own24;
    end
  end

  assign use_follows = (sum_cycle == 3'd0) ? sum_follows : latched_follows;
  assign use_pointer = (sum_cycle == 3'd0) ? sum_pointer : latched_pointer;
  assign use_full = (sum_cycle == 3'd0) ? sum_full : latched_full;
  assign use_own12 = (sum_cycle == 3'd0) ? sum_own12 : latched_own12;
  assign use_own24 = (sum_cycle == 3'd0) ? sum_own24 : latched_own24;

  // the ring already holds d~[n-1] unless the symbol before is still in the loop
  for (genvar i = 0; i < 5; i++) begin : g_shared
    logic [4:0]         distance;
    logic [4:0]         ring_index;
    logic signed [15:0] tap;
    logic               active;

    assign distance = 5'd2 + 5'(5 * sum_cycle) + 5'(i);
    assign ring_index = (distance <= 5'd24) ? distance - (use_follows ? 5'd2 : 5'd1) : 5'd0;
    assign tap = (distance <= 5'd24) ? head_tap[distance] : 16'sd0;
    assign active = distance <= 5'd24
                    && (use_full || {4'd0, distance} <= use_pointer)
                    && !(distance == 5'd12 && use_own12)
                    && !(distance == 5'd24 && use_own24);

    engine_tap_unit u_shared (
      .clk      (clk),
      .enable   (sum_step),
      .tap      (tap),
      .decision (ring[3*ring_index +: 3]),
      .active   (active),
      .product  (shared_product[i])
    );
  end

  always_ff @(posedge clk) begin
    if (sum_step) begin
      shared_first <= sum_cycle == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shared_valid <= 1'b0;
    end else begin
      shared_valid <= sum_step;
    end
  end

  always_comb begin
    shared_total = shared_first ? 24'sd0 : shared_sum;
    for (int i = 0; i < 5; i++) begin
      shared_total = shared_total + 24'(shared_product[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (shared_valid) begin
      shared_sum <= shared_total;
    end
  end

  // per-state terms from each state's own survivor
  for (genvar s = 0; s < 4; s++) begin : g_state
    engine_tap_unit u_near (
      .clk      (clk),
      .enable   (correction_step),
      .tap      (own12 ? head_tap[12] : head_tap[24]),
      .decision (survivors[48*s +: 3]),
      .active   (own12 || own24),
      .product  (near_product[s])
    );

    engine_tap_unit u_far (
      .clk      (clk),
      .enable   (correction_step),
      .tap      (head_tap[24]),
      .decision (survivors[48*s+3 +: 3]),
      .active   (own12 && own24),
      .product  (far_product[s])
    );

    always_ff @(posedge clk) begin
      if (correction_sum) begin
        correction[s] <= 20'(near_product[s]) + 20'(far_product[s]);
      end
    end
  end

  // 64 y - T - H, with T and H zero at the start symbol
  always_ff @(posedge clk) begin
    if (base_load) begin
      base <= (28'(sample) <<< 6) - (start ? 28'sd0 : 28'(tail)) - 28'(shared_sum);
    end
  end

  // loop cycle 1: the a_1 term, subtracted like the rest of the head
  always_ff @(posedge clk) begin
    if (stage1) begin
      feedback <= base + (first_active ? 28'(signed'(multiple[ring[2:0]])) : 28'sd0);
    end
  end

  // loop cycle 2: per-state samples, floor shift and saturation
  for (genvar s = 0; s < 4; s++) begin : g_sample
    logic signed [28:0] difference;
    logic signed [22:0] shifted;

    assign difference = 29'(feedback) - 29'(correction[s]);
    assign shifted = 23'(difference >>> 6);

    always_ff @(posedge clk) begin
      if (stage2) begin
        if (shifted > 23'sd32767) begin
          samples[16*s +: 16] <= 16'h7fff;
        end else if (shifted < -23'sd32768) begin
          samples[16*s +: 16] <= 16'h8000;
        end else begin
          samples[16*s +: 16] <= shifted[15:0];
        end
      end
    end
  end

endmodule
