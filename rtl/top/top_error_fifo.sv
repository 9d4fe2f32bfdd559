// Error record FIFO of one engine

module top_error_fifo (
  input  logic        clk_core,
  input  logic        link_core_reset_n,
  input  logic        engine_valid,
  output logic        engine_ready,
  input  logic [31:0] engine_data,
  input  logic        clk_fe,
  input  logic        link_fe_reset_n,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_take
);

  logic        write_valid;
  logic        write_valid_next;
  logic [24:0] write_record;
  logic [7:0]  write_pointer;
  logic [7:0]  write_pointer_next;
  logic [7:0]  write_gray;
  logic [7:0]  read_gray_core;
  logic [7:0]  read_pointer_core;
  logic [7:0]  used_next;
  logic [7:0]  read_pointer;
  logic [7:0]  read_pointer_next;
  logic [7:0]  read_gray;
  logic [7:0]  write_gray_fe;
  logic        empty;
  logic        read;
  logic [63:0] read_word;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // register the engine's record
  assign write_valid_next = engine_valid & engine_ready;

  always_ff @(posedge clk_core) begin
    if (!link_core_reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  // The engine drives record bits 24 to 0 and ties the rest to zero, so only those are kept.
  always_ff @(posedge clk_core) begin
    write_record <= engine_data[24:0];
  end

  // advance the write pointer
  assign write_pointer_next = write_pointer + {7'd0, write_valid};

  always_ff @(posedge clk_core) begin
    if (!link_core_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // bring the read pointer over
  tdfe_sync_clear #(
    .WIDTH (8)
  ) u_read_sync (
    .clk      (clk_core),
    .reset_n  (link_core_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  assign read_pointer_core = from_gray(read_gray_core);
  assign used_next = write_pointer_next + {7'd0, write_valid_next} - read_pointer_core;

  // offer ready with room for the record in flight
  always_ff @(posedge clk_core) begin
    if (!link_core_reset_n) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= used_next <= 8'd127;
    end
  end

  tdfe_regfile_128x64 u_records (
    .write_clk     (clk_core),
    .write_enable  (write_valid),
    .write_address (write_pointer[6:0]),
    .write_data    ({39'd0, write_record}),
    .write_mask    ({39'd0, {25{1'b1}}}),
    .read_clk      (clk_fe),
    .read_enable   (read),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word)
  );

  // bring the write pointer over
  tdfe_sync_clear #(
    .WIDTH (8)
  ) u_write_sync (
    .clk      (clk_fe),
    .reset_n  (link_fe_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_fe)
  );

  // The macro's output register holds the head record.
  assign empty = read_gray == write_gray_fe;
  assign read = !empty & (!head_valid | head_take);
  assign read_pointer_next = read_pointer + {7'd0, read};

  always_ff @(posedge clk_fe) begin
    if (!link_fe_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      head_valid <= read | (head_valid & !head_take);
    end
  end

  assign head_data = {7'd0, read_word[24:0]};

endmodule
