// Symbol distributor unit bench

`timescale 1ps / 1ps

module top_distributor_tb;

  localparam int DEPTH = 96;
  localparam int LIMIT = 88;

  logic             clk_fe = 1'b0;
  logic             link_fe_reset_n = 1'b0;
  logic             engines_ready = 1'b0;
  logic             sym_valid = 1'b0;
  logic             sym_ready;
  logic [22:0]      sym_data = '0;
  logic [3:0][7:0]  engine_space = '0;
  logic [3:0]       engine_valid;
  logic [3:0][20:0] engine_data;

  // settings of the current step
  bit               sending = 1'b0;
  int               offer_percent = 100;
  int               hot_percent = 0;
  bit               unlimited = 1'b0;
  bit               random_space = 1'b0;
  int               drain_period = 1;
  bit               want_reset_n = 1'b0;
  bit               want_ready = 1'b0;

  // scoreboard
  int               errors = 0;
  longint           cycle = 0;
  longint           taken = 0;
  longint           delivered [4];
  logic [22:0]      expected [$];
  logic [31:0]      space_history [3];
  bit               ready_before = 1'b0;

  // engine FIFO model
  int               written [32];
  int               counted [32];
  int               read_count [32];
  int               stage [3];
  int               burst [4];
  int               deepest = 0;

  always #833 clk_fe = ~clk_fe;

  top_distributor dut (
    .clk_fe          (clk_fe),
    .link_fe_reset_n (link_fe_reset_n),
    .engines_ready   (engines_ready),
    .scan_en         (1'b0),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .engine_space    (engine_space),
    .engine_valid    (engine_valid),
    .engine_data     (engine_data)
  );

  task automatic fail(input string message);
    $display("FAIL %0t cycle %0d: %s", $time, cycle, message);
    errors++;
  endtask

  function automatic logic [22:0] new_symbol();
    logic [22:0] symbol;
    symbol = 23'($urandom());
    if ($urandom_range(99) < hot_percent) begin
      symbol[20:16] = 5'(8 * $urandom_range(3) + $urandom_range(1));
    end
    return symbol;
  endfunction

  task automatic clear_model();
    for (int c = 0; c < 32; c++) begin
      written[c] = 0;
      counted[c] = 0;
      read_count[c] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      stage[i] = -1;
    end
    for (int e = 0; e < 4; e++) begin
      burst[e] = 8 * e;
    end
  endtask

  // check the outputs of the last edge, then drive the inputs of the next one
  always @(negedge clk_fe) begin
    int arrived;
    bit transferred;
    logic [31:0] space;

    cycle++;
    arrived = -1;

    // outputs of this cycle
    if (!link_fe_reset_n && sym_ready) begin
      fail("sym_ready high after an edge in reset");
    end
    if (!engines_ready && sym_ready) begin
      fail("sym_ready high after an edge without engines_ready");
    end
    if ($countones(engine_valid) > 1) begin
      fail($sformatf("engine_valid %b sends more than one symbol", engine_valid));
    end
    for (int e = 0; e < 4; e++) begin
      if (engine_valid[e]) begin
        int channel;
        channel = 8 * e + int'(engine_data[e][18:16]);
        arrived = channel;
        delivered[e]++;
        if (!link_fe_reset_n) begin
          fail($sformatf("engine %0d got a symbol after an edge in reset", e));
        end else if (expected.size() == 0) begin
          fail($sformatf("engine %0d got a symbol that was never sent", e));
        end else begin
          logic [22:0] symbol;
          symbol = expected.pop_front();
          if ((symbol[20:19] != 2'(e)) || (engine_data[e] != {symbol[22:21], symbol[18:0]})) begin
            fail($sformatf("engine %0d got %h, expected %h for engine %0d", e, engine_data[e],
                           {symbol[22:21], symbol[18:0]}, symbol[20:19]));
          end
        end
        if (!space_history[2][channel]) begin
          fail($sformatf("channel %0d sent without space three cycles before", channel));
        end
      end
    end

    // transfer at the last edge
    transferred = sym_valid && ready_before;
    if (!link_fe_reset_n) begin
      expected.delete();
      clear_model();
      arrived = -1;
    end else if (transferred) begin
      expected.push_back(sym_data);
      taken++;
    end
    ready_before = sym_ready;

    // engine FIFOs, which count a symbol three cycles after it arrives
    if (arrived >= 0) begin
      written[arrived]++;
      if (written[arrived] - read_count[arrived] > deepest) begin
        deepest = written[arrived] - read_count[arrived];
      end
      if (!unlimited && (written[arrived] - read_count[arrived] > DEPTH)) begin
        fail($sformatf("channel %0d FIFO overflows", arrived));
      end
    end
    if (stage[2] >= 0) begin
      counted[stage[2]]++;
    end
    stage[2] = stage[1];
    stage[1] = stage[0];
    stage[0] = arrived;
    if (cycle % drain_period == 0) begin
      for (int e = 0; e < 4; e++) begin
        for (int step = 0; step < 8; step++) begin
          if (counted[burst[e]] > read_count[burst[e]]) begin
            break;
          end
          burst[e] = 8 * e + (burst[e] + 1) % 8;
        end
        if (counted[burst[e]] > read_count[burst[e]]) begin
          read_count[burst[e]]++;
        end
      end
    end

    // next inputs
    for (int c = 0; c < 32; c++) begin
      space[c] = link_fe_reset_n && (unlimited || (counted[c] - read_count[c] <= LIMIT));
      if (random_space && $urandom_range(1) == 0) begin
        space[c] = 1'b0;
      end
    end
    for (int i = 2; i > 0; i--) begin
      space_history[i] = space_history[i-1];
    end
    space_history[0] = space;
    engine_space = space;
    if (!sym_valid || transferred) begin
      sym_valid = sending && ($urandom_range(99) < offer_percent);
      sym_data = new_symbol();
    end
    link_fe_reset_n = want_reset_n;
    engines_ready = want_ready;
  end

  // watchdog
  initial begin
    #100ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    longint start_taken;
    longint start_cycle;
    int     waited;

    clear_model();
    for (int i = 0; i < 3; i++) begin
      space_history[i] = '0;
    end
    for (int e = 0; e < 4; e++) begin
      delivered[e] = 0;
    end

    // start from reset
    $display("step reset");
    repeat (5) @(negedge clk_fe);
    want_reset_n = 1'b1;
    want_ready = 1'b1;
    repeat (3) @(negedge clk_fe);

    // one symbol in every cycle when every channel has room
    $display("step full rate");
    unlimited = 1'b1;
    sending = 1'b1;
    repeat (20) @(negedge clk_fe);
    start_taken = taken;
    start_cycle = cycle;
    repeat (2000) @(negedge clk_fe);
    $display("full rate: %0d symbols in %0d cycles", taken - start_taken, cycle - start_cycle);
    if (taken - start_taken < cycle - start_cycle - 2) begin
      fail("the distributor takes less than one symbol per cycle");
    end

    // full FIFOs on a few channels
    $display("step full FIFOs");
    unlimited = 1'b0;
    hot_percent = 70;
    offer_percent = 90;
    drain_period = 6;
    repeat (8000) @(negedge clk_fe);
    $display("full FIFOs: deepest FIFO %0d of %0d", deepest, DEPTH);
    if (deepest <= LIMIT) begin
      fail("no FIFO reached its space limit");
    end

    // random space bits
    $display("step random space");
    hot_percent = 20;
    random_space = 1'b1;
    drain_period = 2;
    repeat (4000) @(negedge clk_fe);
    random_space = 1'b0;

    // engines not ready in mid-traffic
    $display("step engines not ready");
    want_ready = 1'b0;
    repeat (20) @(negedge clk_fe);
    want_ready = 1'b1;
    repeat (200) @(negedge clk_fe);

    // reset in mid-traffic, with a symbol offered in the first cycle after it
    $display("step reset in traffic");
    offer_percent = 100;
    want_reset_n = 1'b0;
    repeat (4) @(negedge clk_fe);
    want_reset_n = 1'b1;
    repeat (2000) @(negedge clk_fe);

    // every symbol delivered
    $display("step drain");
    sending = 1'b0;
    waited = 0;
    while ((expected.size() != 0) && (waited < 20000)) begin
      @(negedge clk_fe);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d symbols never delivered", expected.size()));
    end
    $display("delivered: %0d %0d %0d %0d symbols to engines 0 to 3", delivered[0], delivered[1], delivered[2],
             delivered[3]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
