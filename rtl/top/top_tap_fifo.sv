// Tap word port and clock crossing

module top_tap_fifo (
  input  logic        clk_fe,
  input  logic        link_fe_reset_n,
  input  logic        engines_ready,
  input  logic        scan_en,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [60:0] tap_data,
  input  logic        clk_core,
  input  logic        link_core_reset_n,
  output logic        word_valid,
  output logic [60:0] word_data,
  input  logic        word_take
);

  localparam int DEPTH = 8;

  logic        input_valid;
  logic [60:0] input_data;
  logic        ready_seen;
  logic        write;
  logic [61*DEPTH-1:0] entries;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_fe;
  logic [3:0]  read_pointer_fe;
  logic [3:0]  used_next;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_core;
  logic        empty;
  logic        load;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // capture the port
  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      input_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      input_valid <= tap_valid;
      ready_seen <= tap_ready;
    end
  end

  always_ff @(posedge clk_fe) begin
    input_data <= tap_data;
  end

  assign write = input_valid & ready_seen;

  // write the entry through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [60:0] entry;

    tdfe_clock_gate u_gate (
      .clk         (clk_fe),
      .enable      (write & (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= input_data;
    end

    assign entries[61 * i +: 61] = entry;
  end

  assign write_pointer_next = write_pointer + {3'b000, write};

  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // bring the read pointer over
  tdfe_sync_clear #(
    .WIDTH (4)
  ) u_read_sync (
    .clk      (clk_fe),
    .reset_n  (link_fe_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_fe)
  );

  assign read_pointer_fe = from_gray(read_gray_fe);
  assign used_next = write_pointer_next - read_pointer_fe;

  // offer ready with room for the words in flight
  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      tap_ready <= 1'b0;
    end else begin
      tap_ready <= engines_ready & (used_next + {3'b000, tap_ready} <= 4'(DEPTH - 1));
    end
  end

  // bring the write pointer over
  tdfe_sync_clear #(
    .WIDTH (4)
  ) u_write_sync (
    .clk      (clk_core),
    .reset_n  (link_core_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // read into the word register
  assign empty = read_gray == write_gray_core;
  assign load = !empty & (!word_valid | word_take);
  assign read_pointer_next = read_pointer + {3'b000, load};

  always_ff @(posedge clk_core) begin
    if (!link_core_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      word_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      word_valid <= load | (word_valid & !word_take);
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      word_data <= entries[61 * read_pointer[2:0] +: 61];
    end
  end

endmodule
