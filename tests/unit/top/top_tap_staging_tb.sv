// Tap staging unit bench

`timescale 1ps / 1ps

module top_tap_staging_tb;

  localparam int SET_WORDS = 94;
  localparam int STAGED_WORDS = 35;

  typedef enum int {
    WHOLE,
    SKIP,
    REPEAT,
    OTHER_CHANNEL,
    EARLY_LAST,
    NO_LAST,
    CUT,
    FIRST_LAST,
    REPEAT_FIRST
  } fault_t;

  logic              clk_fe = 1'b0;
  logic              clk_core = 1'b0;
  logic              link_fe_reset_n = 1'b0;
  logic              engines_ready = 1'b0;
  logic              tap_valid = 1'b0;
  logic              tap_ready;
  logic [60:0]       tap_data = '0;
  logic              core_reset_n = 1'b0;
  logic              link_core_reset_n = 1'b0;
  logic [3:0][7:0]   engine_avail;
  logic [3:0]        engine_take;
  logic [3:0][2:0]   engine_take_channel;
  logic [3:0]        engine_wvalid;
  logic [3:0][127:0] engine_wdata;
  logic [1:0]        sets_dropped;
  logic              sets_replaced;

  logic              take_bit [4];
  logic [2:0]        take_channel [4];
  logic              engine_busy [4];
  bit                takes_enabled = 1'b0;
  bit                eighth_sent;
  int                dropped_total = 0;
  int                replaced_total = 0;
  int                expected_dropped = 0;
  int                delivered_total = 0;
  int                completed_total = 0;
  int                next_set = 1;
  int                errors = 0;
  int                completed [32][$];

  always #833 clk_fe = ~clk_fe;
  always #555 clk_core = ~clk_core;

  for (genvar e = 0; e < 4; e++) begin : g_take
    assign engine_take[e] = take_bit[e];
    assign engine_take_channel[e] = take_channel[e];
  end

  top_tap_staging dut (
    .clk_fe              (clk_fe),
    .link_fe_reset_n     (link_fe_reset_n),
    .engines_ready       (engines_ready),
    .scan_en             (1'b0),
    .tap_valid           (tap_valid),
    .tap_ready           (tap_ready),
    .tap_data            (tap_data),
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .link_core_reset_n   (link_core_reset_n),
    .engine_avail        (engine_avail),
    .engine_take         (engine_take),
    .engine_take_channel (engine_take_channel),
    .engine_wvalid       (engine_wvalid),
    .engine_wdata        (engine_wdata),
    .sets_dropped        (sets_dropped),
    .sets_replaced       (sets_replaced)
  );

  function automatic logic [15:0] tap_value(input int set, input int tap);
    return 16'((set * 40503) ^ (tap * 2654) ^ (tap << 9));
  endfunction

  function automatic logic [60:0] tap_word(input int set, input int channel, input int index, input bit last);
    logic [60:0] word;
    word[15:0] = tap_value(set, 3 * index);
    word[31:16] = tap_value(set, 3 * index + 1);
    word[47:32] = tap_value(set, 3 * index + 2);
    word[54:48] = 7'(index);
    word[59:55] = 5'(channel);
    word[60] = last;
    return word;
  endfunction

  task automatic fail(input string message);
    $display("FAIL %0t %s", $time, message);
    errors++;
  endtask

  // count the reported events
  always @(posedge clk_core) begin
    dropped_total <= dropped_total + int'(sets_dropped);
    replaced_total <= replaced_total + int'(sets_replaced);
  end

  // send one word, entered and left just after a falling edge of clk_fe
  task automatic send_word(input logic [60:0] word);
    tap_valid = 1'b1;
    tap_data = word;
    while (!tap_ready) begin
      @(negedge clk_fe);
    end
    @(negedge clk_fe);
    tap_valid = 1'b0;
    if ($urandom_range(3) == 0) begin
      repeat ($urandom_range(3)) @(negedge clk_fe);
    end
  endtask

  // send a set with one fault at word place
  task automatic send_set(input int channel, input fault_t fault, input int place);
    int set;
    set = next_set;
    next_set++;
    @(negedge clk_fe);
    for (int index = 0; index < SET_WORDS; index++) begin
      bit last;
      last = index == SET_WORDS - 1;
      if ((fault == FIRST_LAST) & (index == 0)) begin
        send_word(tap_word(set, channel, 0, 1'b1));
      end else if ((fault == SKIP) & (index == place)) begin
      end else if ((fault == OTHER_CHANNEL) & (index == place)) begin
        send_word(tap_word(set, (channel + 1) % 32, index, last));
      end else if ((fault == EARLY_LAST) & (index == place)) begin
        send_word(tap_word(set, channel, index, 1'b1));
      end else if ((fault == NO_LAST) & last) begin
        send_word(tap_word(set, channel, index, 1'b0));
      end else if ((fault == CUT) & (index >= place)) begin
      end else begin
        send_word(tap_word(set, channel, index, last));
      end
      if (((fault == REPEAT) & (index == place)) | ((fault == REPEAT_FIRST) & (index == 0))) begin
        send_word(tap_word(set, channel, index, last));
      end
    end
    case (fault)
      WHOLE: begin
        completed[channel].push_back(set);
        completed_total++;
      end
      REPEAT_FIRST: begin
        completed[channel].push_back(set);
        completed_total++;
        expected_dropped++;
      end
      FIRST_LAST: begin
        expected_dropped++;
      end
      default: begin
        expected_dropped++;
      end
    endcase
  endtask

  // check a delivered set against the sets of its channel
  // Older sets of the channel that were never delivered must have been replaced.
  task automatic check_delivery(input int engine, input int channel, input logic [127:0] words [STAGED_WORDS]);
    int found;
    found = -1;
    for (int i = 0; i < completed[channel].size(); i++) begin
      bit same;
      same = 1'b1;
      for (int k = 0; k < STAGED_WORDS; k++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (words[k][16 * lane +: 16] != tap_value(completed[channel][i], 8 * k + lane)) begin
            same = 1'b0;
          end
        end
      end
      if (same & (found < 0)) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("engine %0d channel %0d got a set that matches no waiting set", engine, channel));
    end else begin
      for (int i = 0; i <= found; i++) begin
        void'(completed[channel].pop_front());
      end
      delivered_total++;
    end
  endtask

  // stand in for each engine
  for (genvar e = 0; e < 4; e++) begin : g_engine
    initial begin
      logic [127:0] words [STAGED_WORDS];
      take_bit[e] = 1'b0;
      take_channel[e] = '0;
      engine_busy[e] = 1'b0;
      forever begin
        @(negedge clk_core);
        if (engine_wvalid[e]) begin
          fail($sformatf("engine %0d got a word without a take", e));
        end
        if (takes_enabled & (engine_avail[e] != 8'd0) & ($urandom_range(3) == 0)) begin
          int channel;
          do begin
            channel = $urandom_range(7);
          end while (!engine_avail[e][channel]);
          engine_busy[e] = 1'b1;
          take_bit[e] = 1'b1;
          take_channel[e] = 3'(channel);
          @(negedge clk_core);
          take_bit[e] = 1'b0;
          for (int k = 0; k < STAGED_WORDS; ) begin
            if (engine_wvalid[e]) begin
              words[k] = engine_wdata[e];
              k++;
            end
            if (k < STAGED_WORDS) begin
              @(negedge clk_core);
            end
          end
          check_delivery(e, 8 * e + channel, words);
          repeat ($urandom_range(20)) @(negedge clk_core);
          engine_busy[e] = 1'b0;
        end
      end
    end
  end

  // serve one engine at a time
  logic [1:0] serving;
  int         served_words;
  always @(negedge clk_core) begin
    if ($countones(engine_wvalid) > 1) begin
      fail("two engines got words in one cycle");
    end
    for (int e = 0; e < 4; e++) begin
      if (engine_wvalid[e]) begin
        if ((served_words != 0) & (serving != 2'(e))) begin
          fail("a set was interleaved with another");
        end
        serving = 2'(e);
        served_words = (served_words + 1) % STAGED_WORDS;
      end
    end
  end

  // wait until nothing is waiting or moving
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(negedge clk_core);
      if ((engine_avail != '0) | engine_busy[0] | engine_busy[1] | engine_busy[2] | engine_busy[3]) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic check_counts(input string step);
    if (dropped_total != expected_dropped) begin
      fail($sformatf("%s: %0d sets dropped, expected %0d", step, dropped_total, expected_dropped));
    end
    if (replaced_total != completed_total - delivered_total) begin
      fail($sformatf("%s: %0d sets replaced, expected %0d", step, replaced_total, completed_total - delivered_total));
    end
    for (int c = 0; c < 32; c++) begin
      if (completed[c].size() != 0) begin
        fail($sformatf("%s: channel %0d still has %0d sets", step, c, completed[c].size()));
      end
    end
    $display("%s: %0d complete, %0d delivered, %0d replaced, %0d dropped", step, completed_total, delivered_total,
      replaced_total, dropped_total);
  endtask

  task automatic leave_reset();
    @(negedge clk_core);
    core_reset_n = 1'b1;
    link_core_reset_n = 1'b1;
    @(negedge clk_fe);
    link_fe_reset_n = 1'b1;
    repeat (5) @(negedge clk_fe);
    engines_ready = 1'b1;
    repeat (3) @(negedge clk_fe);
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    int stuck;
    serving = '0;
    served_words = 0;
    repeat (4) @(negedge clk_core);
    leave_reset();

    // one set each way
    $display("step whole sets");
    takes_enabled = 1'b1;
    send_set(5, WHOLE, 0);
    send_set(30, WHOLE, 0);
    drain();
    check_counts("whole sets");

    // replace a waiting set
    $display("step replacement");
    takes_enabled = 1'b0;
    send_set(9, WHOLE, 0);
    send_set(9, WHOLE, 0);
    send_set(9, WHOLE, 0);
    repeat (50) @(negedge clk_core);
    if (engine_avail != 32'h0000_0200) begin
      fail($sformatf("avail %h after three sets of channel 9", engine_avail));
    end
    if (replaced_total != 2) begin
      fail($sformatf("%0d replaced after three sets of one channel", replaced_total));
    end
    takes_enabled = 1'b1;
    drain();
    check_counts("replacement");

    // framing faults
    $display("step framing faults");
    send_set(3, SKIP, 40);
    send_set(3, REPEAT, 17);
    send_set(3, OTHER_CHANNEL, 60);
    send_set(3, EARLY_LAST, 12);
    send_set(3, NO_LAST, 0);
    send_set(3, CUT, 50);
    send_set(3, FIRST_LAST, 0);
    send_set(3, REPEAT_FIRST, 0);
    send_set(3, SKIP, 1);
    send_word(tap_word(next_set, 3, 5, 1'b0));
    send_set(3, WHOLE, 0);
    send_word(tap_word(next_set, 3, 7, 1'b0));
    send_word(tap_word(next_set, 3, 8, 1'b0));
    next_set++;
    expected_dropped++;
    send_set(3, WHOLE, 0);
    drain();
    check_counts("framing faults");

    // fill the seven slots
    $display("step seven slots");
    takes_enabled = 1'b0;
    send_set(0, WHOLE, 0);
    send_set(8, WHOLE, 0);
    send_set(16, WHOLE, 0);
    send_set(24, WHOLE, 0);
    send_set(1, WHOLE, 0);
    send_set(9, WHOLE, 0);
    send_set(17, WHOLE, 0);
    eighth_sent = 1'b0;
    fork
      begin
        send_set(25, WHOLE, 0);
        eighth_sent = 1'b1;
      end
    join_none
    repeat (300) @(negedge clk_fe);
    if ($countones(engine_avail) != 7) begin
      fail($sformatf("avail %h with seven sets waiting", engine_avail));
    end
    stuck = 0;
    repeat (20) begin
      @(negedge clk_fe);
      stuck += int'(!tap_ready);
    end
    if (stuck != 20) begin
      fail("tap_ready rose with every slot taken");
    end
    takes_enabled = 1'b1;
    wait (eighth_sent);
    drain();
    check_counts("seven slots");

    // cut a set by a link reset
    $display("step link reset");
    @(negedge clk_fe);
    for (int index = 0; index < 30; index++) begin
      send_word(tap_word(next_set, 12, index, 1'b0));
    end
    repeat (10) @(negedge clk_fe);
    link_fe_reset_n = 1'b0;
    @(negedge clk_core);
    link_core_reset_n = 1'b0;
    repeat (6) @(negedge clk_fe);
    @(negedge clk_core);
    link_core_reset_n = 1'b1;
    @(negedge clk_fe);
    link_fe_reset_n = 1'b1;
    repeat (40) @(negedge clk_core);
    if (dropped_total != expected_dropped) begin
      fail("the cut set was counted before the next word");
    end
    @(negedge clk_fe);
    for (int index = 30; index < SET_WORDS; index++) begin
      send_word(tap_word(next_set, 12, index, index == SET_WORDS - 1));
    end
    next_set++;
    expected_dropped++;
    repeat (40) @(negedge clk_core);
    if (dropped_total != expected_dropped) begin
      fail("the cut set was not counted once with the next word");
    end
    send_set(12, WHOLE, 0);
    drain();
    check_counts("link reset");

    // random traffic
    $display("step random traffic");
    for (int i = 0; i < 40; i++) begin
      int channel;
      int roll;
      channel = $urandom_range(31);
      roll = $urandom_range(9);
      if (roll < 7) begin
        send_set(channel, WHOLE, 0);
      end else if (roll == 7) begin
        send_set(channel, SKIP, 1 + $urandom_range(91));
      end else if (roll == 8) begin
        send_set(channel, REPEAT, 1 + $urandom_range(91));
      end else begin
        send_set(channel, REPEAT_FIRST, 0);
      end
    end
    drain();
    check_counts("random traffic");

    // clear everything by a core reset
    $display("step core reset");
    takes_enabled = 1'b0;
    send_set(20, WHOLE, 0);
    send_set(21, WHOLE, 0);
    repeat (50) @(negedge clk_core);
    core_reset_n = 1'b0;
    link_core_reset_n = 1'b0;
    link_fe_reset_n = 1'b0;
    engines_ready = 1'b0;
    repeat (5) @(negedge clk_core);
    if ((engine_avail != '0) | (tap_ready != 1'b0)) begin
      fail("core reset left a set waiting or tap_ready high");
    end
    leave_reset();
    completed[20].delete();
    completed[21].delete();
    completed_total -= 2;
    takes_enabled = 1'b1;
    send_set(20, WHOLE, 0);
    drain();
    check_counts("core reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
