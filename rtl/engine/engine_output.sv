// Error record and decoded byte queues

module engine_output (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_link,
  input  logic        reset_core,
  input  logic        issue,
  input  logic        retire,
  input  logic        error_push,
  input  logic [24:0] error_record,
  input  logic        byte_push,
  input  logic [11:0] byte_word,
  output logic        space,
  output logic        err_valid,
  input  logic        err_ready,
  output logic [31:0] err_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [15:0] dec_data
);

  localparam int DEPTH = 4;

  logic [24:0] error_entry [DEPTH];
  logic [2:0]  error_count;
  logic [11:0] byte_entry [DEPTH];
  logic [2:0]  byte_count;
  logic [1:0]  pending;
  logic        error_pop;
  logic        byte_pop;
  logic [2:0]  error_count_next;
  logic [2:0]  byte_count_next;

  // count symbols still in the loop
  always_ff @(posedge clk) begin
    if (reset_link) begin
      pending <= '0;
    end else begin
      pending <= pending + 2'(issue) - 2'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_link) begin
      space <= 1'b0;
    end else begin
      space <= 3'(error_count_next) + 3'(pending) < 3'(DEPTH) && 3'(byte_count_next) + 3'(pending) < 3'(DEPTH);
    end
  end

  // queue the error records
  assign error_pop = err_valid && err_ready;
  assign error_count_next = error_count + 3'(error_push) - 3'(error_pop);

  always_ff @(posedge clk) begin
    if (reset_link) begin
      error_count <= '0;
      err_valid <= 1'b0;
    end else begin
      error_count <= error_count_next;
      err_valid <= error_count_next != 3'd0;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_error
    localparam logic [2:0] INDEX = i;
    localparam logic       SHIFTS = i < DEPTH - 1;

    logic        entry_clk;
    logic        load;
    logic [24:0] entry;

    assign load = error_push && INDEX == error_count - 3'(error_pop);

    tdfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || (error_pop && SHIFTS)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (SHIFTS) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry <= load ? error_record : error_entry[i+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry <= error_record;
      end
    end

    assign error_entry[i] = entry;
  end

  assign err_data = {5'd0, 2'd0, error_entry[0]};

  // byte queue, kept over a reset of the front-end domain
  assign byte_pop = dec_valid && dec_ready;
  assign byte_count_next = byte_count + 3'(byte_push) - 3'(byte_pop);

  always_ff @(posedge clk) begin
    if (reset_core) begin
      byte_count <= '0;
      dec_valid <= 1'b0;
    end else begin
      byte_count <= byte_count_next;
      dec_valid <= byte_count_next != 3'd0;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_byte
    localparam logic [2:0] INDEX = i;
    localparam logic       SHIFTS = i < DEPTH - 1;

    logic        entry_clk;
    logic        load;
    logic [11:0] entry;

    assign load = byte_push && INDEX == byte_count - 3'(byte_pop);

    tdfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || (byte_pop && SHIFTS)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (SHIFTS) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry <= load ? byte_word : byte_entry[i+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry <= byte_word;
      end
    end

    assign byte_entry[i] = entry;
  end

  assign dec_data = {2'd0, byte_entry[0][11], 2'd0, byte_entry[0][10:0]};

endmodule
