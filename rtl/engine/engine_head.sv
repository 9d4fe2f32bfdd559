// Head feedback: shared sum, a_1 term and per-state terms

module engine_head (
  input  logic               clk,
  input  logic               scan_en,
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
  input  logic [3:0]         correction_select,
  input  logic [135:0]       survivors,
  input  logic               own12,
  input  logic               own24,
  input  logic               base_load,
  input  logic signed [15:0] sample,
  input  logic signed [26:0] tail,
  input  logic               stage1,
  input  logic               first_active,
  input  logic               stage2,
  output logic [63:0]        samples
);

  localparam int WIDTH = 28;

  // load the head taps at a burst start
  logic [24:1][15:0] head_tap;
  logic [15:0] tap1;
  logic [15:0] tap12;
  logic [15:0] tap24;

  logic head_clk;

  tdfe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int j = 1; j <= 24; j++) begin
      head_tap[j] <= head_data[16*(j-1) +: 16];
    end
  end

  assign tap1 = head_tap[1];
  assign tap12 = head_tap[12];
  assign tap24 = head_tap[24];

  // multiply a_1, a_12 and a_24 by 3, 5 and 7
  function automatic logic [56:0] odd_multiples(input logic [15:0] tap);
    logic signed [18:0] single;
    single = 19'(signed'(tap));
    return {(single <<< 3) - single, (single <<< 2) + single, (single <<< 1) + single};
  endfunction

  logic [18:0] multiple1 [4];
  logic [18:0] multiple12 [4];
  logic [18:0] multiple24 [4];

  always_ff @(posedge clk) begin
    {multiple1[3], multiple1[2], multiple1[1]} <= odd_multiples(tap1);
    {multiple12[3], multiple12[2], multiple12[1]} <= odd_multiples(tap12);
    {multiple24[3], multiple24[2], multiple24[1]} <= odd_multiples(tap24);
  end

  assign multiple1[0] = 19'(signed'(tap1));
  assign multiple12[0] = 19'(signed'(tap12));
  assign multiple24[0] = 19'(signed'(tap24));

  // split a level into sign and magnitude
  function automatic logic [2:0] magnitude_of(input logic [2:0] decision);
    return {~decision[2], decision[2] ? decision[1:0] : ~decision[1:0]};
  endfunction

  // shift in the tentative decisions
  logic ring_clk;

  tdfe_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_load || ring_insert),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= ring_load ? ring_data : {ring[68:0], ring_decision};
  end

  // sum the shared head, five taps a cycle
  localparam logic [WIDTH-1:0] SHARED_BIAS = WIDTH'(5 * 7 * 32768);

  logic                latched_follows;
  logic                use_follows;
  logic                lane_clk;
  logic [4:0][15:0]    lane_tap;
  logic [4:0][2:0]     lane_decision;
  logic                add_step;
  logic                add_first;
  logic [22*WIDTH-1:0] shared_rows;
  logic [2*WIDTH-1:0]  shared_reduced;
  logic [WIDTH-1:0]    shared_sum;
  logic [WIDTH-1:0]    shared_carry;

  // mark the bits that the lanes' rows can set, the bias and the sum use all
  function automatic logic [23*WIDTH-1:0] shared_bits();
    logic [23*WIDTH-1:0] used;
    used = '1;
    for (int i = 0; i < 5; i++) begin
      for (int r = 0; r < 3; r++) begin
        used[(4*i+r)*WIDTH +: WIDTH] = WIDTH'(16'hffff) << r;
      end
      used[(4*i+3)*WIDTH +: WIDTH] = WIDTH'(3'b111);
    end
    return used;
  endfunction

  // Keep the follow flag, which changes at the slot boundary. The symbol's
  // other flags hold until the next symbol is classified, after the last step.
  always_ff @(posedge clk) begin
    if (sum_step && sum_cycle == 3'd0) begin
      latched_follows <= sum_follows;
    end
  end

  assign use_follows = (sum_cycle == 3'd0) ? sum_follows : latched_follows;

  tdfe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (sum_step),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar i = 0; i < 5; i++) begin : g_lane
    logic [2:0]  newer;
    logic [2:0]  older;
    logic [4:0]  distance;
    logic        active;
    logic [15:0] tap;

    // The ring already holds d~[n-1] unless the symbol before is still in the loop.
    always_comb begin
      newer = ring[3*i +: 3];
      older = ring[3*(i+1) +: 3];
      for (int q = 1; q < 5; q++) begin
        if (sum_cycle == 3'(q)) begin
          newer = ring[3*((5*q+i) % 24) +: 3];
          older = ring[3*((5*q+i+1) % 24) +: 3];
        end
      end
    end

    // mask distances past the head, before the start or the decoder's own
    assign distance = 5'd2 + 5'(5 * sum_cycle) + 5'(i);
    assign active = distance <= 5'd24
                    && (sum_full || {4'd0, distance} <= sum_pointer)
                    && !(distance == 5'd12 && sum_own12)
                    && !(distance == 5'd24 && sum_own24);

    // select tap a_(2+5q+i) in step q
    always_comb begin
      tap = head_tap[2 + i];
      for (int q = 1; q < 5; q++) begin
        if (sum_cycle == 3'(q) && 2 + 5 * q + i <= 24) begin
          tap = head_tap[2 + 5 * q + i];
        end
      end
    end

    // prepare each lane a cycle ahead
    always_ff @(posedge lane_clk) begin
      lane_tap[i] <= active ? tap : 16'd0;
      lane_decision[i] <= use_follows ? newer : older;
    end
  end

  always_ff @(posedge clk) begin
    add_step <= sum_step;
    if (sum_step) begin
      add_first <= sum_cycle == 3'd0;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_shared
    logic [47:0] partial;
    logic [2:0]  offset;

    engine_tap_unit u_shared (
      .tap      (lane_tap[i]),
      .decision (lane_decision[i]),
      .active   (1'b1),
      .partial  (partial),
      .offset   (offset)
    );

    for (genvar r = 0; r < 3; r++) begin : g_row
      assign shared_rows[(4*i+r)*WIDTH +: WIDTH] = WIDTH'(partial[16*r +: 16]) << r;
    end
    assign shared_rows[(4*i+3)*WIDTH +: WIDTH] = WIDTH'(offset);
  end

  assign shared_rows[20*WIDTH +: WIDTH] = -SHARED_BIAS;
  assign shared_rows[21*WIDTH +: WIDTH] = add_first ? '0 : shared_sum;

  engine_carry_save #(
    .ROWS  (23),
    .WIDTH (WIDTH),
    .LIMIT (2),
    .USED  (shared_bits())
  ) u_shared_sum (
    .rows    ({add_first ? {WIDTH{1'b0}} : shared_carry, shared_rows}),
    .reduced (shared_reduced)
  );

  logic shared_clk;

  tdfe_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (add_step),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  always_ff @(posedge shared_clk) begin
    {shared_carry, shared_sum} <= shared_reduced;
  end

  // add each state's own terms, one a cycle
  logic signed [19:0] correction [4];
  logic [2:0]         near_code;
  logic [2:0]         far_code;
  logic [18:0]        near_magnitude;
  logic [18:0]        far_magnitude;
  logic               near_negative;
  logic               far_negative;
  logic [19:0]        near_row;
  logic [19:0]        far_row;
  logic [19:0]        sign_row;

  logic [5:0] own_entries;

  // pick the state's newest two entries, one select bit per state
  always_comb begin
    own_entries = '0;
    for (int q = 0; q < 4; q++) begin
      own_entries = own_entries | (survivors[34*q +: 6] & {6{correction_select[q]}});
    end
  end

  assign near_code = magnitude_of(own_entries[2:0]);
  assign far_code = magnitude_of(own_entries[5:3]);
  assign near_magnitude = own12 ? multiple12[near_code[1:0]] : multiple24[near_code[1:0]];
  assign far_magnitude = multiple24[far_code[1:0]];
  assign near_negative = (own12 || own24) && near_code[2];
  assign far_negative = own12 && own24 && far_code[2];

  // a negative term is its complement plus one
  assign near_row = (own12 || own24) ? (20'(signed'(near_magnitude)) ^ {20{near_negative}}) : 20'd0;
  assign far_row = (own12 && own24) ? (20'(signed'(far_magnitude)) ^ {20{far_negative}}) : 20'd0;
  assign sign_row = {18'd0, near_negative && far_negative, near_negative ^ far_negative};

  for (genvar q = 0; q < 4; q++) begin : g_correction
    logic               correction_clk;
    logic signed [19:0] term;

    tdfe_clock_gate u_correction_gate (
      .clk         (clk),
      .enable      (correction_step && correction_select[q]),
      .test_enable (scan_en),
      .gated_clk   (correction_clk)
    );

    always_ff @(posedge correction_clk) begin
      term <= (near_row ^ far_row ^ sign_row)
              + (((near_row & far_row) | (near_row & sign_row) | (far_row & sign_row)) << 1);
    end

    assign correction[q] = term;
  end

  // 64 y - T - H, both zero at the start symbol
  logic [WIDTH-1:0]   base;
  logic [WIDTH-1:0]   feedback;
  logic [2*WIDTH-1:0] base_reduced;

  // add the complements and three
  engine_carry_save #(
    .ROWS  (5),
    .WIDTH (WIDTH),
    .LIMIT (2)
  ) u_base (
    .rows    ({WIDTH'(sample) <<< 6, ~WIDTH'(tail), ~shared_sum, ~shared_carry, WIDTH'(3)}),
    .reduced (base_reduced)
  );

  logic base_clk;

  tdfe_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= base_reduced[WIDTH +: WIDTH] + base_reduced[0 +: WIDTH];
  end

  // subtract the a_1 term in loop cycle 1
  logic [2:0]       first_code;
  logic [WIDTH-1:0] first_term;
  logic             first_negative;

  assign first_code = magnitude_of(ring[2:0]);
  assign first_negative = first_active && !first_code[2];
  assign first_term = first_active ? (WIDTH'(signed'(multiple1[first_code[1:0]])) ^ {WIDTH{first_negative}}) : '0;

  logic feedback_clk;

  tdfe_clock_gate u_feedback_gate (
    .clk         (clk),
    .enable      (stage1),
    .test_enable (scan_en),
    .gated_clk   (feedback_clk)
  );

  always_ff @(posedge feedback_clk) begin
    feedback <= base + first_term + WIDTH'(first_negative);
  end

  // shift and saturate in loop cycle 2
  logic sample_clk;

  tdfe_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (stage2),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_sample
    logic signed [28:0] difference;
    logic signed [22:0] shifted;

    assign difference = 29'(signed'(feedback)) - 29'(correction[s]);
    assign shifted = 23'(difference >>> 6);

    always_ff @(posedge sample_clk) begin
      if (shifted > 23'sd32767) begin
        samples[16*s +: 16] <= 16'h7fff;
      end else if (shifted < -23'sd32768) begin
        samples[16*s +: 16] <= 16'h8000;
      end else begin
        samples[16*s +: 16] <= shifted[15:0];
      end
    end
  end

endmodule
