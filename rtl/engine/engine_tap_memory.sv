// Tail tap memory and tap set landing

module engine_tap_memory (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         clear_landing,
  input  logic         clear_enable,
  input  logic [5:0]   clear_address,
  input  logic         read_enable,
  input  logic [2:0]   read_channel,
  input  logic [2:0]   read_step,
  input  logic         take,
  input  logic [2:0]   take_channel,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic [511:0] taps,
  output logic         taps_valid,
  output logic         taps_first,
  output logic         taps_last,
  output logic         busy,
  output logic [2:0]   channel,
  output logic         head_write,
  output logic [383:0] head_taps,
  output logic         tail_write,
  output logic         committed
);

  logic         word_taken;
  logic [127:0] word_held;
  logic [127:0] landing [4];
  logic [5:0]   word_count;
  logic         head_complete;
  logic         tail_complete;
  logic [1:0]   landing_slot;
  logic [2:0]   tail_word;
  logic [5:0]   address;
  logic [255:0] write_data [2];
  logic         enable;
  logic         write;
  logic [255:0] read_data [2];
  logic         read_tag;
  logic         read_first_tag;
  logic         read_last_tag;

  // register the words at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      word_taken <= 1'b0;
    end else begin
      word_taken <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_held <= word_data;
  end

  // count the words of a set
  assign head_complete = word_taken && word_count == 6'd2;
  assign tail_complete = word_taken && word_count >= 6'd3 && word_count[1:0] == 2'd2;
  assign landing_slot = (word_count < 6'd3) ? word_count[1:0] : (word_count[1:0] - 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      channel <= '0;
      word_count <= '0;
      head_write <= 1'b0;
      tail_write <= 1'b0;
      tail_word <= '0;
      committed <= 1'b0;
    end else begin
      head_write <= head_complete;
      tail_write <= tail_complete;
      committed <= tail_write && tail_word == 3'd7;
      if (take) begin
        busy <= 1'b1;
        channel <= take_channel;
        word_count <= '0;
      end else if (word_taken && busy) begin
        word_count <= word_count + 6'd1;
      end
      if (tail_write && tail_word == 3'd7) begin
        busy <= 1'b0;
      end
      if (tail_write) begin
        tail_word <= tail_word + 3'd1;
      end
    end
  end

  // land zeros first when the taps are cleared
  for (genvar k = 0; k < 4; k++) begin : g_landing
    localparam logic [1:0] INDEX = k;

    logic         gated_clk;
    logic [127:0] slot;

    tdfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_landing || (word_taken && landing_slot == INDEX)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot <= clear_landing ? 128'd0 : word_held;
    end

    assign landing[k] = slot;
  end

  assign head_taps = {landing[2], landing[1], landing[0]};

  // a landing write takes the macros for one cycle, the tail reads stall
  always_comb begin
    write = 1'b0;
    address = {read_channel, read_step};
    write_data[0] = {landing[1], landing[0]};
    write_data[1] = {landing[3], landing[2]};
    if (clear_enable) begin
      write = 1'b1;
      address = clear_address;
    end else if (tail_write) begin
      write = 1'b1;
      address = {channel, tail_word};
    end
  end

  assign enable = write || read_enable;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tdfe_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[m]),
      .read_data  (read_data[m])
    );
  end

  // capture the taps after every read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_tag <= 1'b0;
      taps_valid <= 1'b0;
    end else begin
      read_tag <= read_enable && !write;
      taps_valid <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_first_tag <= read_step == 3'd0;
      read_last_tag <= read_step == 3'd7;
    end
  end

  // capture the taps
  always_ff @(posedge clk) begin
    taps <= {read_data[1], read_data[0]};
  end

  always_ff @(posedge clk) begin
    if (read_tag) begin
      taps_first <= read_first_tag;
      taps_last <= read_last_tag;
    end
  end

endmodule
