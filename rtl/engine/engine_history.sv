// History decisions of the tail

module engine_history (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        clear_enable,
  input  logic [6:0]  clear_address,
  input  logic        tail_read,
  input  logic [2:0]  tail_step,
  input  logic [2:0]  tail_channel,
  input  logic [9:0]  tail_start,
  input  logic        tail_full,
  input  logic        row_read,
  input  logic        row_second,
  input  logic [2:0]  row_channel,
  input  logic [8:0]  row_pointer,
  input  logic        write_enable,
  input  logic [2:0]  write_channel,
  input  logic [8:0]  write_pointer,
  input  logic [2:0]  write_decision,
  output logic [95:0] window,
  output logic [31:0] window_active
);

  logic [95:0] newest_rows [2];
  logic        owner_valid;
  logic [2:0]  owner;
  logic        row_load;
  logic [8:0]  row_newest;
  logic [3:0]  read_row;
  logic [6:0]  read_address;
  logic        read_enable;
  logic [63:0] read_data [2];
  logic [8:0]  write_position;
  logic [4:0]  write_lane;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [1:0]  write_select;

  // tag the reads
  logic        read_tail_tag;
  logic        read_row_tag;
  logic [2:0]  read_step_tag;
  logic [4:0]  read_offset_tag;
  logic        read_parity_tag;
  logic [9:0]  read_start_tag;
  logic        read_full_tag;
  logic        capture_tail;
  logic        capture_row;
  logic [2:0]  capture_step;
  logic [4:0]  capture_offset;
  logic        capture_parity;
  logic [9:0]  capture_start;
  logic        capture_full;
  logic [95:0] capture;
  logic [95:0] capture_previous;

  // skip loads of rows already held
  assign row_load = row_read && !(owner_valid && owner == row_channel);

  always_ff @(posedge clk) begin
    if (reset) begin
      owner_valid <= 1'b0;
      owner <= '0;
    end else if (row_load && row_second) begin
      owner_valid <= 1'b1;
      owner <= row_channel;
    end
  end

  // addresses: the window of cycle c ends at row R0 - c
  assign row_newest = row_pointer - 9'd12;

  always_comb begin
    if (row_load) begin
      read_row = row_newest[8:5] - {3'd0, row_second};
      read_address = {row_channel, read_row};
    end else begin
      read_row = tail_start[8:5] - 4'd1 - {1'b0, tail_step};
      read_address = {tail_channel, read_row};
    end
  end

  assign read_enable = tail_read || row_load;

  // write twelve symbols back
  assign write_position = write_pointer - 9'd12;
  assign write_lane = write_position[4:0];

  always_comb begin
    if (clear_enable) begin
      write_address = clear_address;
      write_data = '0;
      write_mask = '1;
      write_select = 2'b11;
    end else begin
      write_address = {write_channel, write_position[8:5]};
      for (int k = 0; k < 16; k++) begin
        write_mask[3*k +: 3] = {3{write_lane[3:0] == 4'(k)}};
        write_data[3*k +: 3] = write_decision;
      end
      write_mask[63:48] = '0;
      write_data[63:48] = '0;
      write_select = write_enable ? (write_lane[4] ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tdfe_regfile_128x64 u_regfile (
      .write_clk     (clk),
      .write_enable  (write_select[m]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[m])
    );
  end

  // tag the read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      read_tail_tag <= 1'b0;
      read_row_tag <= 1'b0;
      capture_tail <= 1'b0;
      capture_row <= 1'b0;
    end else begin
      read_tail_tag <= tail_read && !row_load;
      read_row_tag <= row_load;
      capture_tail <= read_tail_tag;
      capture_row <= read_row_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_step_tag <= tail_step;
      read_offset_tag <= tail_start[4:0];
      read_parity_tag <= row_load ? read_row[0] : tail_start[5];
      read_start_tag <= tail_start;
      read_full_tag <= tail_full;
    end
  end

  // capture the row, the macro holds its output between reads
  always_ff @(posedge clk) begin
    capture <= {read_data[1][47:0], read_data[0][47:0]};
  end

  always_ff @(posedge clk) begin
    if (read_tail_tag || read_row_tag) begin
      capture_step <= read_step_tag;
      capture_offset <= read_offset_tag;
      capture_parity <= read_parity_tag;
      capture_start <= read_start_tag;
      capture_full <= read_full_tag;
    end
  end

  logic previous_clk;

  tdfe_clock_gate u_previous (
    .clk         (clk),
    .enable      (read_tail_tag),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    capture_previous <= capture;
  end

  // keep the two newest rows
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 32; k++) begin
        if (capture_row && capture_parity == r[0]) begin
          newest_rows[r][3*k +: 3] <= capture[3*k +: 3];
        end else if (write_enable && !clear_enable && owner_valid && owner == write_channel
                     && write_position[5] == r[0] && write_lane == 5'(k)) begin
          newest_rows[r][3*k +: 3] <= write_decision;
        end
      end
    end
  end

  // window: decision u of cycle c is at position p - 25 - 32c - u
  logic [191:0]       span;
  logic [188:0]       shift32;
  logic [140:0]       shift16;
  logic [116:0]       shift8;
  logic [104:0]       shift4;
  logic [98:0]        shift2;
  logic [95:0]        shift1;
  logic [95:0]        window_next;
  logic signed [10:0] active_limit;
  logic [31:0]        active_next;

  assign span = (capture_step == 3'd0) ? {newest_rows[capture_parity], capture} : {capture_previous, capture};

  // shift the two rows by lanes
  assign shift32 = span[191:3];
  assign shift16 = capture_offset[4] ? shift32[48 +: 141] : shift32[0 +: 141];
  assign shift8 = capture_offset[3] ? shift16[24 +: 117] : shift16[0 +: 117];
  assign shift4 = capture_offset[2] ? shift8[12 +: 105] : shift8[0 +: 105];
  assign shift2 = capture_offset[1] ? shift4[6 +: 99] : shift4[0 +: 99];
  assign shift1 = capture_offset[0] ? shift2[3 +: 96] : shift2[0 +: 96];

  always_comb begin
    for (int u = 0; u < 32; u++) begin
      window_next[3*u +: 3] = shift1[3*(31-u) +: 3];
    end
  end

  // mask decisions before the start
  assign active_limit = signed'({capture_start[9], capture_start}) - signed'({3'b000, capture_step, 5'b00000});

  always_comb begin
    for (int u = 0; u < 32; u++) begin
      if (capture_full || active_limit > 11'sd30) begin
        active_next[u] = 1'b1;
      end else if (active_limit[10]) begin
        active_next[u] = 1'b0;
      end else begin
        active_next[u] = active_limit[4:0] >= 5'(u);
      end
    end
  end

  logic window_clk;

  tdfe_clock_gate u_window (
    .clk         (clk),
    .enable      (capture_tail),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
    window_active <= active_next;
  end

endmodule
