// Best state from six modulo comparisons

module engine_best_state (
  input  logic        clk,
  input  logic        enable,
  input  logic [39:0] metrics,
  input  logic [3:0]  select,
  output logic [1:0]  best,
  output logic [1:0]  predecessor
);

  logic [5:0] le;
  logic [3:1] chosen;
  logic [1:0] best_next;

  // le(i, j): metric i minus metric j, as a signed 10-bit number, is at most 0
  function automatic logic at_most(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference[9] || difference == 10'd0;
  endfunction

  assign le[0] = at_most(metrics[9:0], metrics[19:10]);
  assign le[1] = at_most(metrics[9:0], metrics[29:20]);
  assign le[2] = at_most(metrics[9:0], metrics[39:30]);
  assign le[3] = at_most(metrics[19:10], metrics[29:20]);
  assign le[4] = at_most(metrics[19:10], metrics[39:30]);
  assign le[5] = at_most(metrics[29:20], metrics[39:30]);

  // combine the six results, state 0 when no other is chosen
  assign chosen[1] = !le[0] && le[3] && le[4];
  assign chosen[2] = !le[1] && !le[3] && le[5];
  assign chosen[3] = !le[2] && !le[4] && !le[5];

  assign best_next = {chosen[2] || chosen[3], chosen[1] || chosen[3]};

  // find the surviving predecessor
  always_ff @(posedge clk) begin
    if (enable) begin
      best <= best_next;
      predecessor <= {best_next[0], select[best_next]};
    end
  end

endmodule
