// Engine partition

module tdfe_engine #(
  parameter int TAP_UNITS = 32
) (
  input  logic         clk_core,
  input  logic         clk_fe,
  input  logic         rst_core_n,
  input  logic         rst_fe_n,
  input  logic         rst_link_core_n,
  input  logic         rst_link_fe_n,
  input  logic         sym_valid,
  input  logic [20:0]  sym_data,
  output logic [7:0]   sym_space,
  input  logic [7:0]   tap_avail,
  output logic         tap_take,
  output logic [2:0]   tap_take_channel,
  input  logic         tap_wvalid,
  input  logic [127:0] tap_wdata,
  output logic         err_valid,
  input  logic         err_ready,
  output logic [31:0]  err_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [15:0]  dec_data,
  input  logic [7:0]   cfg_dec_en,
  input  logic [7:0]   cfg_err_en,
  output logic         sts_ready,
  output logic         sts_symbol,
  output logic [2:0]   sts_symbol_channel,
  output logic         sts_restart,
  output logic [2:0]   sts_restart_channel,
  output logic         sts_commit,
  output logic [2:0]   sts_commit_channel,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // the tap macros give 32 taps a cycle, so units beyond 32 would have no work
  localparam int UNITS = (TAP_UNITS < 32) ? TAP_UNITS : 32;

  // register the resets at the ports
  logic core_reset_n;
  logic link_core_reset_n;
  logic link_fe_reset_n;
  logic reset_link;
  logic reset_core;

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
    link_core_reset_n <= rst_core_n && rst_link_core_n;
  end

  always_ff @(posedge clk_fe) begin
    link_fe_reset_n <= rst_fe_n && rst_link_fe_n;
  end

  assign reset_link = !link_core_reset_n;
  assign reset_core = !core_reset_n;

  // leave the scan chains to the flow
  assign scan_out = 2'b00;

  // sequence the slots
  logic        clear_enable;
  logic [6:0]  clear_address;
  logic        clear_taps;
  logic        ready;
  logic [55:0] occupancy;
  logic        output_space;
  logic        commit_busy;
  logic [2:0]  commit_channel;
  logic        head_write;
  logic        tail_write;
  logic        loop_context;
  logic        retire_context;
  logic        advance;
  logic [2:0]  phase;
  logic [7:0]  phase_select;
  logic        slot_issue;
  logic [2:0]  slot_channel;
  logic        slot_first;
  logic        slot_follows;
  logic        slot_swap;
  logic        slot_switch;
  logic [2:0]  switch_channel;
  logic        plan_issue;
  logic [2:0]  plan_channel;
  logic        ring_owner_valid;
  logic [2:0]  ring_owner;

  engine_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_core_n       (core_reset_n),
    .rst_link_core_n  (link_core_reset_n),
    .clear_enable     (clear_enable),
    .clear_address    (clear_address),
    .clear_taps       (clear_taps),
    .ready            (ready),
    .occupancy        (occupancy),
    .output_space     (output_space),
    .tap_avail        (tap_avail),
    .commit_busy      (commit_busy),
    .commit_channel   (commit_channel),
    .tap_take         (tap_take),
    .tap_take_channel (tap_take_channel),
    .head_write       (head_write),
    .tail_write       (tail_write),
    .loop_context     (loop_context),
    .retire_context   (retire_context),
    .advance          (advance),
    .phase            (phase),
    .phase_select     (phase_select),
    .slot_issue       (slot_issue),
    .slot_channel     (slot_channel),
    .slot_first       (slot_first),
    .slot_follows     (slot_follows),
    .slot_swap        (slot_swap),
    .slot_switch      (slot_switch),
    .switch_channel   (switch_channel),
    .plan_issue       (plan_issue),
    .plan_channel     (plan_channel),
    .ring_owner_valid (ring_owner_valid),
    .ring_owner       (ring_owner)
  );

  assign sts_ready = ready;

  // decode the slot phase
  logic at [8];
  logic fifo_read;
  logic classify;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      at[p] = advance && phase_select[p];
    end
  end

  assign fifo_read = at[0] && slot_issue;
  assign classify = at[2] && slot_issue;

  // buffer the symbols
  logic [17:0] entry;

  engine_symbol_buffer u_symbol_buffer (
    .scan_en         (scan_en),
    .clk_fe          (clk_fe),
    .rst_link_fe_n   (link_fe_reset_n),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sym_space       (sym_space),
    .clk_core        (clk_core),
    .rst_link_core_n (link_core_reset_n),
    .ready           (ready),
    .read            (fifo_read),
    .read_channel    (slot_channel),
    .entry           (entry),
    .occupancy       (occupancy)
  );

  // channel state and the description of the issued symbol
  logic [2:0]  tail_query;
  logic [9:0]  tail_start_now;
  logic        tail_full_now;
  logic [8:0]  row_pointer;
  logic        symbol_process;
  logic        symbol_start;
  logic        symbol_data;
  logic [3:0]  symbol_decoder;
  logic [9:0]  symbol_position;
  logic        symbol_own12;
  logic        symbol_own24;
  logic        symbol_first_segment;
  logic        symbol_field_segment;
  logic [8:0]  symbol_pointer;
  logic        symbol_full;
  logic        symbol_fresh;
  logic        symbol_field_reset;
  logic [15:0] symbol_sample;
  logic        symbol_segment_mark;
  logic        symbol_field_mark;
  logic        symbol_dec_en;
  logic        symbol_err_en;

  assign tail_query = (phase == 3'd7) ? plan_channel : slot_channel;

  engine_channel_state u_channel_state (
    .clk                  (clk_core),
    .scan_en              (scan_en),
    .reset                (reset_link),
    .classify             (classify),
    .classify_channel     (slot_channel),
    .classify_first       (slot_first),
    .entry                (entry),
    .cfg_dec_en           (cfg_dec_en),
    .cfg_err_en           (cfg_err_en),
    .tail_channel         (tail_query),
    .tail_start           (tail_start_now),
    .tail_full            (tail_full_now),
    .row_channel          (switch_channel),
    .row_pointer          (row_pointer),
    .symbol_process       (symbol_process),
    .symbol_start         (symbol_start),
    .symbol_data          (symbol_data),
    .symbol_decoder       (symbol_decoder),
    .symbol_position      (symbol_position),
    .symbol_own12         (symbol_own12),
    .symbol_own24         (symbol_own24),
    .symbol_first_segment (symbol_first_segment),
    .symbol_field_segment (symbol_field_segment),
    .symbol_pointer       (symbol_pointer),
    .symbol_full          (symbol_full),
    .symbol_fresh         (symbol_fresh),
    .symbol_field_reset   (symbol_field_reset),
    .symbol_sample        (symbol_sample),
    .symbol_segment_mark  (symbol_segment_mark),
    .symbol_field_mark    (symbol_field_mark),
    .symbol_dec_en        (symbol_dec_en),
    .symbol_err_en        (symbol_err_en),
    .sts_symbol           (sts_symbol),
    .sts_symbol_channel   (sts_symbol_channel),
    .sts_restart          (sts_restart),
    .sts_restart_channel  (sts_restart_channel)
  );

  // move the symbol descriptions on
  localparam int INFO = 56;

  logic [2:0]      symbol_channel;
  logic            issue_valid;
  logic            loop_valid;
  logic            retire_valid;
  logic [INFO-1:0] issue_info;
  logic [INFO-1:0] loop_info;
  logic [INFO-1:0] retire_info;

  always_ff @(posedge clk_core) begin
    if (classify) begin
      symbol_channel <= slot_channel;
    end
  end

  assign issue_info = {symbol_channel, symbol_process, symbol_start, symbol_data, symbol_decoder,
                       symbol_position, symbol_own12, symbol_own24, symbol_first_segment,
                       symbol_field_segment, symbol_pointer, symbol_full, symbol_fresh,
                       symbol_field_reset, symbol_sample, symbol_segment_mark, symbol_field_mark,
                       symbol_dec_en, symbol_err_en};

  always_ff @(posedge clk_core) begin
    if (reset_link) begin
      issue_valid <= 1'b0;
      loop_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else if (classify) begin
      issue_valid <= 1'b1;
    end else if (at[7]) begin
      issue_valid <= 1'b0;
      loop_valid <= issue_valid;
      retire_valid <= loop_valid;
    end
  end

  logic boundary_clk;

  tdfe_clock_gate u_boundary_gate (
    .clk         (clk_core),
    .enable      (at[7]),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    loop_info <= issue_info;
    retire_info <= loop_info;
  end

  logic [2:0]  loop_channel;
  logic        loop_process;
  logic        loop_start;
  logic        loop_data;
  logic [3:0]  loop_decoder;
  logic        loop_own12;
  logic        loop_own24;
  logic [8:0]  loop_pointer;
  logic        loop_full;
  logic [15:0] loop_sample;

  assign loop_channel = loop_info[55:53];
  assign loop_process = loop_info[52];
  assign loop_start = loop_info[51];
  assign loop_data = loop_info[50];
  assign loop_decoder = loop_info[49:46];
  assign loop_own12 = loop_info[35];
  assign loop_own24 = loop_info[34];
  assign loop_pointer = loop_info[31:23];
  assign loop_full = loop_info[22];
  assign loop_sample = loop_info[19:4];

  logic [2:0]  retire_channel;
  logic        retire_process;
  logic        retire_data;
  logic [3:0]  retire_decoder;
  logic [9:0]  retire_position;
  logic        retire_own12;
  logic        retire_first_segment;
  logic [8:0]  retire_pointer;
  logic        retire_fresh;
  logic        retire_field_reset;
  logic        retire_segment_mark;
  logic        retire_field_mark;
  logic        retire_dec_en;
  logic        retire_err_en;

  assign retire_channel = retire_info[55:53];
  assign retire_process = retire_info[52];
  assign retire_data = retire_info[50];
  assign retire_decoder = retire_info[49:46];
  assign retire_position = retire_info[45:36];
  assign retire_own12 = retire_info[35];
  assign retire_first_segment = retire_info[33];
  assign retire_pointer = retire_info[31:23];
  assign retire_fresh = retire_info[21];
  assign retire_field_reset = retire_info[20];
  assign retire_segment_mark = retire_info[3];
  assign retire_field_mark = retire_info[2];
  assign retire_dec_en = retire_info[1];
  assign retire_err_en = retire_info[0];

  assign loop_context = loop_valid && loop_process && loop_data;
  assign retire_context = retire_valid && retire_process && retire_data;

  // read the tail taps
  logic [511:0] taps;
  logic         taps_valid;
  logic         taps_first;
  logic         taps_last;
  logic [383:0] head_taps;
  logic         committed;

  engine_tap_memory u_tap_memory (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .reset         (reset_core),
    .clear_landing (clear_enable && clear_taps && !clear_address[6]),
    .clear_enable  (clear_enable && clear_taps && clear_address[6]),
    .clear_address (clear_address[5:0]),
    .read_enable   (advance && slot_issue),
    .read_channel  (slot_channel),
    .read_step     (phase),
    .take          (tap_take),
    .take_channel  (tap_take_channel),
    .word_valid    (tap_wvalid),
    .word_data     (tap_wdata),
    .taps          (taps),
    .taps_valid    (taps_valid),
    .taps_first    (taps_first),
    .taps_last     (taps_last),
    .busy          (commit_busy),
    .channel       (commit_channel),
    .head_write    (head_write),
    .head_taps     (head_taps),
    .tail_write    (tail_write),
    .committed     (committed)
  );

  assign sts_commit = committed;
  assign sts_commit_channel = commit_channel;

  // read and write the history
  logic [9:0]  tail_start_held;
  logic        tail_full_held;
  logic        history_read;
  logic        history_write;
  logic [2:0]  history_decision;
  logic [95:0] window;
  logic [31:0] window_active;

  always_ff @(posedge boundary_clk) begin
    tail_start_held <= tail_start_now;
    tail_full_held <= tail_full_now;
  end

  assign history_read = advance && ((phase == 3'd7) ? plan_issue : slot_issue);

  engine_history u_history (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .reset          (reset_link),
    .clear_enable   (clear_enable),
    .clear_address  (clear_address),
    .tail_read      (history_read),
    .tail_step      (phase + 3'd1),
    .tail_channel   (tail_query),
    .tail_start     ((phase == 3'd7) ? tail_start_now : tail_start_held),
    .tail_full      ((phase == 3'd7) ? tail_full_now : tail_full_held),
    .row_read       (slot_switch && (at[0] || at[1])),
    .row_second     (phase[0]),
    .row_channel    (switch_channel),
    .row_pointer    (row_pointer),
    .write_enable   (history_write),
    .write_channel  (retire_channel),
    .write_pointer  (retire_pointer),
    .write_decision (history_decision),
    .window         (window),
    .window_active  (window_active)
  );

  // sum the tail products
  logic [UNITS*48-1:0] partials;
  logic [UNITS*3-1:0]  offsets;
  logic signed [26:0]  tail;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    engine_tap_unit u_tap_unit (
      .tap      (taps[16*u +: 16]),
      .decision (window[3*u +: 3]),
      .active   (window_active[u]),
      .partial  (partials[48*u +: 48]),
      .offset   (offsets[3*u +: 3])
    );
  end

  engine_adder_tree #(
    .UNITS (UNITS)
  ) u_adder_tree (
    .clk           (clk_core),
    .reset         (reset_link),
    .product_valid (taps_valid),
    .product_first (taps_first),
    .product_last  (taps_last),
    .start         (loop_start),
    .partials      (partials),
    .offsets       (offsets),
    .tail          (tail)
  );

  // store contexts, head taps and rings
  logic         stage6;
  logic [191:0] decoder_context;
  logic         head_load;
  logic [383:0] head_data;
  logic         ring_load;
  logic [107:0] ring_data;
  logic [71:0]  ring;
  logic [35:0]  store;
  logic [39:0]  metrics_new;
  logic [135:0] survivors_new;
  logic [15:0]  byte_state;

  engine_context_memory u_context_memory (
    .clk                   (clk_core),
    .scan_en               (scan_en),
    .reset                 (reset_link),
    .clear_enable          (clear_enable && !clear_address[6]),
    .clear_address         (clear_address[5:0]),
    .clear_heads           (clear_taps),
    .decoder_read          (at[0] && loop_context),
    .decoder_read_channel  (loop_channel),
    .decoder_read_index    (loop_decoder),
    .head_read             (at[2] && slot_swap),
    .head_read_channel     (slot_channel),
    .ring_write            (at[3] && slot_swap && ring_owner_valid),
    .ring_write_channel    (ring_owner),
    .ring_write_data       ({store, ring}),
    .ring_read             (at[4] && slot_swap),
    .ring_read_channel     (slot_channel),
    .decoder_write         (at[5] && retire_context),
    .decoder_write_channel (retire_channel),
    .decoder_write_index   (retire_decoder),
    .decoder_write_data    ({byte_state, survivors_new, metrics_new}),
    .head_write            (head_write),
    .head_write_channel    (commit_channel),
    .head_write_data       (head_taps),
    .decoder_context       (decoder_context),
    .head_load             (head_load),
    .head_data             (head_data),
    .ring_load             (ring_load),
    .ring_data             (ring_data)
  );

  // run loop cycles 1 and 2
  logic [63:0] samples;
  logic [2:0]  tentative;

  engine_head u_head (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .head_load         (head_load),
    .head_data         (head_data),
    .ring_load         (ring_load),
    .ring_data         (ring_data[71:0]),
    .ring_insert       (stage6 && retire_process),
    .ring_decision     (tentative),
    .ring              (ring),
    .sum_step          ((at[6] || at[7]) ? issue_valid : ((at[0] || at[1] || at[2]) && loop_valid)),
    .sum_cycle         (phase + 3'd2),
    .sum_follows       (slot_follows),
    .sum_pointer       (symbol_pointer),
    .sum_full          (symbol_full),
    .sum_own12         (symbol_own12),
    .sum_own24         (symbol_own24),
    .correction_step   ((at[2] || at[3] || at[4] || at[5]) && loop_valid),
    .correction_select (phase_select[5:2]),
    .survivors         (decoder_context[175:40]),
    .own12             (loop_own12),
    .own24             (loop_own24),
    .base_load         (at[4] && loop_valid),
    .sample            (loop_sample),
    .tail              (tail),
    .stage1            (at[5] && loop_valid),
    .first_active      (loop_full || loop_pointer != 9'd0),
    .stage2            (at[6] && loop_valid),
    .samples           (samples)
  );

  // run loop cycles 3 to 5
  logic [55:0]  branch_metrics;
  logic [7:0]   upper;
  logic [3:0]   select;
  logic [11:0]  entry_new;
  logic [3:0]   select_new;
  logic [1:0]   best;
  logic [1:0]   predecessor;
  logic [2:0]   survivor_decision;
  logic [2:0]   survivor_previous;
  logic [1:0]   survivor_oldest;
  logic         stage4;

  assign stage4 = at[0] && retire_valid;

  engine_branch_metric u_branch_metric (
    .clk     (clk_core),
    .samples (samples),
    .metrics (branch_metrics),
    .upper   (upper)
  );

  engine_acs u_acs (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .enable         (stage4),
    .metrics_old    (retire_fresh ? 40'd0 : decoder_context[39:0]),
    .branch_metrics (branch_metrics),
    .upper          (upper),
    .select         (select),
    .entry          (entry_new),
    .metrics_new    (metrics_new),
    .select_new     (select_new)
  );

  engine_survivor u_survivor (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .enable        (stage4),
    .survivors_old (retire_fresh ? 136'd0 : decoder_context[175:40]),
    .select        (select),
    .entry         (entry_new),
    .best          (best),
    .survivors_new (survivors_new),
    .decision      (survivor_decision),
    .previous      (survivor_previous),
    .oldest        (survivor_oldest)
  );

  engine_best_state u_best_state (
    .clk         (clk_core),
    .enable      (at[1] && retire_valid),
    .metrics     (metrics_new),
    .select      (select_new),
    .best        (best),
    .predecessor (predecessor)
  );

  // decide and output in loop cycle 6
  logic        error_push;
  logic [24:0] error_record;
  logic        byte_push;
  logic [11:0] byte_word;

  assign stage6 = at[2] && retire_valid;
  assign history_write = stage6 && retire_process;

  engine_decision u_decision (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .reset             (reset_link),
    .capture_state     (stage4),
    .byte_state_old    (decoder_context[191:176]),
    .enable            (stage6),
    .processed         (retire_process),
    .data              (retire_data),
    .position          (retire_position),
    .first_segment     (retire_first_segment),
    .own12             (retire_own12),
    .fresh             (retire_fresh),
    .field_reset       (retire_field_reset),
    .dec_en            (retire_dec_en),
    .err_en            (retire_err_en),
    .channel           (retire_channel),
    .segment_mark      (retire_segment_mark),
    .field_mark        (retire_field_mark),
    .samples           (samples),
    .predecessor       (predecessor),
    .survivor_decision (survivor_decision),
    .survivor_previous (survivor_previous),
    .survivor_oldest   (survivor_oldest),
    .tentative_old     (ring[35:33]),
    .store_load        (ring_load),
    .store_data        (ring_data[107:72]),
    .store             (store),
    .tentative         (tentative),
    .history_decision  (history_decision),
    .byte_state        (byte_state),
    .error_push        (error_push),
    .error_record      (error_record),
    .byte_push         (byte_push),
    .byte_word         (byte_word)
  );

  engine_output u_output (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .reset_link   (reset_link),
    .reset_core   (reset_core),
    .issue        (at[0] && slot_issue),
    .retire       (stage6),
    .error_push   (error_push),
    .error_record (error_record),
    .byte_push    (byte_push),
    .byte_word    (byte_word),
    .space        (output_space),
    .err_valid    (err_valid),
    .err_ready    (err_ready),
    .err_data     (err_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data)
  );

endmodule
