// Engine control outputs after reset, four-state

`timescale 1ps/1ps

module tdfe_engine_reset_tb;

  logic         clk_core = 1'b0;
  logic         clk_fe = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fe_n = 1'b0;
  logic         rst_link_core_n = 1'b0;
  logic         rst_link_fe_n = 1'b0;
  logic [7:0]   sym_space;
  logic         tap_take;
  logic [2:0]   tap_take_channel;
  logic         err_valid;
  logic [31:0]  err_data;
  logic         dec_valid;
  logic [15:0]  dec_data;
  logic         sts_ready;
  logic         sts_symbol;
  logic [2:0]   sts_symbol_channel;
  logic         sts_restart;
  logic [2:0]   sts_restart_channel;
  logic         sts_commit;
  logic [2:0]   sts_commit_channel;
  logic [1:0]   scan_out;
  integer       unknown = 0;

  always #555 clk_core = !clk_core;
  always #833 clk_fe = !clk_fe;

  tdfe_engine dut (
    .clk_core            (clk_core),
    .clk_fe              (clk_fe),
    .rst_core_n          (rst_core_n),
    .rst_fe_n            (rst_fe_n),
    .rst_link_core_n     (rst_link_core_n),
    .rst_link_fe_n       (rst_link_fe_n),
    .sym_valid           (1'b0),
    .sym_data            (21'd0),
    .sym_space           (sym_space),
    .tap_avail           (8'd0),
    .tap_take            (tap_take),
    .tap_take_channel    (tap_take_channel),
    .tap_wvalid          (1'b0),
    .tap_wdata           (128'd0),
    .err_valid           (err_valid),
    .err_ready           (1'b1),
    .err_data            (err_data),
    .dec_valid           (dec_valid),
    .dec_ready           (1'b1),
    .dec_data            (dec_data),
    .cfg_dec_en          (8'hff),
    .cfg_err_en          (8'hff),
    .sts_ready           (sts_ready),
    .sts_symbol          (sts_symbol),
    .sts_symbol_channel  (sts_symbol_channel),
    .sts_restart         (sts_restart),
    .sts_restart_channel (sts_restart_channel),
    .sts_commit          (sts_commit),
    .sts_commit_channel  (sts_commit_channel),
    .scan_en             (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out)
  );

  // release every reset, then watch the control outputs until the memories are cleared
  initial begin
    repeat (6) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_link_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_link_fe_n = 1'b1;
    $display("resets released");
    repeat (400) begin
      @(posedge clk_core);
      // an unknown bit makes the reduction unknown
      if ((^{sym_space, tap_take, tap_take_channel, err_valid, dec_valid, sts_ready, sts_symbol,
             sts_symbol_channel, sts_restart, sts_restart_channel, sts_commit, sts_commit_channel,
             scan_out}) === 1'bx) begin
        unknown = unknown + 1;
      end
    end
    $display("%0d of 400 cycles with an unknown control output, sts_ready %b, sym_space %b", unknown, sts_ready,
             sym_space);
    if (unknown == 0 && sts_ready === 1'b1 && sym_space === 8'hff) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
