// Decoder contexts, head taps and channel rings

module engine_context_memory (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         clear_enable,
  input  logic [5:0]   clear_address,
  input  logic         clear_heads,
  input  logic         decoder_read,
  input  logic [2:0]   decoder_read_channel,
  input  logic [3:0]   decoder_read_index,
  input  logic         head_read,
  input  logic [2:0]   head_read_channel,
  input  logic         ring_write,
  input  logic [2:0]   ring_write_channel,
  input  logic [107:0] ring_write_data,
  input  logic         ring_read,
  input  logic [2:0]   ring_read_channel,
  input  logic         decoder_write,
  input  logic [2:0]   decoder_write_channel,
  input  logic [3:0]   decoder_write_index,
  input  logic [191:0] decoder_write_data,
  input  logic         head_write,
  input  logic [2:0]   head_write_channel,
  input  logic [383:0] head_write_data,
  output logic [191:0] decoder_context,
  output logic         head_load,
  output logic [383:0] head_data,
  output logic         ring_load,
  output logic [107:0] ring_data
);

  // word 6 of a channel holds head taps, word 7 of macro 0 its ring
  localparam logic [2:0] HEAD_WORD = 3'd6;
  localparam logic [2:0] RING_WORD = 3'd7;

  logic         enable [2];
  logic         write [2];
  logic [5:0]   address [2];
  logic [255:0] write_data [2];
  logic [255:0] read_data [2];
  logic         decoder_tag;
  logic         decoder_macro_tag;
  logic         clear_word;

  assign clear_word = clear_enable && (clear_heads || clear_address[2:0] != HEAD_WORD);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      enable[m] = 1'b0;
      write[m] = 1'b0;
      address[m] = '0;
      write_data[m] = '0;
      if (clear_enable) begin
        enable[m] = clear_word;
        write[m] = 1'b1;
        address[m] = clear_address;
      end else if (head_write) begin
        enable[m] = 1'b1;
        write[m] = 1'b1;
        address[m] = {head_write_channel, HEAD_WORD};
        write_data[m] = (m == 0) ? head_write_data[255:0] : {128'd0, head_write_data[383:256]};
      end else if (decoder_read && decoder_read_index[0] == m[0]) begin
        enable[m] = 1'b1;
        address[m] = {decoder_read_channel, decoder_read_index[3:1]};
      end else if (head_read) begin
        enable[m] = 1'b1;
        address[m] = {head_read_channel, HEAD_WORD};
      end else if (ring_write && m == 0) begin
        enable[m] = 1'b1;
        write[m] = 1'b1;
        address[m] = {ring_write_channel, RING_WORD};
        write_data[m] = {148'd0, ring_write_data};
      end else if (ring_read && m == 0) begin
        enable[m] = 1'b1;
        address[m] = {ring_read_channel, RING_WORD};
      end else if (decoder_write && decoder_write_index[0] == m[0]) begin
        enable[m] = 1'b1;
        write[m] = 1'b1;
        address[m] = {decoder_write_channel, decoder_write_index[3:1]};
        write_data[m] = {64'd0, decoder_write_data};
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tdfe_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (enable[m]),
      .write      (write[m]),
      .address    (address[m]),
      .write_data (write_data[m]),
      .read_data  (read_data[m])
    );
  end

  // tag the read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      decoder_tag <= 1'b0;
      head_load <= 1'b0;
      ring_load <= 1'b0;
    end else begin
      decoder_tag <= decoder_read && !clear_enable && !head_write;
      head_load <= head_read && !clear_enable && !head_write;
      ring_load <= ring_read && !clear_enable && !head_write;
    end
  end

  always_ff @(posedge clk) begin
    if (decoder_read) begin
      decoder_macro_tag <= decoder_read_index[0];
    end
  end

  // capture the decoder context
  logic gated_clk;

  tdfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (decoder_tag),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    decoder_context <= read_data[decoder_macro_tag][191:0];
  end

  assign head_data = {read_data[1][127:0], read_data[0]};
  assign ring_data = read_data[0][107:0];

endmodule
