// Kitalpha-TDFE top-level testbench

`timescale 1ns / 1ps

module tdfe_tb;

  localparam int CHANNELS = 32;
  localparam int MAX_PHASES = 128;
  localparam int CASE_SPACE = 4096;
  localparam int SYMBOL_SPACE = 1 << 17;
  localparam int TAP_SPACE = 1 << 14;
  localparam int BYTE_SPACE = 1 << 14;
  localparam int MAX_REPORTS = 30;

  // command codes of case.hex, as tests/cases/generate.py writes them
  localparam int END = 0;
  localparam int SEND_SYMBOLS = 1;
  localparam int SEND_TAPS = 2;
  localparam int WAIT_SENT = 3;
  localparam int DRAIN = 4;
  localparam int RESET_ASSERT = 5;
  localparam int RESET_RELEASE = 6;
  localparam int WAIT_NS = 7;
  localparam int REG_READ = 8;
  localparam int REG_WRITE = 9;
  localparam int REG_WAIT = 10;
  localparam int REG_POLL = 11;
  localparam int SET_READY = 12;
  localparam int MEASURE_START = 13;
  localparam int MEASURE_STOP = 14;
  localparam int CHECK_SETS = 15;
  localparam int RESET_PULSE = 16;
  localparam int WAIT_TAP_EDGE = 17;
  localparam int CHECK_CUT_SET = 18;
  localparam int WAIT_RECORDS = 19;

  // outcomes that CHECK_CUT_SET accepts
  localparam int KEPT_OR_DROPPED = 0;
  localparam int KEPT = 1;
  localparam int DROPPED = 2;

  localparam int CORE = 0;
  localparam int FE = 1;
  localparam int REG = 2;
  localparam logic [31:0] ALL = 32'hFFFFFFFF;

  // clocks
  real core_period = 1.111;
  real fe_period = 1.666;
  real reg_period = 10.0;
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_reg = 1'b0;

  // resets
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // ports
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [31:0] sym_data = '0;
  logic        tap_valid = 1'b0;
  logic        tap_ready;
  logic [63:0] tap_data = '0;
  logic        err_valid;
  logic        err_ready = 1'b0;
  logic [31:0] err_data;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [15:0] dec_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  tdfe dut (
    .clk_core  (clk_core),
    .clk_fe    (clk_fe),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_fe_n  (rst_fe_n),
    .rst_reg_n (rst_reg_n),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .tap_valid (tap_valid),
    .tap_ready (tap_ready),
    .tap_data  (tap_data),
    .err_valid (err_valid),
    .err_ready (err_ready),
    .err_data  (err_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // case data
  logic [31:0] case_words [CASE_SPACE];
  logic [31:0] symbol_words [SYMBOL_SPACE];
  logic [63:0] tap_words [TAP_SPACE];
  logic [31:0] error_words [SYMBOL_SPACE];
  logic [15:0] byte_words [BYTE_SPACE];
  int phase_count;
  int symbol_first [MAX_PHASES];
  int symbol_count [MAX_PHASES];
  int tap_first [MAX_PHASES];
  int tap_count [MAX_PHASES];
  int error_first [MAX_PHASES];
  int error_count [MAX_PHASES];
  int byte_first [MAX_PHASES];
  int byte_count [MAX_PHASES];
  string test_name;
  string folder;

  // bookkeeping
  int errors = 0;
  int records_checked = 0;
  int bytes_checked = 0;
  longint core_cycles = 0;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR [%0.3f us] %s", now_us(), message);
    end
  endfunction

  function automatic string domain_name(logic [31:0] domain);
    string name;
    name = domain == CORE ? "core" : "front-end";
    if (domain == REG) begin
      name = "register";
    end
    return name;
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s", now_us(), message);
  endfunction

  // clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.2;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.5;
    forever begin
      clk_fe = 1'b1;
      #(fe_period / 2.0);
      clk_fe = 1'b0;
      #(fe_period / 2.0);
    end
  end

  initial begin
    #1.3;
    forever begin
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_cycles++;
  end

  // clk_fe edges, numbered for the reset pulses
  longint fe_cycles = 0;

  always @(posedge clk_fe) begin
    fe_cycles++;
  end

  // reset state seen by the monitors
  bit core_in_reset = 1'b1;
  bit fe_in_reset = 1'b1;
  bit reg_in_reset = 1'b1;
  int core_reset_fe_edges = 0;
  int fe_reset_fe_edges = 0;
  int core_reset_core_edges = 0;
  int reg_reset_reg_edges = 0;
  realtime ready_expected_from = 0;
  bit ready_watch = 1'b0;

  // reset pulses
  // The ports fall at the first edge of their clock after the assertion, so a record or byte taken there is an old
  // one, and every later record must come from a symbol sent after the pulse. Bytes decoded before an fe reset are
  // still sent, so after an fe pulse old bytes may follow, each the next one of its channel. sym_ready, tap_ready and
  // err_valid stay low from the first clk_fe edge through the first one after the release, and dec_valid likewise
  // on clk_core after a core pulse. A core reset clears the taps of eight channels, at least 64 clk_core cycles of
  // work at 8 cycles per channel as in a commit, so after a core pulse they stay low that long after the release.
  localparam longint NO_EDGE = 64'h7FFFFFFFFFFFFFFF;
  localparam int CLEAR_CYCLES = 64;
  bit      pulse_seen = 1'b0;
  bit      pulse_core = 1'b0;
  bit      pulse_settling = 1'b0;
  bit      pulse_reported = 1'b0;
  longint  pulse_fe_edge = 0;
  longint  pulse_core_edge = 0;
  longint  quiet_fe_last = 0;
  longint  quiet_core_last = 0;
  realtime quiet_until = 0;
  realtime pulse_released = 0;

  function automatic string since_pulse();
    if (!pulse_seen || fe_cycles + 1 - pulse_fe_edge > 20000) begin
      return "";
    end
    return $sformatf(", %0d clk_fe cycles after the first edge of the reset pulse", fe_cycles + 1 - pulse_fe_edge);
  endfunction

  // symbol sender
  int  symbol_phase = -1;
  int  symbol_queued = -1;
  bit  symbol_active = 1'b0;
  bit  symbol_stop = 1'b0;
  bit  symbol_taking = 1'b0;
  int  symbol_index = 0;
  int  symbol_sent = 0;
  longint symbols_total = 0;

  always @(negedge clk_fe) begin
    if (symbol_taking) begin
      symbol_taking = 1'b0;
      symbol_sent++;
      symbols_total++;
      symbol_index++;
      if (symbol_stop || symbol_index == symbol_first[symbol_phase] + symbol_count[symbol_phase]) begin
        symbol_active = 1'b0;
        symbol_stop = 1'b0;
      end
    end
    if (!symbol_active && symbol_queued >= 0) begin
      symbol_phase = symbol_queued;
      symbol_queued = -1;
      symbol_index = symbol_first[symbol_phase];
      symbol_sent = 0;
      symbol_active = symbol_count[symbol_phase] > 0;
    end
    sym_valid = symbol_active;
    sym_data = symbol_active ? symbol_words[symbol_index] : '0;
    symbol_taking = sym_valid && sym_ready;
  end

  // tap sender
  int  tap_phase = -1;
  int  tap_queued = -1;
  bit  tap_repeat = 1'b0;
  bit  tap_queued_repeat = 1'b0;
  bit  tap_active = 1'b0;
  bit  tap_taking = 1'b0;
  int  tap_index = 0;
  int  tap_sent = 0;
  int  sets_sent = 0;
  int  tap_longest_wait = 0;
  int  tap_wait = 0;
  longint tap_last_edge = 0;

  always @(negedge clk_fe) begin
    if (tap_taking) begin
      tap_taking = 1'b0;
      tap_sent++;
      if (tap_data[60]) begin
        sets_sent++;
      end
      tap_index++;
      if (tap_index == tap_first[tap_phase] + tap_count[tap_phase]) begin
        if (tap_repeat && symbol_active) begin
          tap_index = tap_first[tap_phase];
        end else begin
          tap_active = 1'b0;
        end
      end
    end
    if (!tap_active && tap_queued >= 0) begin
      tap_phase = tap_queued;
      tap_repeat = tap_queued_repeat;
      tap_queued = -1;
      tap_index = tap_first[tap_phase];
      tap_sent = 0;
      tap_active = tap_count[tap_phase] > 0;
    end
    tap_valid = tap_active;
    tap_data = tap_active ? tap_words[tap_index] : '0;
    tap_taking = tap_valid && tap_ready;

    // note the edge that takes the newest phase's last word
    if (tap_taking && tap_queued < 0 && !tap_repeat
        && tap_index == tap_first[tap_phase] + tap_count[tap_phase] - 1) begin
      tap_last_edge = fe_cycles + 1;
    end

    // longest wait for tap_ready outside resets
    if (tap_valid && !tap_ready && !core_in_reset && !fe_in_reset) begin
      tap_wait++;
      if (tap_wait > tap_longest_wait) begin
        tap_longest_wait = tap_wait;
      end
    end else begin
      tap_wait = 0;
    end
  end

  // expected records and bytes of the current phase, by channel
  int error_queue [CHANNELS][$];
  int byte_queue [CHANNELS][$];
  int byte_leftover [CHANNELS][$];
  int records_in_phase [CHANNELS];
  int bytes_in_phase [CHANNELS];
  int check_phase = -1;
  bit check_cut = 1'b0;

  function automatic bit queues_empty();
    for (int c = 0; c < CHANNELS; c++) begin
      if (error_queue[c].size() != 0 || byte_queue[c].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_missing(string when);
    for (int c = 0; c < CHANNELS; c++) begin
      if (error_queue[c].size() != 0 || byte_queue[c].size() != 0) begin
        fail($sformatf("%s: channel %0d of phase %0d still misses %0d records and %0d bytes (received %0d and %0d)",
                       when, c, check_phase, error_queue[c].size(), byte_queue[c].size(),
                       records_in_phase[c], bytes_in_phase[c]));
      end
    end
  endfunction

  function automatic void expect_phase(int phase);
    if (!check_cut) begin
      report_missing("next phase");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      error_queue[c].delete();
      byte_queue[c].delete();
      records_in_phase[c] = 0;
      bytes_in_phase[c] = 0;
    end
    for (int i = error_first[phase]; i < error_first[phase] + error_count[phase]; i++) begin
      error_queue[error_words[i][26:22]].push_back(i);
    end
    for (int i = byte_first[phase]; i < byte_first[phase] + byte_count[phase]; i++) begin
      byte_queue[byte_words[i][12:8]].push_back(i);
    end
    check_phase = phase;
    check_cut = 1'b0;
  endfunction

  // ready patterns: 0 low, 1 high, 2 pseudo-random, 3 sparse (about one cycle in 16)
  int err_mode = 0;
  int dec_mode = 0;
  logic [15:0] err_lfsr = 16'hACE1;
  logic [15:0] dec_lfsr = 16'h1D2B;

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  function automatic logic ready_of(int mode, logic [15:0] value);
    return mode == 1 || (mode == 2 && value[0]) || (mode == 3 && value[3:0] == 4'd0);
  endfunction

  // throughput window
  bit measuring = 1'b0;
  realtime measure_start = 0;
  longint measured [4];

  // error records
  bit err_last_valid = 1'b0;
  bit err_last_ready = 1'b0;
  logic [31:0] err_last_data = '0;

  always @(negedge clk_fe) begin
    int channel;
    int index;
    err_lfsr = lfsr_step(err_lfsr);
    err_ready = ready_of(err_mode, err_lfsr);

    // output held until taken
    if (err_last_valid && !err_last_ready && !core_in_reset && !fe_in_reset && !pulse_settling
        && (!err_valid || err_data !== err_last_data)) begin
      fail($sformatf("err_valid or err_data changed before the record %08h was taken", err_last_data));
    end
    err_last_valid = err_valid;
    err_last_ready = err_ready;
    err_last_data = err_data;

    if (err_valid === 1'b1 && err_ready) begin
      channel = int'(err_data[26:22]);
      if (measuring) begin
        measured[channel / 8]++;
      end
      if (error_queue[channel].size() == 0) begin
        fail($sformatf("extra error record %08h for channel %0d after %0d records of phase %0d%s",
                       err_data, channel, records_in_phase[channel], check_phase, since_pulse()));
      end else begin
        index = error_queue[channel].pop_front();
        if (err_data !== error_words[index]) begin
          fail($sformatf("channel %0d phase %0d record %0d: expected %08h (e %0d, level %0d, data %0d, marks %0d%0d), got %08h (e %0d, level %0d, data %0d, marks %0d%0d)%s",
                         channel, check_phase, records_in_phase[channel], error_words[index],
                         $signed(error_words[index][15:0]), error_words[index][18:16], error_words[index][19],
                         error_words[index][20], error_words[index][21],
                         err_data, $signed(err_data[15:0]), err_data[18:16], err_data[19], err_data[20], err_data[21],
                         since_pulse()));
        end
        records_checked++;
      end
      records_in_phase[channel]++;
    end
  end

  // decoded bytes
  bit dec_last_valid = 1'b0;
  bit dec_last_ready = 1'b0;
  logic [15:0] dec_last_data = '0;

  always @(negedge clk_core) begin
    int channel;
    int index;
    bit old_byte;
    dec_lfsr = lfsr_step(dec_lfsr);
    dec_ready = ready_of(dec_mode, dec_lfsr);

    if (dec_last_valid && !dec_last_ready && !core_in_reset && !(pulse_core && pulse_settling)
        && (!dec_valid || dec_data !== dec_last_data)) begin
      fail($sformatf("dec_valid or dec_data changed before the byte %04h was taken", dec_last_data));
    end
    dec_last_valid = dec_valid;
    dec_last_ready = dec_ready;
    dec_last_data = dec_data;

    if (dec_valid === 1'b1 && dec_ready) begin
      channel = int'(dec_data[12:8]);

      // a byte decoded before an fe pulse, until the first that is not
      old_byte = byte_leftover[channel].size() != 0 && dec_data === byte_words[byte_leftover[channel][0]];
      if (old_byte) begin
        void'(byte_leftover[channel].pop_front());
        bytes_checked++;
      end else begin
        byte_leftover[channel].delete();
        if (byte_queue[channel].size() == 0) begin
          fail($sformatf("extra byte %04h for channel %0d after %0d bytes of phase %0d%s",
                         dec_data, channel, bytes_in_phase[channel], check_phase, since_pulse()));
        end else begin
          index = byte_queue[channel].pop_front();
          if (dec_data !== byte_words[index]) begin
            fail($sformatf("channel %0d phase %0d byte %0d: expected %04h, got %04h",
                           channel, check_phase, bytes_in_phase[channel], byte_words[index], dec_data));
          end
          bytes_checked++;
        end
        bytes_in_phase[channel]++;
      end
    end
  end

  // ports held quiet while the logic behind them is in reset
  always @(negedge clk_fe) begin
    bit quiet;
    bit settled;
    string taken;
    if (core_in_reset) begin
      core_reset_fe_edges++;
    end
    if (fe_in_reset) begin
      fe_reset_fe_edges++;
    end
    if ((core_in_reset && core_reset_fe_edges > 3) || (fe_in_reset && fe_reset_fe_edges > 1)) begin
      if (sym_ready !== 1'b0 || tap_ready !== 1'b0 || err_valid !== 1'b0) begin
        fail($sformatf("sym_ready %b, tap_ready %b, err_valid %b during a reset", sym_ready, tap_ready, err_valid));
      end
    end

    // the same from the first edge after a reset pulse
    quiet = pulse_seen && fe_cycles + 1 > pulse_fe_edge && (fe_cycles + 1 <= quiet_fe_last || $realtime < quiet_until);
    if (quiet && !pulse_reported && (sym_ready !== 1'b0 || tap_ready !== 1'b0 || err_valid !== 1'b0)) begin
      pulse_reported = 1'b1;
      taken = "";
      if (sym_valid && sym_ready === 1'b1) begin
        taken = ", and a symbol is taken";
      end
      fail($sformatf("sym_ready %b, tap_ready %b, err_valid %b at clk_fe edge %0d after the %s reset pulse, %0.1f ns %s",
                     sym_ready, tap_ready, err_valid, fe_cycles + 1 - pulse_fe_edge, domain_name(pulse_core ? CORE : FE),
                     $realtime - pulse_released, {"after its release", taken}));
    end

    settled = !pulse_settling || (fe_cycles + 1 > pulse_fe_edge && !quiet);
    if (ready_watch && !core_in_reset && !fe_in_reset && settled && sym_ready === 1'b1) begin
      ready_watch = 1'b0;
      pulse_settling = 1'b0;
      note($sformatf("sym_ready rises %0.1f ns after the reset ends", $realtime - ready_expected_from));
      if ($realtime - ready_expected_from > 256.0 * core_period + 12.0 * fe_period) begin
        fail("sym_ready rose later than 256 clk_core cycles after the reset");
      end
    end
  end

  always @(negedge clk_core) begin
    bit quiet;
    if (core_in_reset) begin
      core_reset_core_edges++;
      if (core_reset_core_edges > 1 && dec_valid !== 1'b0) begin
        fail("dec_valid high during the core reset");
      end
    end
    quiet = pulse_seen && pulse_core && core_cycles + 1 > pulse_core_edge
            && (core_cycles + 1 <= quiet_core_last || $realtime < quiet_until);
    if (quiet && !pulse_reported && dec_valid !== 1'b0) begin
      pulse_reported = 1'b1;
      fail($sformatf("dec_valid %b at clk_core edge %0d after the core reset pulse", dec_valid,
                     core_cycles + 1 - pulse_core_edge));
    end
  end

  // register requester
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          quiet;
  } request_t;

  request_t reg_queue [$];
  request_t reg_current;
  int reg_state = 0;
  int reg_done = 0;
  int reg_issued = 0;
  int reg_checked = 0;
  logic [31:0] reg_last_data = '0;
  realtime reg_started = 0;

  function automatic void reg_enqueue(bit write, logic [15:0] address, logic [31:0] data,
                                      logic [31:0] expected, logic [31:0] mask, bit quiet);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.expected = expected;
    request.mask = mask;
    request.quiet = quiet;
    reg_queue.push_back(request);
    reg_issued++;
  endfunction

  always @(negedge clk_reg) begin
    if (reg_in_reset) begin
      reg_reset_reg_edges++;
      if (reg_reset_reg_edges > 1 && reg_ack !== 1'b0) begin
        fail("reg_ack high during the register reset");
      end
    end else begin
      case (reg_state)
        0: begin
          if (reg_queue.size() != 0) begin
            reg_current = reg_queue.pop_front();
            reg_req = 1'b1;
            reg_write = reg_current.write;
            reg_addr = reg_current.address;
            reg_wdata = reg_current.data;
            reg_started = $realtime;
            reg_state = 1;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            reg_last_data = reg_rdata;
            if (!reg_current.write) begin
              if (!reg_current.quiet && reg_current.mask == '0) begin
                note($sformatf("register %04h reads %08h", reg_current.address, reg_rdata));
              end
              if (reg_current.mask != '0) begin
                reg_checked++;
              end
              if ((reg_rdata & reg_current.mask) !== (reg_current.expected & reg_current.mask)) begin
                fail($sformatf("register %04h reads %08h, expected %08h", reg_current.address, reg_rdata,
                               reg_current.expected));
              end
            end
            reg_req = 1'b0;
            reg_state = 2;
          end else if ($realtime - reg_started > 20000.0) begin
            fail($sformatf("no reg_ack for the request to %04h", reg_current.address));
            reg_req = 1'b0;
            reg_state = 2;
          end
        end
        default: begin
          if (reg_ack === 1'b0) begin
            reg_state = 0;
            reg_done++;
          end
        end
      endcase
    end
  end

  task automatic reg_wait_all(int timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while ((reg_done != reg_issued) && $realtime < limit) begin
      @(negedge clk_reg);
    end
    if (reg_done != reg_issued) begin
      fail("register accesses did not complete");
    end
  endtask

  task automatic reg_read_now(logic [15:0] address, output logic [31:0] value);
    reg_enqueue(1'b0, address, '0, '0, '0, 1'b1);
    reg_wait_all(30000);
    value = reg_last_data;
  endtask

  // resets
  task automatic assert_reset(int domain, int drop_senders);
    case (domain)
      CORE: begin
        @(posedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b0;
        core_in_reset = 1'b1;
        core_reset_fe_edges = 0;
        core_reset_core_edges = 0;
      end
      FE: begin
        @(posedge clk_fe);
        #(fe_period / 4.0);
        rst_fe_n = 1'b0;
        fe_in_reset = 1'b1;
        fe_reset_fe_edges = 0;
      end
      default: begin
        @(posedge clk_reg);
        #(reg_period / 4.0);
        rst_reg_n = 1'b0;
        reg_in_reset = 1'b1;
        reg_reset_reg_edges = 0;
        if (reg_state == 1) begin
          note($sformatf("register request to %04h abandoned by the reset", reg_current.address));
          reg_done++;
        end else if (reg_state == 2) begin
          reg_done++;
        end
        reg_req = 1'b0;
        reg_state = 0;
      end
    endcase

    // senders in the reset domain start over, those outside it hold their word
    if (domain != REG) begin
      check_cut = 1'b1;
      if (drop_senders != 0) begin
        sym_valid = 1'b0;
        symbol_active = 1'b0;
        tap_valid = 1'b0;
        tap_active = 1'b0;
      end else if (symbol_active) begin
        symbol_stop = 1'b1;
      end
    end
  endtask

  task automatic release_reset(int domain);
    case (domain)
      CORE: begin
        @(posedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
        core_in_reset = 1'b0;
        sets_sent = 0;
        clear_set_counts();
      end
      FE: begin
        @(posedge clk_fe);
        #(fe_period / 4.0);
        rst_fe_n = 1'b1;
        fe_in_reset = 1'b0;
      end
      default: begin
        @(posedge clk_reg);
        #(reg_period / 4.0);
        rst_reg_n = 1'b1;
        reg_in_reset = 1'b0;
      end
    endcase
    if (domain != REG) begin
      ready_watch = 1'b1;
      ready_expected_from = $realtime;
    end
  endtask

  // a reset pulse of width_ps, offset_ps after a rising edge of the domain's own clock
  task automatic reset_pulse(int domain, int width_ps, int offset_ps);
    if (domain == CORE) begin
      @(posedge clk_core);
    end else begin
      @(posedge clk_fe);
    end
    #(real'(offset_ps) / 1000.0);

    // assertion, with the edges that follow it
    pulse_seen = 1'b1;
    pulse_core = domain == CORE;
    pulse_settling = 1'b1;
    pulse_reported = 1'b0;
    pulse_fe_edge = fe_cycles + 1;
    pulse_core_edge = core_cycles + 1;
    quiet_fe_last = NO_EDGE;
    quiet_core_last = NO_EDGE;
    quiet_until = 0;
    check_cut = 1'b1;
    if (symbol_active) begin
      symbol_stop = 1'b1;
    end
    if (domain == CORE) begin
      rst_core_n = 1'b0;
      core_in_reset = 1'b1;
      core_reset_fe_edges = 0;
      core_reset_core_edges = 0;
    end else begin
      rst_fe_n = 1'b0;
      fe_in_reset = 1'b1;
      fe_reset_fe_edges = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        byte_leftover[c] = byte_queue[c];
        byte_queue[c].delete();
      end
    end

    fork
      begin
        #(real'(width_ps) / 1000.0);
        if (domain == CORE) begin
          rst_core_n = 1'b1;
          core_in_reset = 1'b0;
          sets_sent = 0;
          clear_set_counts();
          quiet_until = $realtime + real'(CLEAR_CYCLES) * core_period;
        end else begin
          rst_fe_n = 1'b1;
          fe_in_reset = 1'b0;
        end
        pulse_released = $realtime;
        quiet_fe_last = fe_cycles + 2;
        quiet_core_last = core_cycles + 2;
        ready_watch = 1'b1;
        ready_expected_from = $realtime;
      end

      // records not sent by the first clk_fe edge are lost
      begin
        @(posedge clk_fe);
        for (int c = 0; c < CHANNELS; c++) begin
          error_queue[c].delete();
        end
      end

      // and after a core pulse, bytes not sent by the first clk_core edge
      begin
        @(posedge clk_core);
        if (domain == CORE) begin
          for (int c = 0; c < CHANNELS; c++) begin
            byte_queue[c].delete();
            byte_leftover[c].delete();
          end
        end
      end
    join
  endtask

  // wait until the given number of clk_fe edges after the one that took the newest tap phase's last word
  task automatic wait_tap_edge(int edges, int timeout_ns);
    realtime limit = $realtime + timeout_ns;
    longint remaining;
    while (tap_last_edge == 0 && $realtime < limit) begin
      @(negedge clk_fe);
    end
    remaining = tap_last_edge + edges - fe_cycles;
    if (tap_last_edge == 0 || remaining < 0) begin
      fail($sformatf("tap sender: the last word was not taken in time for a wait of %0d clk_fe edges after it", edges));
      return;
    end
    repeat (int'(remaining)) begin
      @(posedge clk_fe);
    end
  endtask

  // waits
  task automatic wait_sent(int port, logic [31:0] count, int timeout_ns);
    realtime limit = $realtime + timeout_ns;
    bit done;
    forever begin
      @(negedge clk_fe);
      // a count applies to the newest phase, so a phase still queued has sent nothing
      if (port == 0) begin
        done = symbol_queued < 0 && ((count == ALL) ? !symbol_active : symbol_sent >= int'(count));
      end else begin
        done = tap_queued < 0 && ((count == ALL) ? !tap_active : tap_sent >= int'(count));
      end
      if (done) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s sender: %0d words taken after %0d ns, waiting for %0d", port == 0 ? "symbol" : "tap",
                       port == 0 ? symbol_sent : tap_sent, timeout_ns, count == ALL ? -1 : int'(count)));
        break;
      end
    end
  endtask

  // every channel of the phase has sent count records, or all of its own
  task automatic wait_records(int count, int timeout_ns);
    realtime limit = $realtime + timeout_ns;
    bit done;
    forever begin
      @(negedge clk_fe);
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (records_in_phase[c] < count && error_queue[c].size() != 0) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      if ($realtime > limit) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (records_in_phase[c] < count && error_queue[c].size() != 0) begin
            fail($sformatf("channel %0d of phase %0d: %0d records after %0d ns, waiting for %0d", c, check_phase,
                           records_in_phase[c], timeout_ns, count));
          end
        end
        break;
      end
    end
  endtask

  task automatic drain(int timeout_ns);
    realtime limit = $realtime + timeout_ns;
    forever begin
      @(negedge clk_core);
      if (queues_empty() && !symbol_active && symbol_queued < 0 && !tap_active && tap_queued < 0) begin
        break;
      end
      if ($realtime > limit) begin
        report_missing("drain");
        if (symbol_active || tap_active) begin
          fail($sformatf("senders still busy: %0d symbol words and %0d tap words taken", symbol_sent, tap_sent));
        end
        break;
      end
    end
  endtask

  // A set whose last or faulty word was taken just before an fe reset is kept or dropped, as that word did or did not
  // reach staging, never both, and a drop counts once. The bench follows the counters from what it reads.
  int counted_committed = 0;
  int counted_dropped = 0;
  int counted_replaced = 0;
  int counted_commits [CHANNELS];

  function automatic void clear_set_counts();
    counted_committed = 0;
    counted_dropped = 0;
    counted_replaced = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      counted_commits[c] = 0;
    end
  endfunction

  // channel's set kept or dropped as allowed, and other's set after it committed
  task automatic check_cut_set(int channel, int other, int allowed);
    logic [31:0] committed;
    logic [31:0] dropped;
    logic [31:0] replaced;
    logic [31:0] commits;
    logic [31:0] other_commits;
    realtime limit;
    int kept;
    int cut;
    int others;
    string outcome;
    string expected;

    // both sets settled: one commit for other, and a commit or a drop for channel
    limit = $realtime + 20000.0;
    forever begin
      reg_read_now(16'h0008, committed);
      reg_read_now(16'h000C, dropped);
      if (int'(committed) + int'(dropped) >= counted_committed + counted_dropped + 2 || $realtime > limit) begin
        break;
      end
    end
    reg_read_now(16'h0400 + 16'(4 * channel), commits);
    reg_read_now(16'h0400 + 16'(4 * other), other_commits);
    reg_read_now(16'h0010, replaced);
    reg_read_now(16'h0008, committed);
    reg_read_now(16'h000C, dropped);

    kept = int'(commits[15:0]) - counted_commits[channel];
    cut = int'(dropped) - counted_dropped;
    others = int'(other_commits[15:0]) - counted_commits[other];
    outcome = $sformatf("CH_COMMITS[%0d] +%0d, SETS_DROPPED +%0d", channel, kept, cut);
    note($sformatf("set of channel %0d: %s, CH_COMMITS[%0d] +%0d, SETS_COMMITTED +%0d", channel, outcome, other,
                   others, int'(committed) - counted_committed));
    if (!((kept == 1 && cut == 0 && allowed != DROPPED) || (kept == 0 && cut == 1 && allowed != KEPT))) begin
      expected = "either one commit or one drop";
      if (allowed == KEPT) begin
        expected = "a commit and no drop";
      end else if (allowed == DROPPED) begin
        expected = "one drop and no commit";
      end
      fail($sformatf("set of channel %0d cut by the reset: %s, expected %s", channel, outcome, expected));
    end
    if (others != 1) begin
      fail($sformatf("the next set, of channel %0d, moved CH_COMMITS[%0d] by %0d", other, other, others));
    end
    if (int'(committed) - counted_committed != kept + others) begin
      fail($sformatf("SETS_COMMITTED moved by %0d, the channels' commits by %0d", int'(committed) - counted_committed,
                     kept + others));
    end
    if (int'(replaced) != counted_replaced) begin
      fail($sformatf("SETS_REPLACED moved by %0d", int'(replaced) - counted_replaced));
    end
    counted_committed = int'(committed);
    counted_dropped = int'(dropped);
    counted_replaced = int'(replaced);
    counted_commits[channel] = int'(commits[15:0]);
    counted_commits[other] = int'(other_commits[15:0]);
  endtask

  task automatic check_sets(int dropped);
    logic [31:0] committed;
    logic [31:0] replaced;
    logic [31:0] dropped_read;
    logic [31:0] commits;
    realtime limit;
    int sum;

    // a set that waited for a burst may commit after the traffic ends
    limit = $realtime + 20000.0;
    forever begin
      reg_read_now(16'h0008, committed);
      reg_read_now(16'h000C, dropped_read);
      reg_read_now(16'h0010, replaced);
      if (int'(committed) + int'(replaced) + int'(dropped_read) == sets_sent || $realtime > limit) begin
        break;
      end
    end

    sum = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read_now(16'h0400 + 16'(4 * c), commits);
      sum += int'(commits);
    end
    note($sformatf("%0d sets sent: %0d committed, %0d replaced, %0d dropped, channel commits add up to %0d",
                   sets_sent, committed, replaced, dropped_read, sum));
    if (int'(dropped_read) != dropped) begin
      fail($sformatf("SETS_DROPPED %0d, expected %0d", dropped_read, dropped));
    end
    if (int'(committed) + int'(replaced) + dropped != sets_sent) begin
      fail($sformatf("committed and replaced sets %0d + %0d, expected %0d", committed, replaced, sets_sent - dropped));
    end
    if (sum != int'(committed)) begin
      fail($sformatf("CH_COMMITS add up to %0d, SETS_COMMITTED is %0d", sum, committed));
    end
  endtask

  task automatic poll(logic [15:0] address, logic [31:0] expected, int timeout_ns);
    realtime limit = $realtime + timeout_ns;
    logic [31:0] value;
    forever begin
      reg_read_now(address, value);
      if (value === expected) begin
        note($sformatf("register %04h reaches %08h", address, value));
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("register %04h reads %08h after %0d ns, expected %08h", address, value, timeout_ns, expected));
        break;
      end
      #100;
    end
  endtask

  // case files
  realtime case_deadline = 0;

  task automatic load_case(string name);
    int word;
    int symbols;
    int taps;
    int records;
    int bytes;
    test_name = name;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "case.hex"}, case_words);
    phase_count = int'(case_words[0]);
    if (phase_count <= 0 || phase_count > MAX_PHASES) begin
      $display("BENCH FAIL no usable case in %s", folder);
      $finish;
    end
    symbols = 0;
    taps = 0;
    records = 0;
    bytes = 0;
    for (int p = 0; p < phase_count; p++) begin
      symbol_first[p] = symbols;
      symbol_count[p] = int'(case_words[2 + 4 * p]);
      tap_first[p] = taps;
      tap_count[p] = int'(case_words[3 + 4 * p]);
      error_first[p] = records;
      error_count[p] = int'(case_words[4 + 4 * p]);
      byte_first[p] = bytes;
      byte_count[p] = int'(case_words[5 + 4 * p]);
      if (symbol_count[p] > 0) begin
        $readmemh($sformatf("%ssymbols_%0d.hex", folder, p), symbol_words, symbols, symbols + symbol_count[p] - 1);
      end
      if (tap_count[p] > 0) begin
        $readmemh($sformatf("%staps_%0d.hex", folder, p), tap_words, taps, taps + tap_count[p] - 1);
      end
      if (error_count[p] > 0) begin
        $readmemh($sformatf("%sexpect_err_%0d.hex", folder, p), error_words, records, records + error_count[p] - 1);
      end
      if (byte_count[p] > 0) begin
        $readmemh($sformatf("%sexpect_dec_%0d.hex", folder, p), byte_words, bytes, bytes + byte_count[p] - 1);
      end
      symbols += symbol_count[p];
      taps += tap_count[p];
      records += error_count[p];
      bytes += byte_count[p];
    end
    note($sformatf("case %s: %0d phases, %0d symbols, %0d tap words, %0d records, %0d bytes",
                   test_name, phase_count, symbols, taps, records, bytes));
    case_deadline = $realtime + real'(case_words[1]) * 1000.0;
  endtask

  // watchdog, restarted by each case
  initial begin
    forever begin
      #1000;
      if (case_deadline > 0 && $realtime > case_deadline) begin
        fail($sformatf("watchdog: case %s did not finish", test_name));
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    end
  end

  // every domain reset again between the cases of one run
  task automatic restart_block();
    assert_reset(CORE, 1);
    assert_reset(FE, 1);
    assert_reset(REG, 1);
    err_mode = 0;
    dec_mode = 0;
    pulse_seen = 1'b0;
    pulse_settling = 1'b0;
    tap_last_edge = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      error_queue[c].delete();
      byte_queue[c].delete();
      byte_leftover[c].delete();
    end
    #30;
  endtask

  // command interpreter
  task automatic run_case();
    int position;
    int code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    real rate;
    real lowest;
    realtime window;

    position = 2 + 4 * phase_count;
    forever begin
      code = int'(case_words[position]);
      a = case_words[position + 1];
      b = case_words[position + 2];
      c = case_words[position + 3];
      position += 4;
      case (code)
        END: break;
        SEND_SYMBOLS: begin
          note($sformatf("phase %0d: %0d symbols, expecting %0d records and %0d bytes", a, symbol_count[a],
                         error_count[a], byte_count[a]));
          expect_phase(int'(a));
          symbol_queued = int'(a);
        end
        SEND_TAPS: begin
          tap_last_edge = 0;
          if (b != 0) begin
            note($sformatf("phase %0d: %0d tap words, repeated while symbols go out", a, tap_count[a]));
          end else begin
            note($sformatf("phase %0d: %0d tap words", a, tap_count[a]));
          end
          tap_queued_repeat = b != 0;
          tap_queued = int'(a);
        end
        WAIT_SENT: wait_sent(int'(a), b, int'(c));
        DRAIN: begin
          drain(int'(a));
          note($sformatf("phase %0d drained: %0d records and %0d bytes checked so far", check_phase,
                         records_checked, bytes_checked));
        end
        RESET_ASSERT: begin
          assert_reset(int'(a), int'(b));
          note($sformatf("%s reset asserted", domain_name(a)));
        end
        RESET_RELEASE: begin
          release_reset(int'(a));
          note($sformatf("%s reset released", domain_name(a)));
        end
        WAIT_NS: #(real'(a));
        REG_READ: reg_enqueue(1'b0, a[15:0], '0, b, c, 1'b0);
        REG_WRITE: begin
          note($sformatf("register %04h written with %08h", a[15:0], b));
          reg_enqueue(1'b1, a[15:0], b, '0, '0, 1'b0);
        end
        REG_WAIT: begin
          reg_wait_all(int'(a));
          note($sformatf("register accesses done, %0d reads checked so far", reg_checked));
        end
        REG_POLL: poll(a[15:0], b, int'(c));
        SET_READY: begin
          err_mode = int'(a);
          dec_mode = int'(b);
          note($sformatf("err_ready mode %0d, dec_ready mode %0d", a, b));
        end
        MEASURE_START: begin
          for (int e = 0; e < 4; e++) begin
            measured[e] = 0;
          end
          measure_start = $realtime;
          measuring = 1'b1;
          note("throughput window opens");
        end
        MEASURE_STOP: begin
          measuring = 1'b0;
          window = $realtime - measure_start;
          lowest = 1.0e9;
          for (int e = 0; e < 4; e++) begin
            rate = real'(measured[e]) * 1000.0 / window;
            note($sformatf("engine %0d: %0d symbols in %0.1f ns, %0.2f Msym/s", e, measured[e], window, rate));
            if (rate < lowest) begin
              lowest = rate;
            end
          end
          $display("FIGURE engine_msym_s %0.2f", lowest);
          note($sformatf("longest wait for tap_ready: %0d clk_fe cycles", tap_longest_wait));
        end
        CHECK_SETS: check_sets(int'(a));
        RESET_PULSE: begin
          reset_pulse(int'(a), int'(b), int'(c));
          note($sformatf("%s reset pulse of %0d ps, %0d ps after an edge of its clock", domain_name(a), b, c));
        end
        WAIT_TAP_EDGE: wait_tap_edge(int'(a), int'(b));
        CHECK_CUT_SET: check_cut_set(int'(a), int'(b), int'(c));
        WAIT_RECORDS: wait_records(int'(a), int'(b));
        default: fail($sformatf("unknown command %0d", code));
      endcase
    end

    // nothing more may arrive
    reg_wait_all(20000);
    #1000;
    if (!check_cut) begin
      report_missing("end");
    end
    note($sformatf("%0d records, %0d bytes and %0d register reads checked, %0d symbols sent, %0d clk_core cycles",
                   records_checked, bytes_checked, reg_checked, symbols_total, core_cycles));
  endtask

  // cases named by +test, several separated by commas
  initial begin
    string names;
    string cases [$];
    int start;

    if (!$value$plusargs("test=%s", names)) begin
      names = "workload";
    end
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        cases.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (cases[n]) begin
      if (n > 0) begin
        restart_block();
      end
      load_case(cases[n]);

      // power-up reset of every domain
      if (n == 0) begin
        #30;
      end
      release_reset(REG);
      release_reset(FE);
      release_reset(CORE);
      run_case();
    end

    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
