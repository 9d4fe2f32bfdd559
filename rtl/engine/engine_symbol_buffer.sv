// Two-clock symbol FIFOs of the eight channels

module engine_symbol_buffer (
  input  logic        scan_en,
  input  logic        clk_fe,
  input  logic        rst_link_fe_n,
  input  logic        sym_valid,
  input  logic [20:0] sym_data,
  output logic [7:0]  sym_space,
  input  logic        clk_core,
  input  logic        rst_link_core_n,
  input  logic        ready,
  input  logic        read,
  input  logic [2:0]  read_channel,
  output logic [17:0] entry,
  output logic [55:0] occupancy
);

  // leave room for eight more entries
  localparam logic [6:0] SPACE_LIMIT = 7'd88;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [4:0]  read_word [8];
  logic [1:0]  read_lane [8];
  logic [6:0]  read_count [8];
  logic [55:0] read_gray;

  // write the entries
  logic [2:0]  write_channel;
  logic [4:0]  write_word [8];
  logic [1:0]  write_lane [8];
  logic [6:0]  write_count [8];
  logic [55:0] write_gray;
  logic [55:0] read_gray_fe;
  logic        ready_fe;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // register the symbols at the port
  logic        symbol_valid;
  logic [20:0] symbol_data;

  always_ff @(posedge clk_fe) begin
    if (!rst_link_fe_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= sym_valid;
    end
  end

  always_ff @(posedge clk_fe) begin
    symbol_data <= sym_data;
  end

  assign write_channel = symbol_data[18:16];
  // place the entry in its lane
  assign write_data = {10'd0, {3{symbol_data[20:19], symbol_data[15:0]}}};

  always_comb begin
    write_mask = '0;
    for (int l = 0; l < 3; l++) begin
      write_mask[18*l +: 18] = {18{write_lane[write_channel] == 2'(l)}};
    end
  end

  // advance each channel's write pointers
  for (genvar c = 0; c < 8; c++) begin : g_write
    localparam logic [2:0] CHANNEL = c;

    logic       pointer_clk;
    logic [4:0] word;
    logic [1:0] lane;
    logic [6:0] count;
    logic [6:0] gray;

    tdfe_clock_gate u_gate (
      .clk         (clk_fe),
      .enable      (!rst_link_fe_n || (symbol_valid && write_channel == CHANNEL)),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_link_fe_n) begin
        word <= '0;
        lane <= '0;
        count <= '0;
        gray <= '0;
      end else begin
        word <= (lane == 2'd2) ? word + 5'd1 : word;
        lane <= (lane == 2'd2) ? 2'd0 : lane + 2'd1;
        count <= count + 7'd1;
        gray <= to_gray(count + 7'd1);
      end
    end

    assign write_word[c] = word;
    assign write_lane[c] = lane;
    assign write_count[c] = count;
    assign write_gray[7*c +: 7] = gray;
  end

  tdfe_sync_clear #(.WIDTH(57)) u_sync_fe (
    .clk      (clk_fe),
    .reset_n  (rst_link_fe_n),
    .data_in  ({ready, read_gray}),
    .data_out ({ready_fe, read_gray_fe})
  );

  always_ff @(posedge clk_fe) begin
    if (!rst_link_fe_n) begin
      sym_space <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        sym_space[c] <= ready_fe && (write_count[c] - from_gray(read_gray_fe[7*c +: 7])) <= SPACE_LIMIT;
      end
    end
  end

  // store channels 0 to 3 in the first macro
  logic [63:0] read_data [2];
  logic [6:0]  read_address;

  assign read_address = {read_channel[1:0], read_word[read_channel]};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tdfe_regfile_128x64 u_regfile (
      .write_clk     (clk_fe),
      .write_enable  (symbol_valid && write_channel[2] == m[0]),
      .write_address ({write_channel[1:0], write_word[write_channel]}),
      .write_data    (write_data),
      .write_mask    (write_mask),
      .read_clk      (clk_core),
      .read_enable   (read && read_channel[2] == m[0]),
      .read_address  (read_address),
      .read_data     (read_data[m])
    );
  end

  // read the entries
  logic [55:0] write_gray_core;
  logic        read_tag;
  logic        read_macro_tag;
  logic [1:0]  read_lane_tag;
  logic [63:0] read_word_data;

  always_ff @(posedge clk_core) begin
    if (!rst_link_core_n) begin
      read_tag <= 1'b0;
    end else begin
      read_tag <= read;
    end
  end

  // advance each channel's read pointers
  for (genvar c = 0; c < 8; c++) begin : g_read
    localparam logic [2:0] CHANNEL = c;

    logic       pointer_clk;
    logic [4:0] word;
    logic [1:0] lane;
    logic [6:0] count;
    logic [6:0] gray;

    tdfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (!rst_link_core_n || (read && read_channel == CHANNEL)),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_link_core_n) begin
        word <= '0;
        lane <= '0;
        count <= '0;
        gray <= '0;
      end else begin
        word <= (lane == 2'd2) ? word + 5'd1 : word;
        lane <= (lane == 2'd2) ? 2'd0 : lane + 2'd1;
        count <= count + 7'd1;
        gray <= to_gray(count + 7'd1);
      end
    end

    assign read_word[c] = word;
    assign read_lane[c] = lane;
    assign read_count[c] = count;
    assign read_gray[7*c +: 7] = gray;
  end

  always_ff @(posedge clk_core) begin
    if (read) begin
      read_macro_tag <= read_channel[2];
      read_lane_tag <= read_lane[read_channel];
    end
  end

  // capture the entry after the read
  assign read_word_data = read_data[read_macro_tag];

  always_ff @(posedge clk_core) begin
    if (read_tag) begin
      case (read_lane_tag)
        2'd0:    entry <= read_word_data[17:0];
        2'd1:    entry <= read_word_data[35:18];
        default: entry <= read_word_data[53:36];
      endcase
    end
  end

  tdfe_sync_clear #(.WIDTH(56)) u_sync_core (
    .clk      (clk_core),
    .reset_n  (rst_link_core_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // Count the buffered entries. A read shows one cycle late, well before the
  // next burst choice, which comes six cycles after the slot's read.
  always_ff @(posedge clk_core) begin
    if (!rst_link_core_n) begin
      occupancy <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        occupancy[7*c +: 7] <= from_gray(write_gray_core[7*c +: 7]) - read_count[c];
      end
    end
  end

endmodule
