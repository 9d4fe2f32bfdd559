// Carry-save reduction of rows

module engine_carry_save #(
  parameter int                     ROWS = 3,
  parameter int                     WIDTH = 8,
  parameter int                     LIMIT = 2,
  parameter logic [ROWS*WIDTH-1:0] USED = '1
) (
  input  logic [ROWS*WIDTH-1:0]  rows,
  output logic [LIMIT*WIDTH-1:0] reduced
);

  // turn three rows into two
  function automatic int after(input int count);
    return count - count / 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > LIMIT) begin
      count = after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL = count_at(LEVELS);

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = count_at(l);

    logic [COUNT*WIDTH-1:0] level_rows;

    // bits that the caller never sets are constant zero here, where synthesis sees them
    if (l == 0) begin : g_input
      assign level_rows = rows & USED;
    end else begin : g_reduce
      localparam int BEFORE = count_at(l - 1);
      localparam int GROUPS = BEFORE / 3;

      for (genvar t = 0; t < GROUPS; t++) begin : g_triple
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].level_rows[(3*t)*WIDTH +: WIDTH];
        assign b = g_level[l-1].level_rows[(3*t+1)*WIDTH +: WIDTH];
        assign c = g_level[l-1].level_rows[(3*t+2)*WIDTH +: WIDTH];
        assign level_rows[(2*t)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign level_rows[(2*t+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar p = 0; p < BEFORE - 3 * GROUPS; p++) begin : g_pass
        assign level_rows[(2*GROUPS+p)*WIDTH +: WIDTH] = g_level[l-1].level_rows[(3*GROUPS+p)*WIDTH +: WIDTH];
      end
    end
  end

  for (genvar k = 0; k < LIMIT; k++) begin : g_output
    if (k < FINAL) begin : g_row
      assign reduced[k*WIDTH +: WIDTH] = g_level[LEVELS].level_rows[k*WIDTH +: WIDTH];
    end else begin : g_zero
      assign reduced[k*WIDTH +: WIDTH] = '0;
    end
  end

endmodule
