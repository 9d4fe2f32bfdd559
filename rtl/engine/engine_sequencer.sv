// Slot sequencer, channel bursts, memory clearing and tap set takes

module engine_sequencer (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_link_core_n,
  output logic        clear_enable,
  output logic [6:0]  clear_address,
  output logic        clear_taps,
  output logic        ready,
  input  logic [55:0] occupancy,
  input  logic        output_space,
  input  logic [7:0]  tap_avail,
  input  logic        commit_busy,
  input  logic [2:0]  commit_channel,
  output logic        tap_take,
  output logic [2:0]  tap_take_channel,
  input  logic        head_write,
  input  logic        tail_write,
  input  logic        loop_context,
  input  logic        retire_context,
  output logic        advance,
  output logic [2:0]  phase,
  output logic [7:0]  phase_select,
  output logic        slot_issue,
  output logic [2:0]  slot_channel,
  output logic        slot_first,
  output logic        slot_follows,
  output logic        slot_swap,
  output logic        slot_switch,
  output logic [2:0]  switch_channel,
  output logic        plan_issue,
  output logic [2:0]  plan_channel,
  output logic        ring_owner_valid,
  output logic [2:0]  ring_owner
);

  localparam logic [5:0] BURST_LENGTH = 6'd48;
  localparam logic [6:0] PREFERRED_FILL = 7'd24;

  typedef enum logic [1:0] {
    IDLE,
    SWITCH,
    BURST
  } slot_kind_t;

  logic       reset_any;
  slot_kind_t state;
  slot_kind_t plan_state;
  logic       plan_swap;
  logic       plan_first;
  logic       first_pending;
  logic [5:0] burst_count;
  logic [2:0] current_channel;
  logic       next_valid;
  logic [2:0] next_channel;
  logic       slot_boundary;
  logic       plan_point;
  logic       stall;

  assign reset_any = !rst_core_n || !rst_link_core_n;

  // clear the memories after a reset
  logic       clearing;
  logic [6:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      clear_taps <= 1'b1;
    end else if (clearing && !head_write && clear_count == 7'd127) begin
      clear_taps <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_any) begin
      clearing <= 1'b1;
      clear_count <= '0;
      ready <= 1'b0;
    end else if (clearing && !head_write) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'd127) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // a commit write pauses the walk for one cycle
  assign clear_enable = clearing && !head_write;
  assign clear_address = clear_count;

  // commit writes take the macros, the slot waits when it needs them
  always_comb begin
    stall = 1'b0;
    if (tail_write && slot_issue) begin
      stall = 1'b1;
    end
    if (head_write) begin
      stall = stall
              || (phase_select[0] && loop_context)
              || ((phase_select[2] || phase_select[3] || phase_select[4]) && slot_swap)
              || (phase_select[5] && retire_context);
    end
  end

  assign advance = ready && !stall;
  assign plan_point = advance && phase_select[6];
  assign slot_boundary = advance && phase_select[7];

  // count the phase, also as one bit per phase
  always_ff @(posedge clk) begin
    if (reset_any) begin
      phase <= '0;
      phase_select <= 8'd1;
    end else if (advance) begin
      phase <= phase + 3'd1;
      phase_select <= {phase_select[6:0], phase_select[7]};
    end
  end

  // register the waiting tap sets
  logic [7:0] waiting;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      waiting <= '0;
    end else begin
      waiting <= tap_avail;
    end
  end

  // channels that may start a burst: no tap set waiting or being written
  logic [7:0] occupied;
  logic [7:0] filled;
  logic [7:0] excluded;
  logic [7:0] candidates;
  logic       found;
  logic [2:0] chosen;

  always_comb begin
    excluded = waiting;
    if (commit_busy) begin
      excluded[commit_channel] = 1'b1;
    end
    if (tap_take) begin
      excluded[tap_take_channel] = 1'b1;
    end
    for (int c = 0; c < 8; c++) begin
      occupied[c] = occupancy[7*c +: 7] != 7'd0 && !excluded[c];
      filled[c] = occupancy[7*c +: 7] >= PREFERRED_FILL && !excluded[c];
    end
    candidates = (filled != 8'd0) ? filled : occupied;
  end

  // pick round robin after the current channel
  always_comb begin
    found = 1'b0;
    chosen = current_channel;
    for (int i = 8; i >= 1; i--) begin
      if (candidates[3'(current_channel + 3'(i))]) begin
        found = 1'b1;
        chosen = 3'(current_channel + 3'(i));
      end
    end
  end

  // plan the next slot
  logic continue_burst;

  assign continue_burst = occupancy[7*current_channel +: 7] != 7'd0 && burst_count < BURST_LENGTH;

  always_ff @(posedge clk) begin
    if (reset_any) begin
      plan_state <= IDLE;
      plan_issue <= 1'b0;
      plan_channel <= '0;
      plan_swap <= 1'b0;
      plan_first <= 1'b0;
      next_valid <= 1'b0;
      next_channel <= '0;
    end else if (plan_point) begin
      plan_swap <= 1'b0;
      plan_issue <= 1'b0;
      plan_first <= 1'b0;
      plan_channel <= current_channel;
      case (state)
        BURST: begin
          if (continue_burst) begin
            plan_state <= BURST;
            plan_issue <= output_space;
            plan_first <= first_pending;
          end else if (found) begin
            plan_state <= SWITCH;
            next_valid <= 1'b1;
            next_channel <= chosen;
          end else begin
            plan_state <= IDLE;
          end
        end
        SWITCH: begin
          plan_state <= BURST;
          plan_swap <= 1'b1;
          plan_issue <= output_space;
          plan_first <= 1'b1;
          plan_channel <= next_channel;
        end
        default: begin
          if (found) begin
            plan_state <= SWITCH;
            next_valid <= 1'b1;
            next_channel <= chosen;
          end else begin
            plan_state <= IDLE;
          end
        end
      endcase
    end else if (slot_boundary && plan_swap) begin
      next_valid <= 1'b0;
    end
  end

  // start the planned slot
  always_ff @(posedge clk) begin
    if (reset_any) begin
      state <= IDLE;
      slot_issue <= 1'b0;
      slot_channel <= '0;
      slot_first <= 1'b0;
      slot_follows <= 1'b0;
      slot_swap <= 1'b0;
      first_pending <= 1'b0;
      burst_count <= '0;
      current_channel <= '0;
      ring_owner_valid <= 1'b0;
      ring_owner <= '0;
    end else if (slot_boundary) begin
      state <= plan_state;
      slot_issue <= plan_issue;
      slot_channel <= plan_channel;
      slot_first <= plan_issue && plan_first;
      slot_follows <= slot_issue;
      slot_swap <= plan_swap;
      if (plan_swap) begin
        current_channel <= plan_channel;
        burst_count <= 6'(plan_issue);
        first_pending <= !plan_issue;
      end else if (plan_issue) begin
        burst_count <= burst_count + 6'd1;
        first_pending <= 1'b0;
      end
      if (slot_swap) begin
        ring_owner_valid <= 1'b1;
        ring_owner <= current_channel;
      end
    end
  end

  assign slot_switch = state == SWITCH;
  assign switch_channel = next_channel;

  // take a set outside the current and next burst
  logic [7:0] protected_channels;
  logic [7:0] takeable;
  logic       take_found;
  logic [2:0] take_channel;

  always_comb begin
    protected_channels = '0;
    if (state == BURST) begin
      protected_channels[current_channel] = 1'b1;
    end
    if (next_valid) begin
      protected_channels[next_channel] = 1'b1;
    end
    takeable = waiting & ~protected_channels;
    take_found = 1'b0;
    take_channel = '0;
    for (int c = 7; c >= 0; c--) begin
      if (takeable[c]) begin
        take_found = 1'b1;
        take_channel = 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tap_take <= 1'b0;
      tap_take_channel <= '0;
    end else begin
      tap_take <= ready && take_found && !commit_busy && !tap_take;
      if (ready && take_found && !commit_busy && !tap_take) begin
        tap_take_channel <= take_channel;
      end
    end
  end

endmodule
