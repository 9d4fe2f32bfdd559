// Top level four-state check after reset

`timescale 1ps/1ps
module tdfe_four_state_tb;

  localparam int CORE_PS = 1111;
  localparam int FE_PS = 1666;
  localparam int REG_PS = 10000;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 300;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        sym_ready;
  logic        tap_ready;
  logic        err_valid;
  logic [31:0] err_data;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;
  int          checks = 0;
  int          errors = 0;

  // clocks
  always #(CORE_PS / 2) clk_core = ~clk_core;
  always #(FE_PS / 2) clk_fe = ~clk_fe;
  always #(REG_PS / 2) clk_reg = ~clk_reg;

  // every input low
  tdfe dut (
    .clk_core   (clk_core),
    .clk_fe     (clk_fe),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_fe_n   (rst_fe_n),
    .rst_reg_n  (rst_reg_n),
    .sym_valid  (1'b0),
    .sym_ready  (sym_ready),
    .sym_data   (32'd0),
    .tap_valid  (1'b0),
    .tap_ready  (tap_ready),
    .tap_data   (64'd0),
    .err_valid  (err_valid),
    .err_ready  (1'b0),
    .err_data   (err_data),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b0),
    .dec_data   (dec_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // Check one control output, reporting only its first unknown value.
  task automatic check(input string name, input logic value, inout bit reported);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (!reported) $display("four_state: %s is %b at %0t ps", name, value, $time);
      reported = 1'b1;
    end
  endtask

  bit sym_reported = 1'b0;
  bit tap_reported = 1'b0;
  bit err_reported = 1'b0;
  bit dec_reported = 1'b0;
  bit reg_reported = 1'b0;
  bit checking = 1'b0;

  // fe outputs on clk_fe, the decoded bytes on clk_core, the register port on clk_reg
  always @(negedge clk_fe) if (checking) begin
    check("sym_ready", sym_ready, sym_reported);
    check("tap_ready", tap_ready, tap_reported);
    check("err_valid", err_valid, err_reported);
  end
  always @(negedge clk_core) if (checking) check("dec_valid", dec_valid, dec_reported);
  always @(negedge clk_reg) if (checking) check("reg_ack", reg_ack, reg_reported);

  // reset every domain, release, then run
  initial begin
    $display("four_state: reset held for %0d clk_reg cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("four_state: reset released at %0t ps", $time);
    repeat (4) @(posedge clk_reg);
    checking = 1'b1;
    $display("four_state: checking control outputs for %0d clk_reg cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk_reg);
    $display("four_state: %0d checks, %0d unknown; sym_ready %b tap_ready %b err_valid %b dec_valid %b reg_ack %b",
             checks, errors, sym_ready, tap_ready, err_valid, dec_valid, reg_ack);
    if (errors == 0 && checks > 0) $display("four_state: PASS");
    else $display("four_state: FAIL");
    $finish;
  end

endmodule
