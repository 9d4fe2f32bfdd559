// Kitalpha-TDFE top level

module tdfe (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        rst_reg_n,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [31:0] sym_data,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [63:0] tap_data,
  output logic        err_valid,
  input  logic        err_ready,
  output logic [31:0] err_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [15:0] dec_data,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic              core_reset_n;
  logic              reg_reset_n;
  logic              link_core_reset_n;
  logic              link_fe_reset_n;
  logic [3:0]        engine_ready_core;
  logic              engines_ready_fe;
  logic [3:0]        engine_core_reset_n;
  logic [3:0]        engine_fe_reset_n;
  logic [3:0]        engine_link_core_reset_n;
  logic [3:0]        engine_link_fe_reset_n;

  logic [3:0]        sym_engine_valid;
  logic [3:0][20:0]  sym_engine_data;
  logic [3:0][7:0]   sym_space;
  logic [3:0][7:0]   tap_avail;
  logic [3:0]        tap_take;
  logic [3:0][2:0]   tap_take_channel;
  logic [3:0]        tap_wvalid;
  logic [3:0][127:0] tap_wdata;
  logic [1:0]        sets_dropped;
  logic              sets_replaced;
  logic [3:0]        engine_err_valid;
  logic [3:0]        engine_err_ready;
  logic [3:0][31:0]  engine_err_data;
  logic [3:0]        engine_dec_valid;
  logic [3:0]        engine_dec_ready;
  logic [3:0][15:0]  engine_dec_data;
  logic [3:0][7:0]   cfg_dec_en;
  logic [3:0][7:0]   cfg_err_en;
  logic [3:0]        sts_ready;
  logic [3:0]        sts_symbol;
  logic [3:0][2:0]   sts_symbol_channel;
  logic [3:0]        sts_restart;
  logic [3:0][2:0]   sts_restart_channel;
  logic [3:0]        sts_commit;
  logic [3:0][2:0]   sts_commit_channel;
  logic [3:0][1:0]   engine_scan_out;

  // synchronize the resets
  top_reset u_reset (
    .clk_core                 (clk_core),
    .clk_fe                   (clk_fe),
    .clk_reg                  (clk_reg),
    .rst_core_n               (rst_core_n),
    .rst_fe_n                 (rst_fe_n),
    .rst_reg_n                (rst_reg_n),
    .engine_ready             (sts_ready),
    .core_reset_n             (core_reset_n),
    .reg_reset_n              (reg_reset_n),
    .link_core_reset_n        (link_core_reset_n),
    .link_fe_reset_n          (link_fe_reset_n),
    .engine_ready_core        (engine_ready_core),
    .engines_ready_fe         (engines_ready_fe),
    .engine_core_reset_n      (engine_core_reset_n),
    .engine_fe_reset_n        (engine_fe_reset_n),
    .engine_link_core_reset_n (engine_link_core_reset_n),
    .engine_link_fe_reset_n   (engine_link_fe_reset_n)
  );

  // distribute symbols
  top_distributor u_distributor (
    .clk_fe          (clk_fe),
    .link_fe_reset_n (link_fe_reset_n),
    .engines_ready   (engines_ready_fe),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data[22:0]),
    .engine_space    (sym_space),
    .engine_valid    (sym_engine_valid),
    .engine_data     (sym_engine_data)
  );

  // stage tap sets
  top_tap_staging u_tap_staging (
    .clk_fe              (clk_fe),
    .link_fe_reset_n     (link_fe_reset_n),
    .engines_ready       (engines_ready_fe),
    .scan_en             (scan_en),
    .tap_valid           (tap_valid),
    .tap_ready           (tap_ready),
    .tap_data            (tap_data[60:0]),
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .link_core_reset_n   (link_core_reset_n),
    .engine_avail        (tap_avail),
    .engine_take         (tap_take),
    .engine_take_channel (tap_take_channel),
    .engine_wvalid       (tap_wvalid),
    .engine_wdata        (tap_wdata),
    .sets_dropped        (sets_dropped),
    .sets_replaced       (sets_replaced)
  );

  // return error records
  top_error_return u_error_return (
    .clk_core          (clk_core),
    .link_core_reset_n (link_core_reset_n),
    .engine_valid      (engine_err_valid),
    .engine_ready      (engine_err_ready),
    .engine_data       (engine_err_data),
    .clk_fe            (clk_fe),
    .link_fe_reset_n   (link_fe_reset_n),
    .err_valid         (err_valid),
    .err_ready         (err_ready),
    .err_data          (err_data)
  );

  // merge decoded bytes
  top_output_merge u_output_merge (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .engine_valid (engine_dec_valid),
    .engine_ready (engine_dec_ready),
    .engine_data  (engine_dec_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data)
  );

  // serve the registers
  top_register_port u_register_port (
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
    .scan_en                (scan_en),
    .engine_ready           (engine_ready_core),
    .sets_dropped           (sets_dropped),
    .sets_replaced          (sets_replaced),
    .engine_symbol          (sts_symbol),
    .engine_symbol_channel  (sts_symbol_channel),
    .engine_restart         (sts_restart),
    .engine_restart_channel (sts_restart_channel),
    .engine_commit          (sts_commit),
    .engine_commit_channel  (sts_commit_channel),
    .engine_dec_en          (cfg_dec_en),
    .engine_err_en          (cfg_err_en)
  );

  // place the engines west to east
  // Their scan chains are stitched at scan insertion, so the RTL leaves them open.
  tdfe_engine u_engine0 (
    .clk_core            (clk_core),
    .clk_fe              (clk_fe),
    .rst_core_n          (engine_core_reset_n[0]),
    .rst_fe_n            (engine_fe_reset_n[0]),
    .rst_link_core_n     (engine_link_core_reset_n[0]),
    .rst_link_fe_n       (engine_link_fe_reset_n[0]),
    .sym_valid           (sym_engine_valid[0]),
    .sym_data            (sym_engine_data[0]),
    .sym_space           (sym_space[0]),
    .tap_avail           (tap_avail[0]),
    .tap_take            (tap_take[0]),
    .tap_take_channel    (tap_take_channel[0]),
    .tap_wvalid          (tap_wvalid[0]),
    .tap_wdata           (tap_wdata[0]),
    .err_valid           (engine_err_valid[0]),
    .err_ready           (engine_err_ready[0]),
    .err_data            (engine_err_data[0]),
    .dec_valid           (engine_dec_valid[0]),
    .dec_ready           (engine_dec_ready[0]),
    .dec_data            (engine_dec_data[0]),
    .cfg_dec_en          (cfg_dec_en[0]),
    .cfg_err_en          (cfg_err_en[0]),
    .sts_ready           (sts_ready[0]),
    .sts_symbol          (sts_symbol[0]),
    .sts_symbol_channel  (sts_symbol_channel[0]),
    .sts_restart         (sts_restart[0]),
    .sts_restart_channel (sts_restart_channel[0]),
    .sts_commit          (sts_commit[0]),
    .sts_commit_channel  (sts_commit_channel[0]),
    .scan_en             (scan_en),
    .scan_in             (2'b00),
    .scan_out            (engine_scan_out[0])
  );

  tdfe_engine u_engine1 (
    .clk_core            (clk_core),
    .clk_fe              (clk_fe),
    .rst_core_n          (engine_core_reset_n[1]),
    .rst_fe_n            (engine_fe_reset_n[1]),
    .rst_link_core_n     (engine_link_core_reset_n[1]),
    .rst_link_fe_n       (engine_link_fe_reset_n[1]),
    .sym_valid           (sym_engine_valid[1]),
    .sym_data            (sym_engine_data[1]),
    .sym_space           (sym_space[1]),
    .tap_avail           (tap_avail[1]),
    .tap_take            (tap_take[1]),
    .tap_take_channel    (tap_take_channel[1]),
    .tap_wvalid          (tap_wvalid[1]),
    .tap_wdata           (tap_wdata[1]),
    .err_valid           (engine_err_valid[1]),
    .err_ready           (engine_err_ready[1]),
    .err_data            (engine_err_data[1]),
    .dec_valid           (engine_dec_valid[1]),
    .dec_ready           (engine_dec_ready[1]),
    .dec_data            (engine_dec_data[1]),
    .cfg_dec_en          (cfg_dec_en[1]),
    .cfg_err_en          (cfg_err_en[1]),
    .sts_ready           (sts_ready[1]),
    .sts_symbol          (sts_symbol[1]),
    .sts_symbol_channel  (sts_symbol_channel[1]),
    .sts_restart         (sts_restart[1]),
    .sts_restart_channel (sts_restart_channel[1]),
    .sts_commit          (sts_commit[1]),
    .sts_commit_channel  (sts_commit_channel[1]),
    .scan_en             (scan_en),
    .scan_in             (2'b00),
    .scan_out            (engine_scan_out[1])
  );

  tdfe_engine u_engine2 (
    .clk_core            (clk_core),
    .clk_fe              (clk_fe),
    .rst_core_n          (engine_core_reset_n[2]),
    .rst_fe_n            (engine_fe_reset_n[2]),
    .rst_link_core_n     (engine_link_core_reset_n[2]),
    .rst_link_fe_n       (engine_link_fe_reset_n[2]),
    .sym_valid           (sym_engine_valid[2]),
    .sym_data            (sym_engine_data[2]),
    .sym_space           (sym_space[2]),
    .tap_avail           (tap_avail[2]),
    .tap_take            (tap_take[2]),
    .tap_take_channel    (tap_take_channel[2]),
    .tap_wvalid          (tap_wvalid[2]),
    .tap_wdata           (tap_wdata[2]),
    .err_valid           (engine_err_valid[2]),
    .err_ready           (engine_err_ready[2]),
    .err_data            (engine_err_data[2]),
    .dec_valid           (engine_dec_valid[2]),
    .dec_ready           (engine_dec_ready[2]),
    .dec_data            (engine_dec_data[2]),
    .cfg_dec_en          (cfg_dec_en[2]),
    .cfg_err_en          (cfg_err_en[2]),
    .sts_ready           (sts_ready[2]),
    .sts_symbol          (sts_symbol[2]),
    .sts_symbol_channel  (sts_symbol_channel[2]),
    .sts_restart         (sts_restart[2]),
    .sts_restart_channel (sts_restart_channel[2]),
    .sts_commit          (sts_commit[2]),
    .sts_commit_channel  (sts_commit_channel[2]),
    .scan_en             (scan_en),
    .scan_in             (2'b00),
    .scan_out            (engine_scan_out[2])
  );

  tdfe_engine u_engine3 (
    .clk_core            (clk_core),
    .clk_fe              (clk_fe),
    .rst_core_n          (engine_core_reset_n[3]),
    .rst_fe_n            (engine_fe_reset_n[3]),
    .rst_link_core_n     (engine_link_core_reset_n[3]),
    .rst_link_fe_n       (engine_link_fe_reset_n[3]),
    .sym_valid           (sym_engine_valid[3]),
    .sym_data            (sym_engine_data[3]),
    .sym_space           (sym_space[3]),
    .tap_avail           (tap_avail[3]),
    .tap_take            (tap_take[3]),
    .tap_take_channel    (tap_take_channel[3]),
    .tap_wvalid          (tap_wvalid[3]),
    .tap_wdata           (tap_wdata[3]),
    .err_valid           (engine_err_valid[3]),
    .err_ready           (engine_err_ready[3]),
    .err_data            (engine_err_data[3]),
    .dec_valid           (engine_dec_valid[3]),
    .dec_ready           (engine_dec_ready[3]),
    .dec_data            (engine_dec_data[3]),
    .cfg_dec_en          (cfg_dec_en[3]),
    .cfg_err_en          (cfg_err_en[3]),
    .sts_ready           (sts_ready[3]),
    .sts_symbol          (sts_symbol[3]),
    .sts_symbol_channel  (sts_symbol_channel[3]),
    .sts_restart         (sts_restart[3]),
    .sts_restart_channel (sts_restart_channel[3]),
    .sts_commit          (sts_commit[3]),
    .sts_commit_channel  (sts_commit_channel[3]),
    .scan_en             (scan_en),
    .scan_in             (2'b00),
    .scan_out            (engine_scan_out[3])
  );

  // Scan insertion builds the chains and drives these outputs.
  assign scan_out = 4'b0000;

endmodule
