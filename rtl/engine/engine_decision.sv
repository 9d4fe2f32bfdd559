// Tentative decision, error value and decoded bytes

module engine_decision (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        capture_state,
  input  logic [15:0] byte_state_old,
  input  logic        enable,
  input  logic        processed,
  input  logic        data,
  input  logic [9:0]  position,
  input  logic        first_segment,
  input  logic        own12,
  input  logic        fresh,
  input  logic        field_reset,
  input  logic        dec_en,
  input  logic        err_en,
  input  logic [2:0]  channel,
  input  logic        segment_mark,
  input  logic        field_mark,
  input  logic [63:0] samples,
  input  logic [1:0]  predecessor,
  input  logic [2:0]  survivor_decision,
  input  logic [2:0]  survivor_previous,
  input  logic [1:0]  survivor_oldest,
  input  logic [2:0]  tentative_old,
  input  logic        store_load,
  input  logic [35:0] store_data,
  output logic [35:0] store,
  output logic [2:0]  tentative,
  output logic [2:0]  history_decision,
  output logic [15:0] byte_state,
  output logic        error_push,
  output logic [24:0] error_record,
  output logic        byte_push,
  output logic [11:0] byte_word
);

  localparam logic [9:0] SLICED_END = 10'd820;

  logic [15:0]        state;
  logic [4:0]         count_old;
  logic               output_on_old;
  logic               upper_old;
  logic [5:0]         dibits_old;
  logic [1:0]         dibit_count_old;
  logic               field_flag_old;
  logic signed [15:0] sample;
  logic [2:0]         sync_level;
  logic [4:0]         count_base;
  logic [4:0]         count_new;
  logic               emit;
  logic               field_first;
  logic [1:0]         dibit;
  logic [1:0]         dibit_count_base;
  logic               field_flag_base;
  logic signed [17:0] error_wide;
  logic signed [15:0] error_value;

  // byte state of the old context, cleared at the start
  logic state_clk;

  tdfe_clock_gate u_state (
    .clk         (clk),
    .enable      (capture_state),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= fresh ? 16'd0 : byte_state_old;
  end

  assign {field_flag_old, dibit_count_old, dibits_old, upper_old, output_on_old, count_old} = state;

  // pick the predecessor's sample
  assign sample = data ? samples[16*predecessor +: 16] : samples[15:0];

  // choose the tentative decision
  always_comb begin
    case (position[1:0])
      2'd0, 2'd3: sync_level = 3'd6;
      default:    sync_level = 3'd1;
    endcase
    if (data) begin
      tentative = survivor_decision;
    end else if (position < 10'd4) begin
      tentative = sync_level;
    end else if (position < SLICED_END || first_segment) begin
      tentative = sample[15] ? 3'd1 : 3'd6;
    end else begin
      tentative = store[35:33];
    end
  end

  // fix the history decision twelve back
  assign history_decision = (data && own12) ? survivor_previous : tentative_old;

  // keep each segment's last twelve decisions
  always_ff @(posedge clk) begin
    if (store_load) begin
      store <= store_data;
    end else if (enable && processed && position >= SLICED_END) begin
      store <= {store[32:0], tentative};
    end
  end

  // compute the error value
  assign error_wide = 18'(sample) - (signed'({6'd0, tentative, 9'd0}) - 18'sd1792);
  assign error_value = (error_wide > 18'sd32767) ? 16'sh7fff : (error_wide < -18'sd32768) ? 16'sh8000 : error_wide[15:0];

  // count steps and assemble bytes
  assign count_base = (fresh || field_reset) ? 5'd0 : count_old;
  assign count_new = (count_base == 5'd31) ? 5'd31 : count_base + 5'd1;
  assign emit = data && (output_on_old || count_new == 5'd16);
  assign field_first = emit && count_new == 5'd16;
  assign dibit = {survivor_oldest[1] ^ upper_old, survivor_oldest[0]};
  assign dibit_count_base = field_first ? 2'd0 : dibit_count_old;
  assign field_flag_base = field_first || field_flag_old;

  logic decide_clk;

  tdfe_clock_gate u_decide (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    byte_state <= state;
    byte_state[4:0] <= count_new;
    if (emit) begin
      byte_state[5] <= 1'b1;
      byte_state[6] <= survivor_oldest[1];
      byte_state[12:7] <= {dibits_old[3:0], dibit};
      byte_state[14:13] <= dibit_count_base + 2'd1;
      byte_state[15] <= (dibit_count_base == 2'd3) ? 1'b0 : field_flag_base;
    end
  end

  // push the outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      error_push <= 1'b0;
      byte_push <= 1'b0;
    end else begin
      error_push <= enable && processed && err_en;
      byte_push <= enable && processed && emit && dibit_count_base == 2'd3 && dec_en;
    end
  end

  always_ff @(posedge decide_clk) begin
    error_record <= {channel, field_mark, segment_mark, data, tentative, error_value};
    byte_word <= {field_flag_base, channel, dibits_old, dibit};
  end

endmodule
