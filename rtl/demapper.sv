// Soft demapper and deinterleaver

module demapper
  import drm_scanner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        block_open,
  input  logic        cell_valid,
  input  logic [15:0] cell_re,
  input  logic [15:0] cell_im,
  input  logic [15:0] cell_scale,
  output logic        cell_ready,
  output logic        fac_ready,
  output logic        sdc_ready,
  input  logic        dec_rd_en,
  input  logic [9:0]  dec_rd_addr,
  output logic [15:0] dec_rd_data
);

  localparam logic [6:0] BLOCK_CELLS = 7'd127;
  localparam logic [7:0] FAC_BITS = 8'd130;
  localparam logic [7:0] SDC_BITS = 8'd124;
  localparam logic [9:0] FAC_LAST_WORD = 10'd77;
  localparam logic [9:0] SDC_FIRST_WORD = 10'd128;
  localparam logic [9:0] SDC_LAST_WORD = 10'd189;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    ACCEPT,
    DEMAP,
    WRITE
  } state_t;

  state_t state;

  logic [6:0]         cells_taken;
  logic signed [15:0] component_re;
  logic signed [15:0] component_im;
  logic [13:0]        threshold_one;
  logic [15:0]        threshold_three;
  logic               bit_select;
  logic               sdc_block;
  logic [7:0]         sequence_value;
  logic [7:0]         bit_index;
  logic [9:0]         write_address;
  logic [15:0]        write_data;
  logic [15:0]        write_mask;

  // Place the thresholds at one, two and three times cell_scale / (4 sqrt 2). The factor
  // 1 / (4 sqrt 2) is taken as 181 / 1024, which is within 0.02 %.
  logic [13:0] next_threshold;

  assign next_threshold = 14'((24'(cell_scale) * 24'd181) >> 10);

  // Interleaver sequence of the block
  logic [7:0] block_length;
  logic [7:0] sequence_mask;
  logic [7:0] sequence_increment;
  logic [7:0] sequence_next;
  logic       sequence_ready;
  logic       block_last;

  assign block_length = sdc_block ? SDC_BITS : FAC_BITS;
  assign sequence_mask = sdc_block ? 8'h7F : 8'hFF;
  assign sequence_increment = sdc_block ? 8'd31 : 8'd63;
  assign sequence_next = ((sequence_value << 3) + (sequence_value << 2) + sequence_value + sequence_increment) & sequence_mask;
  assign sequence_ready = (sequence_value < block_length);
  assign block_last = (bit_index == block_length);

  // Soft value and target of the current bit
  logic signed [15:0] component;
  logic [2:0]         soft_value;
  logic [9:0]         bit_address;
  logic               output_select;

  assign component = bit_select ? component_im : component_re;

  demapper_soft u_soft (
    .component       (component),
    .threshold_one   (threshold_one),
    .threshold_three (threshold_three),
    .soft_value      (soft_value)
  );

  demapper_address u_address (
    .sdc_block     (sdc_block),
    .coded_bit     (sequence_value),
    .address       (bit_address),
    .output_select (output_select)
  );

  // Give the decoder read priority over a pending write
  logic       write_request;
  logic       ram_enable;
  logic       ram_write;
  logic [9:0] ram_addr;

  assign write_request = (state == CLEAR) || (state == WRITE);
  assign ram_enable = dec_rd_en || write_request;
  assign ram_write = !dec_rd_en && write_request;
  assign ram_addr = dec_rd_en ? dec_rd_addr : write_address;

  sram_1p_1024x16 u_deint_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (write_data),
    .wmask  (write_mask),
    .rdata  (dec_rd_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      block_open <= 1'b0;
      cell_ready <= 1'b0;
      fac_ready <= 1'b0;
      sdc_ready <= 1'b0;
      cells_taken <= '0;
      component_re <= '0;
      component_im <= '0;
      threshold_one <= '0;
      threshold_three <= '0;
      bit_select <= 1'b0;
      sdc_block <= 1'b0;
      sequence_value <= '0;
      bit_index <= '0;
      write_address <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else begin
      fac_ready <= 1'b0;
      sdc_ready <= 1'b0;

      // Skip sequence values beyond the block
      if (!sequence_ready) begin
        sequence_value <= sequence_next;
      end

      case (state)
        IDLE: begin
        end

        // Invalidate every output of both blocks
        CLEAR: begin
          if (!dec_rd_en) begin
            if (write_address == FAC_LAST_WORD) begin
              write_address <= SDC_FIRST_WORD;
            end else if (write_address == SDC_LAST_WORD) begin
              block_open <= 1'b1;
              cell_ready <= 1'b1;
              state <= ACCEPT;
            end else begin
              write_address <= write_address + 10'd1;
            end
          end
        end

        ACCEPT: begin
          if (cell_valid && cell_ready) begin
            component_re <= cell_re;
            component_im <= cell_im;
            threshold_one <= next_threshold;
            threshold_three <= 16'(next_threshold) + (16'(next_threshold) << 1);
            cell_ready <= 1'b0;
            cells_taken <= cells_taken + 7'd1;
            if (cells_taken == BLOCK_CELLS - 7'd1) begin
              block_open <= 1'b0;
            end
            bit_select <= 1'b0;
            state <= DEMAP;
          end
        end

        // Take the next sequence value and build the masked write
        DEMAP: begin
          if (sequence_ready) begin
            sequence_value <= sequence_next;
            bit_index <= bit_index + 8'd1;
            write_address <= bit_address;
            write_data <= {4{1'b1, soft_value}};
            write_mask <= output_select ? 16'h00F0 : 16'h000F;
            state <= WRITE;
          end
        end

        WRITE: begin
          if (!dec_rd_en) begin
            if (block_last) begin
              fac_ready <= !sdc_block;
              sdc_ready <= sdc_block;
              sdc_block <= 1'b1;
              sequence_value <= '0;
              bit_index <= '0;
            end
            if (bit_select) begin
              cell_ready <= block_open;
              state <= ACCEPT;
            end else begin
              bit_select <= 1'b1;
              state <= DEMAP;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Restart the block
      if (start) begin
        block_open <= 1'b0;
        cell_ready <= 1'b0;
        cells_taken <= '0;
        sdc_block <= 1'b0;
        sequence_value <= '0;
        bit_index <= '0;
        write_address <= '0;
        write_data <= '0;
        write_mask <= 16'hFFFF;
        state <= CLEAR;
      end
    end
  end

endmodule
