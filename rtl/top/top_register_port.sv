// Register port and counters

module top_register_port (
  input  logic            clk_reg,
  input  logic            reg_reset_n,
  input  logic            reg_req,
  output logic            reg_ack,
  input  logic            reg_write,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic [31:0]     reg_rdata,
  input  logic            clk_core,
  input  logic            core_reset_n,
  input  logic            scan_en,
  input  logic [3:0]      engine_ready,
  input  logic [1:0]      sets_dropped,
  input  logic            sets_replaced,
  input  logic [3:0]      engine_symbol,
  input  logic [3:0][2:0] engine_symbol_channel,
  input  logic [3:0]      engine_restart,
  input  logic [3:0][2:0] engine_restart_channel,
  input  logic [3:0]      engine_commit,
  input  logic [3:0][2:0] engine_commit_channel,
  output logic [3:0][7:0] engine_dec_en,
  output logic [3:0][7:0] engine_err_en
);

  localparam logic [31:0] IDENTITY = 32'h5444_4645;

  logic            request_pin;
  logic            write_pin;
  logic [15:2]     address_pin;
  logic [1:0]      wdata_pin;
  logic            request;
  logic            acknowledge_reg;

  logic            request_core;
  logic            acknowledge;
  logic            start;
  logic            stage1;
  logic            stage2;
  logic            access_write;
  logic [15:2]     access_address;
  logic [1:0]      access_wdata;
  logic [7:0]      page;
  logic [4:0]      entry;
  logic            channel_entry;
  logic [31:0]     read_base;
  logic [31:0]     read_symbols;
  logic [15:0]     read_restarts;
  logic [15:0]     read_commits;
  logic [1:0]      read_config;
  logic [31:0]     read_data;

  logic [3:0]      symbol;
  logic [3:0][2:0] symbol_channel;
  logic [3:0]      restart;
  logic [3:0][2:0] restart_channel;
  logic [3:0]      commit;
  logic [3:0][2:0] commit_channel;
  logic [1023:0]   symbols;
  logic [511:0]    restarts;
  logic [511:0]    commits;
  logic [31:0]     committed_total;
  logic [31:0]     dropped_total;
  logic [31:0]     replaced_total;
  logic [31:0]     dec_en;
  logic [31:0]     err_en;

  // capture the port
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    write_pin <= reg_write;
    address_pin <= reg_addr[15:2];
    wdata_pin <= reg_wdata[1:0];
  end

  // run the handshake toward clk_core
  // The request toward the core falls as soon as it is acknowledged, so a core reset never repeats a finished access.
  tdfe_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk_reg),
    .data_in  (acknowledge),
    .data_out (acknowledge_reg)
  );

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (request) begin
      if (acknowledge_reg) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (reg_ack) begin
      if (!request_pin) begin
        reg_ack <= 1'b0;
      end
    end else if (request_pin & !acknowledge_reg) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else if (request & acknowledge_reg) begin
      reg_rdata <= read_data;
    end
  end

  // take the request in clk_core
  tdfe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_core)
  );

  assign start = request_core & !acknowledge & !stage1 & !stage2;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      stage1 <= start;
      stage2 <= stage1;
      acknowledge <= stage2 | (acknowledge & request_core);
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      access_write <= write_pin;
      access_address <= address_pin;
      access_wdata <= wdata_pin;
    end
  end

  // decode the address
  assign page = access_address[15:8];
  assign entry = access_address[6:2];
  assign channel_entry = !access_address[7];

  // read the counters before this cycle's counts
  always_ff @(posedge clk_core) begin
    if (stage1) begin
      case (entry)
        5'd0:    read_base <= IDENTITY;
        5'd1:    read_base <= {28'd0, engine_ready};
        5'd2:    read_base <= committed_total;
        5'd3:    read_base <= dropped_total;
        5'd4:    read_base <= replaced_total;
        default: read_base <= '0;
      endcase
      read_symbols <= symbols[32 * entry +: 32];
      read_restarts <= restarts[16 * entry +: 16];
      read_commits <= commits[16 * entry +: 16];
      read_config <= {err_en[entry], dec_en[entry]};
    end
  end

  // select the page
  always_ff @(posedge clk_core) begin
    if (stage2) begin
      if ((page == 8'd0) & (access_address[7:5] == 3'd0)) begin
        read_data <= read_base;
      end else if ((page == 8'd1) & channel_entry) begin
        read_data <= {30'd0, read_config};
      end else if ((page == 8'd2) & channel_entry) begin
        read_data <= read_symbols;
      end else if ((page == 8'd3) & channel_entry) begin
        read_data <= {16'd0, read_restarts};
      end else if ((page == 8'd4) & channel_entry) begin
        read_data <= {16'd0, read_commits};
      end else begin
        read_data <= '0;
      end
    end
  end

  // write the channel configuration
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      dec_en <= '1;
      err_en <= '1;
    end else if (stage1 & access_write & (page == 8'd1) & channel_entry) begin
      dec_en[entry] <= access_wdata[0];
      err_en[entry] <= access_wdata[1];
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_dec_en[e] = dec_en[8 * e +: 8];
      engine_err_en[e] = err_en[8 * e +: 8];
    end
  end

  // register the engines' status pulses
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      symbol <= '0;
      restart <= '0;
      commit <= '0;
    end else begin
      symbol <= engine_symbol;
      restart <= engine_restart;
      commit <= engine_commit;
    end
  end

  always_ff @(posedge clk_core) begin
    symbol_channel <= engine_symbol_channel;
    restart_channel <= engine_restart_channel;
    commit_channel <= engine_commit_channel;
  end

  // count per channel
  for (genvar e = 0; e < 4; e++) begin : g_engine
    top_channel_counters #(
      .WIDTH (32)
    ) u_symbols (
      .clk_core      (clk_core),
      .core_reset_n  (core_reset_n),
      .scan_en       (scan_en),
      .event_valid   (symbol[e]),
      .event_channel (symbol_channel[e]),
      .counts        (symbols[256 * e +: 256])
    );

    top_channel_counters #(
      .WIDTH (16)
    ) u_restarts (
      .clk_core      (clk_core),
      .core_reset_n  (core_reset_n),
      .scan_en       (scan_en),
      .event_valid   (restart[e]),
      .event_channel (restart_channel[e]),
      .counts        (restarts[128 * e +: 128])
    );

    top_channel_counters #(
      .WIDTH (16)
    ) u_commits (
      .clk_core      (clk_core),
      .core_reset_n  (core_reset_n),
      .scan_en       (scan_en),
      .event_valid   (commit[e]),
      .event_channel (commit_channel[e]),
      .counts        (commits[128 * e +: 128])
    );
  end

  // count tap sets
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      committed_total <= '0;
      dropped_total <= '0;
      replaced_total <= '0;
    end else begin
      committed_total <= committed_total + 32'(commit[0]) + 32'(commit[1]) + 32'(commit[2]) + 32'(commit[3]);
      dropped_total <= dropped_total + {30'd0, sets_dropped};
      replaced_total <= replaced_total + {31'd0, sets_replaced};
    end
  end

endmodule
