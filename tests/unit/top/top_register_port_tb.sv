// Register port unit bench

`timescale 1ps / 1ps

module top_register_port_tb;

  logic            clk_reg = 1'b0;
  logic            clk_core = 1'b0;
  logic            reg_reset_n = 1'b0;
  logic            core_reset_n = 1'b0;
  logic            reg_req = 1'b0;
  logic            reg_ack;
  logic            reg_write = 1'b0;
  logic [15:0]     reg_addr = '0;
  logic [31:0]     reg_wdata = '0;
  logic [31:0]     reg_rdata;
  logic [3:0]      engine_ready = 4'b0101;
  logic [1:0]      sets_dropped = '0;
  logic            sets_replaced = 1'b0;
  logic [3:0]      engine_symbol = '0;
  logic [3:0][2:0] engine_symbol_channel = '0;
  logic [3:0]      engine_restart = '0;
  logic [3:0][2:0] engine_restart_channel = '0;
  logic [3:0]      engine_commit = '0;
  logic [3:0][2:0] engine_commit_channel = '0;
  logic [3:0][7:0] engine_dec_en;
  logic [3:0][7:0] engine_err_en;

  int              errors = 0;
  bit              counting = 1'b0;
  longint          symbols_sent [32];
  longint          restarts_sent [32];
  longint          commits_sent [32];
  longint          committed_sent = 0;
  longint          dropped_sent = 0;
  longint          replaced_sent = 0;

  always #5000 clk_reg = ~clk_reg;
  always #555 clk_core = ~clk_core;

  top_register_port dut (
    .clk_reg                (clk_reg),
    .reg_reset_n            (reg_reset_n),
    .reg_req                (reg_req),
    .reg_ack                (reg_ack),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .clk_core               (clk_core),
    .core_reset_n           (core_reset_n),
    .scan_en                (1'b0),
    .engine_ready           (engine_ready),
    .sets_dropped           (sets_dropped),
    .sets_replaced          (sets_replaced),
    .engine_symbol          (engine_symbol),
    .engine_symbol_channel  (engine_symbol_channel),
    .engine_restart         (engine_restart),
    .engine_restart_channel (engine_restart_channel),
    .engine_commit          (engine_commit),
    .engine_commit_channel  (engine_commit_channel),
    .engine_dec_en          (engine_dec_en),
    .engine_err_en          (engine_err_en)
  );

  task automatic fail(input string message);
    $display("FAIL %0t %s", $time, message);
    errors++;
  endtask

  // send random status pulses, as the engines do
  always @(negedge clk_core) begin
    engine_symbol = '0;
    engine_restart = '0;
    engine_commit = '0;
    sets_dropped = '0;
    sets_replaced = 1'b0;
    if (counting) begin
      for (int e = 0; e < 4; e++) begin
        engine_symbol[e] = $urandom_range(3) == 0;
        engine_symbol_channel[e] = 3'($urandom_range(7));
        engine_restart[e] = $urandom_range(15) == 0;
        engine_restart_channel[e] = 3'($urandom_range(7));
        engine_commit[e] = $urandom_range(15) == 0;
        engine_commit_channel[e] = 3'($urandom_range(7));
        if (engine_symbol[e]) begin
          symbols_sent[8 * e + int'(engine_symbol_channel[e])]++;
        end
        if (engine_restart[e]) begin
          restarts_sent[8 * e + int'(engine_restart_channel[e])]++;
        end
        if (engine_commit[e]) begin
          commits_sent[8 * e + int'(engine_commit_channel[e])]++;
          committed_sent++;
        end
      end
      sets_dropped = 2'($urandom_range(2));
      dropped_sent += longint'(sets_dropped);
      sets_replaced = $urandom_range(7) == 0;
      replaced_sent += longint'(sets_replaced);
    end
  end

  // one four-phase access, entered and left just after a falling edge of clk_reg
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no reg_ack for %04h", address));
        break;
      end
    end
    value = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("register %04h reads %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;
    longint      previous;
    int          waited;

    for (int c = 0; c < 32; c++) begin
      symbols_sent[c] = 0;
      restarts_sent[c] = 0;
      commits_sent[c] = 0;
    end
    repeat (3) @(negedge clk_reg);
    core_reset_n = 1'b1;
    reg_reset_n = 1'b1;
    @(negedge clk_reg);

    // fixed registers and holes
    $display("step fixed registers");
    expect_read(16'h0000, 32'h5444_4645);
    expect_read(16'h0002, 32'h5444_4645);
    expect_read(16'h0004, 32'h0000_0005);
    expect_read(16'h0014, 32'h0000_0000);
    expect_read(16'h0020, 32'h0000_0000);
    expect_read(16'h0180, 32'h0000_0000);
    expect_read(16'h0280, 32'h0000_0000);
    expect_read(16'h0500, 32'h0000_0000);
    expect_read(16'h0104, 32'h0000_0003);
    write(16'h0000, 32'h1234_5678);
    expect_read(16'h0000, 32'h5444_4645);

    // channel configuration
    $display("step channel configuration");
    write(16'h0104, 32'h0000_0002);
    write(16'h017c, 32'h0000_0001);
    write(16'h0180, 32'h0000_0000);
    write(16'h0204, 32'h0000_0007);
    expect_read(16'h0104, 32'h0000_0002);
    expect_read(16'h017c, 32'h0000_0001);
    expect_read(16'h0100, 32'h0000_0003);
    expect_read(16'h0204, 32'h0000_0000);
    if ((engine_dec_en != 32'hFFFF_FFFD) | (engine_err_en != 32'h7FFF_FFFF)) begin
      fail($sformatf("enables %h %h", engine_dec_en, engine_err_en));
    end

    // counters while they count
    $display("step counters");
    counting = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int c;
      c = $urandom_range(31);
      previous = symbols_sent[c];
      access(1'b0, 16'h0200 + 16'(4 * c), '0, value);
      if ((longint'(value) < previous) | (longint'(value) > symbols_sent[c])) begin
        fail($sformatf("CH_SYMBOLS[%0d] reads %0d outside %0d to %0d", c, value, previous, symbols_sent[c]));
      end
    end
    counting = 1'b0;
    repeat (4) @(negedge clk_reg);
    for (int c = 0; c < 32; c++) begin
      expect_read(16'h0200 + 16'(4 * c), 32'(symbols_sent[c]));
      expect_read(16'h0300 + 16'(4 * c), 32'(restarts_sent[c]));
      expect_read(16'h0400 + 16'(4 * c), 32'(commits_sent[c]));
    end
    expect_read(16'h0008, 32'(committed_sent));
    expect_read(16'h000c, 32'(dropped_sent));
    expect_read(16'h0010, 32'(replaced_sent));
    $display("counters: %0d sets committed, %0d dropped, %0d replaced", committed_sent, dropped_sent, replaced_sent);

    // a request held through a core reset is served after it
    $display("step core reset");
    core_reset_n = 1'b0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h0104;
    repeat (10) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack rose while the core is in reset");
      end
    end
    core_reset_n = 1'b1;
    waited = 0;
    while ((reg_ack !== 1'b1) & (waited < 50)) begin
      @(negedge clk_reg);
      waited++;
    end
    if ((reg_ack !== 1'b1) | (reg_rdata !== 32'h0000_0003)) begin
      fail($sformatf("after the core reset: reg_ack %b, CH_CONFIG[1] %08h", reg_ack, reg_rdata));
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
    end
    expect_read(16'h0200, 32'h0000_0000);

    // a register reset drops reg_ack, and the next access works
    $display("step register reset");
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 16'h0108;
    reg_wdata = 32'h0000_0000;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
    end
    reg_reset_n = 1'b0;
    reg_req = 1'b0;
    @(negedge clk_reg);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack stayed high in the register reset");
    end
    repeat (3) @(negedge clk_reg);
    reg_reset_n = 1'b1;
    expect_read(16'h0108, 32'h0000_0000);

    // a write cut by a register reset before it reaches the core
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 16'h010c;
    reg_wdata = 32'h0000_0000;
    #100;
    reg_reset_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(negedge clk_reg);
    reg_reset_n = 1'b1;
    expect_read(16'h010c, 32'h0000_0003);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
