// Tap set staging

module top_tap_staging (
  input  logic              clk_fe,
  input  logic              link_fe_reset_n,
  input  logic              engines_ready,
  input  logic              scan_en,
  input  logic              tap_valid,
  output logic              tap_ready,
  input  logic [60:0]       tap_data,
  input  logic              clk_core,
  input  logic              core_reset_n,
  input  logic              link_core_reset_n,
  output logic [3:0][7:0]   engine_avail,
  input  logic [3:0]        engine_take,
  input  logic [3:0][2:0]   engine_take_channel,
  output logic [3:0]        engine_wvalid,
  output logic [3:0][127:0] engine_wdata,
  output logic [1:0]        sets_dropped,
  output logic              sets_replaced
);

  localparam int SLOTS = 7;
  localparam int LAST_INDEX = 93;
  localparam int LAST_WORD = 34;

  logic                   word_valid;
  logic [60:0]            word_data;
  logic                   word_take;
  logic [47:0]            taps;
  logic [6:0]             index;
  logic [4:0]             channel;
  logic                   last;

  logic                   receiving;
  logic                   discarding;
  logic                   cut;
  logic [6:0]             expected;
  logic [4:0]             set_channel;
  logic                   index_zero;
  logic                   last_index;
  logic                   word_fits;
  logic                   start;
  logic                   extend;
  logic                   stray;
  logic                   fault;
  logic                   accept;
  logic                   complete;
  logic                   cut_drop;
  logic                   restart_drop;
  logic                   start_drop;
  logic                   word_drop;

  logic [8:0]             position;
  logic [2:0]             first_lane;
  logic [5:0]             staged_word;
  logic                   completes;
  logic [7:0][15:0]       lane_tap;
  logic [7:0]             lane_hit;
  logic [7:0][15:0]       merged;
  logic [7:0][15:0]       buffer;
  logic                   write_valid;
  logic [7:0]             write_address;
  logic [127:0]           write_data;

  logic                   receive_valid;
  logic [2:0]             receive_slot;
  logic [7:0]             receive_base;
  logic [SLOTS-1:0]       free;
  logic                   free_found;
  logic [2:0]             free_slot;

  logic [SLOTS-1:0]       pending;
  logic [SLOTS-1:0]       taken;
  logic [4:0]             slot_channel [SLOTS];
  logic [3:0]             take_request;
  logic [3:0][2:0]        take_request_channel;
  logic [4*SLOTS-1:0]     hit;
  logic [SLOTS-1:0]       take_hit;
  logic [SLOTS-1:0]       replace_hit;
  logic [3:0]             take_wait;
  logic [3:0][2:0]        take_slot;
  logic [31:0]            waiting;

  logic                   service_active;
  logic [1:0]             service_engine;
  logic [2:0]             service_slot;
  logic [7:0]             service_address;
  logic [5:0]             service_count;
  logic [1:0]             next_engine;
  logic [1:0]             pick;
  logic                   begin_service;
  logic                   read_issue;
  logic                   finish;
  logic                   read_valid;
  logic [1:0]             read_engine;

  logic                   macro_enable;
  logic [7:0]             macro_address;
  logic [63:0]            low_read;
  logic [63:0]            high_read;

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd0:    return 8'd0;
      3'd1:    return 8'd35;
      3'd2:    return 8'd70;
      3'd3:    return 8'd105;
      3'd4:    return 8'd140;
      3'd5:    return 8'd175;
      default: return 8'd210;
    endcase
  endfunction

  // cross into clk_core
  top_tap_fifo u_fifo (
    .clk_fe            (clk_fe),
    .link_fe_reset_n   (link_fe_reset_n),
    .engines_ready     (engines_ready),
    .scan_en           (scan_en),
    .tap_valid         (tap_valid),
    .tap_ready         (tap_ready),
    .tap_data          (tap_data),
    .clk_core          (clk_core),
    .link_core_reset_n (link_core_reset_n),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_take         (word_take)
  );

  assign taps = word_data[47:0];
  assign index = word_data[54:48];
  assign channel = word_data[59:55];
  assign last = word_data[60];

  // check the framing
  assign index_zero = index == 7'd0;
  assign last_index = index == 7'(LAST_INDEX);
  assign word_fits = receiving & (index == expected) & (channel == set_channel) & (last == last_index);

  // A first word waits for a free slot, so the pool never overflows. No word is taken in the link reset, so a word
  // still in the crossing's register at its first edge is lost with the reset, and its set is cut.
  assign word_take = link_core_reset_n & word_valid & !(index_zero & !receive_valid);
  assign start = word_take & index_zero;
  assign extend = word_take & !index_zero & word_fits;
  assign stray = word_take & !index_zero & !cut & !discarding & !receiving;
  assign fault = word_take & !index_zero & receiving & !word_fits;
  assign accept = (start & !last) | extend;
  assign complete = extend & last_index;

  // count each dropped set once
  // A set cut by a reset is counted with the next word, and a word outside any set counts as a set of its own.
  assign cut_drop = word_take & cut;
  assign restart_drop = start & receiving;
  assign start_drop = start & last;
  assign word_drop = stray | fault;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      receiving <= 1'b0;
      discarding <= 1'b0;
      cut <= 1'b0;
      expected <= '0;
      set_channel <= '0;
    end else if (!link_core_reset_n) begin
      receiving <= 1'b0;
      cut <= cut | receiving;
    end else if (start) begin
      receiving <= !last;
      discarding <= last;
      cut <= 1'b0;
      expected <= 7'd1;
      set_channel <= channel;
    end else if (cut_drop | word_drop) begin
      receiving <= 1'b0;
      discarding <= 1'b1;
      cut <= 1'b0;
    end else if (complete) begin
      receiving <= 1'b0;
    end else if (extend) begin
      expected <= expected + 7'd1;
    end
  end

  // report drops
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sets_dropped <= '0;
    end else begin
      sets_dropped <= {1'b0, cut_drop | restart_drop} + {1'b0, start_drop | word_drop};
    end
  end

  // place three taps among eight lanes
  assign position = {1'b0, index, 1'b0} + {2'b00, index};
  assign first_lane = position[2:0];
  assign staged_word = position[8:3];
  assign completes = first_lane >= 3'd5;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] offset;
      offset = 3'(lane) - first_lane;
      lane_hit[lane] = offset < 3'd3;
      case (offset)
        3'd0:    lane_tap[lane] = taps[15:0];
        3'd1:    lane_tap[lane] = taps[31:16];
        default: lane_tap[lane] = taps[47:32];
      endcase
      if (3'(lane) >= first_lane) begin
        merged[lane] = lane_tap[lane];
      end else begin
        merged[lane] = buffer[lane];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_hit[lane]) begin
          buffer[lane] <= lane_tap[lane];
        end
      end
    end
  end

  // write each full word of eight taps
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept & completes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept & completes) begin
      write_address <= receive_base + {2'b00, staged_word};
      write_data <= merged;
    end
  end

  // choose the next receive slot
  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      free[s] = !pending[s] & !taken[s] & !(receive_valid & (receive_slot == 3'(s)));
      if (free[s]) begin
        free_found = 1'b1;
        free_slot = 3'(s);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      receive_valid <= 1'b0;
      receive_slot <= '0;
      receive_base <= '0;
    end else if (complete) begin
      receive_valid <= 1'b0;
    end else if (!receive_valid & free_found) begin
      receive_valid <= 1'b1;
      receive_slot <= free_slot;
      receive_base <= slot_base(free_slot);
    end
  end

  // register the engines' takes
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      take_request <= '0;
      take_request_channel <= '0;
    end else begin
      take_request <= engine_take;
      take_request_channel <= engine_take_channel;
    end
  end

  // match takes and replacements against the pool
  // A take wins over a replacement of the same slot, so a taken set is never counted as replaced.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < 4; e++) begin
        hit[SLOTS * e + s] = take_request[e] & pending[s] & (slot_channel[s] == {2'(e), take_request_channel[e]});
      end
      take_hit[s] = hit[s] | hit[SLOTS + s] | hit[2 * SLOTS + s] | hit[3 * SLOTS + s];
      replace_hit[s] = complete & pending[s] & !take_hit[s] & (slot_channel[s] == set_channel);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      pending <= '0;
      taken <= '0;
      sets_replaced <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        pending[s] <= (pending[s] & !take_hit[s] & !replace_hit[s]) | (complete & (receive_slot == 3'(s)));
        taken[s] <= (taken[s] | take_hit[s]) & !(finish & (service_slot == 3'(s)));
      end
      sets_replaced <= |replace_hit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_channel[s] <= '0;
      end
    end else if (complete) begin
      slot_channel[receive_slot] <= set_channel;
    end
  end

  // hold each engine's take until served
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      take_wait <= '0;
      take_slot <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (|hit[SLOTS * e +: SLOTS]) begin
          take_wait[e] <= 1'b1;
          for (int s = 0; s < SLOTS; s++) begin
            if (hit[SLOTS * e + s]) begin
              take_slot[e] <= 3'(s);
            end
          end
        end else if (begin_service & (pick == 2'(e))) begin
          take_wait[e] <= 1'b0;
        end
      end
    end
  end

  // pick one engine at a time, round-robin
  always_comb begin
    logic found;
    found = 1'b0;
    pick = next_engine;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] candidate;
      candidate = next_engine + 2'(i);
      if (!found & take_wait[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  assign begin_service = !service_active & (|take_wait);

  // stream the set when the macros are not written
  assign read_issue = service_active & !write_valid;
  assign finish = read_issue & (service_count == 6'(LAST_WORD));

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      service_active <= 1'b0;
      service_engine <= '0;
      service_slot <= '0;
      service_address <= '0;
      service_count <= '0;
      next_engine <= '0;
    end else if (begin_service) begin
      service_active <= 1'b1;
      service_engine <= pick;
      service_slot <= take_slot[pick];
      service_address <= slot_base(take_slot[pick]);
      service_count <= '0;
      next_engine <= pick + 2'd1;
    end else if (read_issue) begin
      service_active <= !finish;
      service_address <= service_address + 8'd1;
      service_count <= service_count + 6'd1;
    end
  end

  // share the port, writes first
  assign macro_enable = write_valid | read_issue;
  assign macro_address = write_valid ? write_address : service_address;

  tdfe_sram_256x64 u_low (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (write_valid),
    .address    (macro_address),
    .write_data (write_data[63:0]),
    .read_data  (low_read)
  );

  tdfe_sram_256x64 u_high (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (write_valid),
    .address    (macro_address),
    .write_data (write_data[127:64]),
    .read_data  (high_read)
  );

  // return words through a register stage per engine
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
      read_engine <= '0;
      engine_wvalid <= '0;
    end else begin
      read_valid <= read_issue;
      read_engine <= service_engine;
      for (int e = 0; e < 4; e++) begin
        engine_wvalid[e] <= read_valid & (read_engine == 2'(e));
      end
    end
  end

  // Each engine's word register is clocked only for its own words, which also keeps the four copies apart.
  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic         gated_clk;
    logic [127:0] data;

    tdfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (read_valid & (read_engine == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= {high_read, low_read};
    end

    assign engine_wdata[e] = data;
  end

  // show waiting sets to each engine
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      waiting[c] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        waiting[c] = waiting[c] | (pending[s] & (slot_channel[s] == 5'(c)));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      engine_avail <= '0;
    end else begin
      engine_avail <= waiting;
    end
  end

endmodule
