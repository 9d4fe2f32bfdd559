// Event counters of one engine's eight channels

module top_channel_counters #(
  parameter int WIDTH = 16
) (
  input  logic               clk_core,
  input  logic               core_reset_n,
  input  logic               scan_en,
  input  logic               event_valid,
  input  logic [2:0]         event_channel,
  output logic [8*WIDTH-1:0] counts
);

  logic [WIDTH-1:0] next_count;

  // add one to the counter of the event's channel
  // The engine reports at most one event of a kind per cycle, so the eight counters share one adder.
  assign next_count = core_reset_n ? counts[WIDTH * event_channel +: WIDTH] + WIDTH'(1) : '0;

  // clock only the counter that changes
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] count;

    assign enable = !core_reset_n | (event_valid & (event_channel == 3'(c)));

    tdfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      count <= next_count;
    end

    assign counts[WIDTH * c +: WIDTH] = count;
  end

endmodule
