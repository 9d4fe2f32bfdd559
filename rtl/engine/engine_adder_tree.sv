// Tail adder tree and accumulator

module engine_adder_tree #(
  parameter int UNITS = 32
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                product_valid,
  input  logic                product_first,
  input  logic                product_last,
  input  logic                start,
  input  logic [UNITS*48-1:0] partials,
  input  logic [UNITS*3-1:0]  offsets,
  output logic signed [26:0]  tail
);

  localparam int WIDTH = 27;
  localparam int ROWS = 4 * UNITS;
  localparam int STAGE_ROWS = 8;

  // mark the bits that each unit's rows can set
  function automatic logic [ROWS*WIDTH-1:0] used_bits();
    logic [ROWS*WIDTH-1:0] used;
    used = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int i = 0; i < 3; i++) begin
        used[(4*u+i)*WIDTH +: WIDTH] = WIDTH'(16'hffff) << i;
      end
      used[(4*u+3)*WIDTH +: WIDTH] = WIDTH'(3'b111);
    end
    return used;
  endfunction

  // every row carries a bias of 2^15 at its weight, removed once a cycle
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(7 * UNITS * 32768);

  logic [ROWS*WIDTH-1:0]       rows;
  logic [STAGE_ROWS*WIDTH-1:0] reduced;
  logic [STAGE_ROWS*WIDTH-1:0] partial_rows;
  logic                        partial_valid;
  logic                        partial_first;
  logic                        partial_last;
  logic [2*WIDTH-1:0]          final_rows;
  logic [WIDTH-1:0]            accumulator;
  logic [WIDTH-1:0]            accumulator_next;

  // place the rows by weight
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int i = 0; i < 3; i++) begin
        rows[(4*u+i)*WIDTH +: WIDTH] = WIDTH'(partials[48*u+16*i +: 16]) << i;
      end
      rows[(4*u+3)*WIDTH +: WIDTH] = WIDTH'(offsets[3*u +: 3]);
    end
  end

  // reduce to eight rows
  engine_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH),
    .LIMIT (STAGE_ROWS),
    .USED  (used_bits())
  ) u_first (
    .rows    (rows),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    partial_rows <= reduced;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      partial_first <= product_first;
      partial_last <= product_last;
    end
  end

  // add the bias and the running sum
  engine_carry_save #(
    .ROWS  (STAGE_ROWS + 2),
    .WIDTH (WIDTH),
    .LIMIT (2)
  ) u_second (
    .rows    ({partial_rows, -BIAS, partial_first ? {WIDTH{1'b0}} : accumulator}),
    .reduced (final_rows)
  );

  assign accumulator_next = final_rows[WIDTH +: WIDTH] + final_rows[0 +: WIDTH];

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      accumulator <= accumulator_next;
    end
  end

  // hold the finished tail, zero for a channel's start symbol
  always_ff @(posedge clk) begin
    if (partial_valid && partial_last) begin
      tail <= start ? 27'sd0 : accumulator_next;
    end
  end

endmodule
