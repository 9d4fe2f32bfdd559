// Engine bench against the reference model

`timescale 1ps/1ps

module tdfe_engine_tb #(
  parameter int TAP_UNITS = 32
);

  logic         clk_core = 1'b0;
  logic         clk_fe = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fe_n = 1'b0;
  logic         rst_link_core_n = 1'b0;
  logic         rst_link_fe_n = 1'b0;
  logic         sym_valid = 1'b0;
  logic [20:0]  sym_data = '0;
  logic [7:0]   sym_space;
  logic [7:0]   tap_avail = '0;
  logic         tap_take;
  logic [2:0]   tap_take_channel;
  logic         tap_wvalid = 1'b0;
  logic [127:0] tap_wdata = '0;
  logic         err_valid;
  logic         err_ready = 1'b0;
  logic [31:0]  err_data;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [15:0]  dec_data;
  logic         sts_ready;
  logic         sts_symbol;
  logic [2:0]   sts_symbol_channel;
  logic         sts_restart;
  logic [2:0]   sts_restart_channel;
  logic         sts_commit;
  logic [2:0]   sts_commit_channel;
  logic [1:0]   scan_out;

  always #555 clk_core = !clk_core;
  always #833 clk_fe = !clk_fe;

  tdfe_engine #(
    .TAP_UNITS (TAP_UNITS)
  ) dut (
    .clk_core            (clk_core),
    .clk_fe              (clk_fe),
    .rst_core_n          (rst_core_n),
    .rst_fe_n            (rst_fe_n),
    .rst_link_core_n     (rst_link_core_n),
    .rst_link_fe_n       (rst_link_fe_n),
    .sym_valid           (sym_valid),
    .sym_data            (sym_data),
    .sym_space           (sym_space),
    .tap_avail           (tap_avail),
    .tap_take            (tap_take),
    .tap_take_channel    (tap_take_channel),
    .tap_wvalid          (tap_wvalid),
    .tap_wdata           (tap_wdata),
    .err_valid           (err_valid),
    .err_ready           (err_ready),
    .err_data            (err_data),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_data            (dec_data),
    .cfg_dec_en          (dec_enable),
    .cfg_err_en          (err_enable),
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

  // expected records and bytes per channel, in the model's order
  logic [31:0]  symbols [8][$];
  logic [31:0]  errors [8][$];
  logic [15:0]  bytes [8][$];
  logic [131:0] tap_words [$];
  string        folder;
  int           gap_percent;
  int           stall_percent;
  int           failures = 0;
  int           error_count = 0;
  int           byte_count = 0;
  int           expected_errors = 0;
  int           expected_bytes = 0;
  int           commits = 0;
  int           channel_errors [8] = '{default: 0};
  int           symbols_sent = 0;
  longint       cycles = 0;
  string        log_name;
  int           log_file = 0;
  longint       reset_link_at = -1;
  longint       reset_core_at = -1;
  logic [7:0]   dec_enable = 8'hff;
  logic [7:0]   err_enable = 8'hff;
  logic [31:0]  in_flight [8][$];
  int           taken = 0;

  task automatic read_words(input string name, input int kind);
    int          handle;
    logic [131:0] value;
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s/%s", folder, name);
      $finish;
    end
    while ($fscanf(handle, "%h\n", value) == 1) begin
      case (kind)
        0: symbols[value[18:16]].push_back(value[31:0]);
        1: begin
          errors[value[24:22]].push_back(value[31:0]);
          expected_errors++;
        end
        2: begin
          bytes[value[10:8]].push_back(value[15:0]);
          expected_bytes++;
        end
        default: tap_words.push_back(value);
      endcase
    end
    $fclose(handle);
  endtask

  // symbols, round robin over channels with space
  int next_channel = 0;

  always @(posedge clk_fe) begin
    sym_valid <= 1'b0;
    if (rst_link_fe_n && (log_file != 0 || commits * 35 == tap_words.size())) begin
      for (int i = 0; i < 8; i++) begin
        automatic int c = (next_channel + i) % 8;
        if (sym_space[c] && symbols[c].size() != 0 && !(sym_valid && sym_data[18:16] == 3'(c))) begin
          sym_valid <= 1'b1;
          sym_data <= {symbols[c][0][22:21], 3'(c), symbols[c][0][15:0]};
          in_flight[c].push_back(symbols[c][0]);
          void'(symbols[c].pop_front());
          symbols_sent++;
          next_channel = (c + 1) % 8;
          break;
        end
      end
    end
  end

  // tap sets, one channel at a time, words with random gaps
  int set_index = 0;
  int word_index = -1;

  always @(posedge clk_core) begin
    tap_wvalid <= 1'b0;
    if (!rst_core_n) begin
      tap_avail <= '0;
      if (word_index >= 0) begin
        word_index = -1;
        set_index++;
      end
    end else if (sts_ready && set_index * 35 < tap_words.size()) begin
      if (word_index < 0) begin
        tap_avail <= 8'(1) << tap_words[set_index*35][131:128];
        if (tap_take) begin
          tap_avail <= '0;
          if (tap_take_channel != tap_words[set_index*35][130:128]) begin
            $display("BENCH FAIL take of channel %0d, offered %0d", tap_take_channel, tap_words[set_index*35][130:128]);
            failures++;
          end
          word_index = 0;
        end
      end else if ($urandom_range(99) >= gap_percent) begin
        tap_wvalid <= 1'b1;
        tap_wdata <= tap_words[set_index*35 + word_index][127:0];
        word_index++;
        if (word_index == 35) begin
          word_index = -1;
          set_index++;
        end
      end
    end
    if (sts_commit) begin
      commits++;
      $display("commit of channel %0d at cycle %0d", sts_commit_channel, cycles);
      if (log_file != 0) begin
        $fdisplay(log_file, "C %0d %0d", sts_commit_channel, set_index - 1);
      end
    end
  end

  // taken symbols and restarts for the logged mode
  always @(posedge clk_core) begin
    if (sts_symbol) begin
      taken++;
      if (log_file != 0) begin
        $fdisplay(log_file, "S %0d %08h", sts_symbol_channel, in_flight[sts_symbol_channel][0]);
      end
      void'(in_flight[sts_symbol_channel].pop_front());
    end
    if (sts_restart && log_file != 0) begin
      $fdisplay(log_file, "L %0d", sts_restart_channel);
    end
  end

  // resets in mid traffic, symbols in the FIFOs are lost
  always @(posedge clk_core) begin
    if (cycles == reset_link_at || cycles == reset_core_at) begin
      if (log_file != 0) begin
        $fdisplay(log_file, "R %s", (cycles == reset_core_at) ? "core" : "link");
      end
      $display("reset of the %s at cycle %0d", (cycles == reset_core_at) ? "core" : "link", cycles);
      for (int c = 0; c < 8; c++) begin
        in_flight[c].delete();
      end
      if (cycles == reset_core_at) begin
        rst_core_n <= 1'b0;
      end
      rst_link_core_n <= 1'b0;
      rst_link_fe_n <= 1'b0;
      rst_fe_n <= 1'b0;
    end
    if (cycles == reset_link_at + 20 || cycles == reset_core_at + 20) begin
      rst_core_n <= 1'b1;
      rst_link_core_n <= 1'b1;
      rst_link_fe_n <= 1'b1;
      rst_fe_n <= 1'b1;
    end
  end

  // outputs against the model
  always @(posedge clk_core) begin
    cycles++;
    if (log_file != 0) begin
      if (err_valid && err_ready) begin
        $fdisplay(log_file, "E %08h", err_data);
      end
      if (dec_valid && dec_ready) begin
        $fdisplay(log_file, "B %04h", dec_data);
      end
    end
    err_ready <= $urandom_range(99) >= stall_percent;
    dec_ready <= $urandom_range(99) >= stall_percent;
    if (err_valid && err_ready && log_file == 0) begin
      automatic int c = int'(err_data[24:22]);
      if (errors[c].size() == 0) begin
        $display("BENCH FAIL extra error record %08h", err_data);
        failures++;
      end else begin
        if (err_data != errors[c][0]) begin
          if (failures < 20) begin
            $display("mismatch channel %0d record %0d: got %08h expected %08h", c, channel_errors[c], err_data, errors[c][0]);
          end
          failures++;
        end
        void'(errors[c].pop_front());
      end
      channel_errors[c]++;
      error_count++;
      if (error_count % 1000 == 0) begin
        $display("%0d error records, %0d bytes checked at cycle %0d", error_count, byte_count, cycles);
      end
    end
    if (dec_valid && dec_ready && log_file == 0) begin
      automatic int c = int'(dec_data[10:8]);
      if (bytes[c].size() == 0) begin
        $display("BENCH FAIL extra byte %04h", dec_data);
        failures++;
      end else begin
        if (dec_data != bytes[c][0]) begin
          if (failures < 20) begin
            $display("mismatch channel %0d byte: got %04h expected %04h", c, dec_data, bytes[c][0]);
          end
          failures++;
        end
        void'(bytes[c].pop_front());
      end
      byte_count++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/engine/case1";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 30;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    read_words("symbols.hex", 0);
    read_words("errors.hex", 1);
    read_words("bytes.hex", 2);
    read_words("engine_taps.hex", 3);
    void'($value$plusargs("reset_link=%d", reset_link_at));
    void'($value$plusargs("reset_core=%d", reset_core_at));
    void'($value$plusargs("dec_enable=%h", dec_enable));
    void'($value$plusargs("err_enable=%h", err_enable));
    if ($value$plusargs("log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
      $fdisplay(log_file, "G %02h %02h", dec_enable, err_enable);
    end
    $display("case %s: %0d error records, %0d bytes, %0d tap sets expected", folder, expected_errors, expected_bytes, tap_words.size() / 35);

    repeat (10) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_link_core_n <= 1'b1;
    @(posedge clk_fe);
    rst_fe_n <= 1'b1;
    rst_link_fe_n <= 1'b1;
    wait (sts_ready);
    $display("engine ready at cycle %0d", cycles);

    // logged mode: run until every symbol is taken and the outputs drain
    if (log_file != 0) begin
      automatic longint last_progress = cycles;
      automatic int last_taken = 0;
      forever begin
        @(posedge clk_core);
        if (taken != last_taken || tap_wvalid) begin
          last_taken = taken;
          last_progress = cycles;
        end
        if (cycles - last_progress > 3000) begin
          break;
        end
      end
      $display("logged mode: %0d symbols sent, %0d taken, %0d commits in %0d cycles", symbols_sent, taken, commits, cycles);
      $fclose(log_file);
      $finish;
    end

    // run until every expected output has come, or nothing moves for long
    begin
      automatic longint last_progress = 0;
      automatic int last_count = 0;
      while (error_count + byte_count < expected_errors + expected_bytes) begin
        @(posedge clk_core);
        if (error_count + byte_count != last_count || commits * 35 != tap_words.size()) begin
          last_count = error_count + byte_count;
          last_progress = cycles;
        end
        if (cycles - last_progress > 20000) begin
          $display("BENCH FAIL no progress: %0d of %0d records, %0d of %0d bytes, %0d symbols sent", error_count, expected_errors, byte_count, expected_bytes, symbols_sent);
          $finish;
        end
      end
    end
    repeat (200) @(posedge clk_core);
    $display("%0d error records and %0d bytes checked, %0d symbols in %0d cycles", error_count, byte_count, symbols_sent, cycles);
    $display("FIGURE engine_cycles %0d", cycles);
    if (failures == 0 && error_count == expected_errors && byte_count == expected_bytes) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
