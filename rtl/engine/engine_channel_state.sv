// Per-channel position, segment and start state

module engine_channel_state (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        classify,
  input  logic [2:0]  classify_channel,
  input  logic        classify_first,
  input  logic [17:0] entry,
  input  logic [7:0]  cfg_dec_en,
  input  logic [7:0]  cfg_err_en,
  input  logic [2:0]  tail_channel,
  output logic [9:0]  tail_start,
  output logic        tail_full,
  input  logic [2:0]  row_channel,
  output logic [8:0]  row_pointer,
  output logic        symbol_process,
  output logic        symbol_start,
  output logic        symbol_data,
  output logic [3:0]  symbol_decoder,
  output logic [9:0]  symbol_position,
  output logic        symbol_own12,
  output logic        symbol_own24,
  output logic        symbol_first_segment,
  output logic        symbol_field_segment,
  output logic [8:0]  symbol_pointer,
  output logic        symbol_full,
  output logic        symbol_fresh,
  output logic        symbol_field_reset,
  output logic [15:0] symbol_sample,
  output logic        symbol_segment_mark,
  output logic        symbol_field_mark,
  output logic        symbol_dec_en,
  output logic        symbol_err_en,
  output logic        sts_symbol,
  output logic [2:0]  sts_symbol_channel,
  output logic        sts_restart,
  output logic [2:0]  sts_restart_channel
);

  localparam logic [9:0] LAST_POSITION = 10'd831;
  localparam logic [8:0] FULL_POINTER = 9'd279;

  logic        running [8];
  logic [9:0]  position [8];
  logic        field_segment [8];
  logic        previous_data [8];
  logic        first_segment [8];
  logic [1:0]  group [8];
  logic [3:0]  decoder [8];
  logic [8:0]  pointer [8];
  logic        full [8];
  logic [9:0]  next_start [8];
  logic        next_full [8];
  logic        data_seen [8];
  logic        first_data [8];
  logic        burst_dec_en;
  logic        burst_err_en;

  logic        segment_mark;
  logic        field_mark;
  logic [9:0]  expected;
  logic        lost;
  logic        start;
  logic        processed;
  logic [9:0]  position_now;
  logic        new_segment;
  logic        field_now;
  logic        previous_data_now;
  logic        first_now;
  logic        data_seen_now;
  logic        first_data_now;
  logic        field_reset_now;
  logic [1:0]  group_now;
  logic        data;
  logic [3:0]  decoder_now;
  logic [3:0]  decoder_next;
  logic [8:0]  pointer_now;
  logic        full_now;
  logic        dec_en_now;
  logic        err_en_now;

  assign segment_mark = entry[16];
  assign field_mark = entry[17];

  // check the position
  always_comb begin
    expected = (position[classify_channel] == LAST_POSITION) ? 10'd0 : position[classify_channel] + 10'd1;
    lost = running[classify_channel] && (segment_mark ? (expected != 10'd0) : (expected == 10'd0));
    start = (!running[classify_channel] || lost) && segment_mark && field_mark;
    processed = (running[classify_channel] && !lost) || start;
    position_now = start ? 10'd0 : expected;
    new_segment = processed && position_now == 10'd0;
  end

  // track the segment kind
  always_comb begin
    field_now = field_segment[classify_channel];
    previous_data_now = previous_data[classify_channel];
    first_now = first_segment[classify_channel];
    group_now = group[classify_channel];
    data_seen_now = data_seen[classify_channel];
    first_data_now = first_data[classify_channel];
    if (start) begin
      field_now = 1'b1;
      previous_data_now = 1'b0;
      first_now = 1'b1;
      group_now = 2'd2;
      data_seen_now = 1'b0;
      first_data_now = 1'b0;
    end else if (new_segment) begin
      field_now = field_mark;
      previous_data_now = !field_segment[classify_channel];
      first_now = 1'b0;
      if (field_mark) begin
        group_now = 2'd2;
        first_data_now = 1'b0;
      end else begin
        group_now = (group[classify_channel] == 2'd2) ? 2'd0 : group[classify_channel] + 2'd1;
        first_data_now = !data_seen[classify_channel];
        data_seen_now = 1'b1;
      end
    end
  end

  // number the decoder
  always_comb begin
    data = processed && !field_now && position_now >= 10'd4;

    // decoder k first steps at data index k after a field sync
    field_reset_now = data && !previous_data_now && position_now < 10'd16;
    decoder_now = (position_now == 10'd4) ? {group_now, 2'b00} : decoder[classify_channel];
    decoder_next = (decoder_now == 4'd11) ? 4'd0 : decoder_now + 4'd1;
    pointer_now = start ? 9'd0 : pointer[classify_channel] + 9'd1;
    full_now = !start && (full[classify_channel] || pointer[classify_channel] == FULL_POINTER);
    dec_en_now = classify_first ? cfg_dec_en[classify_channel] : burst_dec_en;
    err_en_now = classify_first ? cfg_err_en[classify_channel] : burst_err_en;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 8; c++) begin
        running[c] <= 1'b0;
      end
      burst_dec_en <= 1'b1;
      burst_err_en <= 1'b1;
    end else if (classify) begin
      running[classify_channel] <= processed;
      burst_dec_en <= dec_en_now;
      burst_err_en <= err_en_now;
    end
  end

  // keep each channel's state, written when one of its symbols is processed
  localparam int KEPT = 42;

  logic [KEPT-1:0] kept_next;

  assign kept_next = {position_now, field_now, previous_data_now, first_now, group_now,
                      data ? decoder_next : decoder[classify_channel], pointer_now, full_now,
                      {1'b0, pointer_now} - 10'd24, full_now || pointer_now == FULL_POINTER,
                      data_seen_now, first_data_now};

  for (genvar c = 0; c < 8; c++) begin : g_channel
    localparam logic [2:0] CHANNEL = c;

    logic            kept_clk;
    logic [KEPT-1:0] kept;

    tdfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (classify && processed && classify_channel == CHANNEL)),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      kept <= reset ? '0 : kept_next;
    end

    assign {position[c], field_segment[c], previous_data[c], first_segment[c], group[c], decoder[c],
            pointer[c], full[c], next_start[c], next_full[c], data_seen[c], first_data[c]} = kept;
  end

  // describe the symbol
  logic symbol_clk;

  tdfe_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (classify),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_process <= processed;
    symbol_start <= start;
    symbol_data <= data;
    symbol_decoder <= decoder_now;
    symbol_position <= position_now;
    symbol_own12 <= data && (position_now >= 10'd16 || (position_now < 10'd12 && previous_data_now));
    symbol_own24 <= data && (position_now >= 10'd28 || (position_now < 10'd24 && previous_data_now));
    symbol_first_segment <= first_now;
    symbol_field_segment <= field_now;
    symbol_pointer <= pointer_now;
    symbol_full <= full_now;
    symbol_fresh <= field_reset_now && first_data_now;
    symbol_field_reset <= field_reset_now;
    symbol_sample <= entry[15:0];
    symbol_segment_mark <= segment_mark;
    symbol_field_mark <= field_mark;
    symbol_dec_en <= dec_en_now;
    symbol_err_en <= err_en_now;
  end

  // pulse the status outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_symbol <= 1'b0;
      sts_restart <= 1'b0;
    end else begin
      sts_symbol <= classify;
      sts_restart <= classify && lost;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_symbol_channel <= '0;
      sts_restart_channel <= '0;
    end else if (classify) begin
      sts_symbol_channel <= classify_channel;
      sts_restart_channel <= classify_channel;
    end
  end

  // look up the next tail start
  assign tail_start = next_start[tail_channel];
  assign tail_full = next_full[tail_channel];
  assign row_pointer = pointer[row_channel];

endmodule
