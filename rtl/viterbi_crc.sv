// Block CRC check

module viterbi_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        block,
  input  logic [71:0] decoded,
  output logic        done,
  output logic        crc_ok
);

  logic        running;
  logic        checking;
  logic [5:0]  bit_index;
  logic [5:0]  last_index;
  logic        data_bit;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  received_fac;
  logic [15:0] received_sdc;
  logic        match;

  assign last_index = block ? 6'd39 : 6'd63;

  // Step through the data bits in sending order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      checking <= 1'b0;
      bit_index <= '0;
      done <= 1'b0;
      crc_ok <= 1'b0;
    end else begin
      checking <= 1'b0;
      done <= 1'b0;
      if (clear) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        bit_index <= '0;
      end else if (running) begin
        bit_index <= bit_index + 6'd1;
        if (bit_index == last_index) begin
          running <= 1'b0;
          checking <= 1'b1;
        end
      end
      if (checking && !clear) begin
        done <= 1'b1;
        crc_ok <= match;
      end
    end
  end

  // Shift one bit into CRC-8 (FAC) or CRC-16 (SDC), preset to ones
  assign data_bit = decoded[7'(bit_index)];

  always_comb begin
    if (block) begin
      crc_next = {crc[14:0], 1'b0} ^ ((crc[15] ^ data_bit) ? 16'h1021 : 16'h0000);
    end else begin
      crc_next = {8'h00, crc[6:0], 1'b0} ^ ((crc[7] ^ data_bit) ? 16'h001D : 16'h0000);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      crc <= 16'hFFFF;
    end else if (running) begin
      crc <= crc_next;
    end
  end

  // Compare with the received check bits, sent inverted and highest power first
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      received_fac[7-i] = decoded[64+i];
    end
    for (int i = 0; i < 16; i++) begin
      received_sdc[15-i] = decoded[40+i];
    end
  end

  assign match = block ? (received_sdc == ~crc) : (received_fac == ~crc[7:0]);

endmodule
