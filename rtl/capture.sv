// Sample capture and ring

module capture (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        core_rst_n_port,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [3:0]  s_axis_tuser,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  capture_mode,
  input  logic [3:0]  symbol_tag,
  output logic        raw_valid,
  output logic [11:0] raw_count,
  output logic [31:0] raw_sample,
  output logic        raw_done,
  input  logic        acq_rd_en,
  input  logic [10:0] acq_rd_addr,
  output logic [31:0] acq_rd_data,
  output logic [1:0]  slot_full,
  input  logic [1:0]  slot_release,
  input  logic        fft_rd_en,
  input  logic        fft_rd_slot,
  input  logic [9:0]  fft_rd_addr,
  output logic [31:0] fft_rd_data
);

  localparam int ENTRY_BITS = 37;

  localparam logic [1:0] MODE_DISCARD = 2'd0;
  localparam logic [1:0] MODE_RAW     = 2'd1;
  localparam logic [1:0] MODE_SYMBOLS = 2'd2;

  // FIFO storage, written on sample_clk and read on clk
  logic [ENTRY_BITS-1:0] fifo_entry [16];

  // ---------------------------------------------------------------------------
  // Sample side
  // ---------------------------------------------------------------------------

  logic       core_running;
  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_sample;
  logic [4:0] read_binary_sample;
  logic [4:0] write_binary_next;
  logic       push;
  logic       full_next;

  // Core reset state into the sample domain, kept free of any reset
  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (sample_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n_port),
    .sync_out (core_running)
  );

  // The read pointer copy has no reset, so it is correct in the first cycle after a sample reset
  sync_cell #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_pointer_sync (
    .clk      (sample_clk),
    .rst_n    (1'b1),
    .async_in (read_gray),
    .sync_out (read_gray_sample)
  );

  // Convert the read pointer to binary
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_binary_sample[i] = ^(read_gray_sample >> i);
    end
  end

  assign push = s_axis_tvalid && s_axis_tready;
  assign write_binary_next = write_binary + {4'd0, push};
  assign full_next = (write_binary_next[4] != read_binary_sample[4])
                  && (write_binary_next[3:0] == read_binary_sample[3:0]);

  // The write pointer has no reset, so that a sample reset alone keeps the FIFO contents
  always_ff @(posedge sample_clk) begin
    if (!core_running) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store the accepted sample
  always_ff @(posedge sample_clk) begin
    if (push) begin
      fifo_entry[write_binary[3:0]] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // Ready only while both sides are out of reset
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= core_running && !full_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: FIFO read
  // ---------------------------------------------------------------------------

  logic [4:0]            write_gray_core;
  logic [4:0]            read_binary;
  logic [4:0]            read_binary_next;
  logic                  fifo_empty;
  logic                  pop;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head;
  logic                  consume;

  sync_cell #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign fifo_empty = (read_gray == write_gray_core);
  assign pop = !fifo_empty && (!head_valid || consume);
  assign read_binary_next = read_binary + {4'd0, pop};

  // Advance the read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Hold the oldest entry in the head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= 1'b1;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= fifo_entry[read_binary[3:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: raw and symbol writer
  // ---------------------------------------------------------------------------

  logic [31:0] head_data;
  logic        head_last;
  logic [3:0]  head_user;
  logic [1:0]  mode;
  logic [3:0]  tag;
  logic [3:0]  raw_wait;
  logic [11:0] raw_index;
  logic        fill_slot;
  logic [10:0] symbol_count;
  logic        raw_take;
  logic        symbol_take;
  logic        symbol_complete;
  logic        ring_write;
  logic        ring_slot;
  logic [9:0]  ring_write_addr;
  logic [31:0] ring_wdata;

  assign {head_user, head_last, head_data} = head;

  // Decide whether the head may leave this cycle
  always_comb begin
    case (mode)
      MODE_RAW:     consume = head_valid && (raw_wait == 4'd0 || head_user != 4'd0 || raw_done);
      MODE_SYMBOLS: consume = head_valid && !slot_full[fill_slot];
      default:      consume = head_valid;
    endcase
  end

  assign raw_take = consume && mode == MODE_RAW && head_user == 4'd0 && !raw_done;
  assign symbol_take = consume && mode == MODE_SYMBOLS && head_user == tag && !symbol_count[10];
  assign symbol_complete = consume && mode == MODE_SYMBOLS && head_user == tag && head_last
                        && symbol_count == 11'd1023;

  // Latch the mode of this capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_DISCARD;
      tag  <= 4'd0;
    end else if (start) begin
      mode <= capture_mode;
      tag  <= symbol_tag;
    end
  end

  // Count raw samples and space their writes 16 cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_wait  <= 4'd0;
      raw_index <= 12'd0;
      raw_done  <= 1'b0;
    end else if (start) begin
      raw_wait  <= 4'd0;
      raw_index <= 12'd0;
      raw_done  <= 1'b0;
    end else if (raw_take) begin
      raw_wait  <= 4'd15;
      raw_index <= raw_index + 12'd1;
      raw_done  <= raw_index == 12'd4095;
    end else if (raw_wait != 4'd0) begin
      raw_wait <= raw_wait - 4'd1;
    end
  end

  // Count the symbol candidate, which a tlast or a sample with another tag ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 11'd0;
    end else if (start) begin
      symbol_count <= 11'd0;
    end else if (consume && mode == MODE_SYMBOLS) begin
      if (head_user != tag || head_last) begin
        symbol_count <= 11'd0;
      end else if (!symbol_count[10]) begin
        symbol_count <= symbol_count + 11'd1;
      end
    end
  end

  // Mark full slots and alternate between them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      fill_slot <= 1'b0;
    end else if (start) begin
      slot_full <= 2'b00;
      fill_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (symbol_complete && fill_slot == s[0]) begin
          slot_full[s] <= 1'b1;
        end else if (slot_release[s]) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (symbol_complete) begin
        fill_slot <= !fill_slot;
      end
    end
  end

  // Register the ring write and the raw sample strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= 1'b0;
      raw_valid  <= 1'b0;
    end else begin
      ring_write <= raw_take || symbol_take;
      raw_valid  <= raw_take;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_take) begin
      ring_slot       <= raw_index[10];
      ring_write_addr <= raw_index[9:0];
      raw_count       <= raw_index;
    end else if (symbol_take) begin
      ring_slot       <= fill_slot;
      ring_write_addr <= symbol_count[9:0];
    end
    if (raw_take || symbol_take) begin
      ring_wdata <= head_data;
    end
  end

  assign raw_sample = ring_wdata;

  // ---------------------------------------------------------------------------
  // Ring SRAMs and read ports
  // ---------------------------------------------------------------------------

  logic [1:0]  ring_enable;
  logic [1:0]  ring_write_enable;
  logic [9:0]  ring_addr [2];
  logic [31:0] ring_rdata [2];
  logic [1:0]  acq_slot_delay;
  logic [1:0]  fft_slot_delay;

  // Arbitrate each SRAM: write first, then acquisition, then fft
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ring_write_enable[s] = ring_write && ring_slot == s[0];
      ring_enable[s] = ring_write_enable[s]
                    || (acq_rd_en && acq_rd_addr[10] == s[0])
                    || (fft_rd_en && fft_rd_slot == s[0]);
      if (ring_write_enable[s]) begin
        ring_addr[s] = ring_write_addr;
      end else if (acq_rd_en && acq_rd_addr[10] == s[0]) begin
        ring_addr[s] = acq_rd_addr[9:0];
      end else begin
        ring_addr[s] = fft_rd_addr;
      end
    end
  end

  sram_1p_1024x32 u_ring_lo (
    .clk    (clk),
    .enable (ring_enable[0]),
    .write  (ring_write_enable[0]),
    .addr   (ring_addr[0]),
    .wdata  (ring_wdata),
    .rdata  (ring_rdata[0])
  );

  sram_1p_1024x32 u_ring_hi (
    .clk    (clk),
    .enable (ring_enable[1]),
    .write  (ring_write_enable[1]),
    .addr   (ring_addr[1]),
    .wdata  (ring_wdata),
    .rdata  (ring_rdata[1])
  );

  // Follow each read to its data two cycles later
  always_ff @(posedge clk) begin
    acq_slot_delay <= {acq_slot_delay[0], acq_rd_addr[10]};
    fft_slot_delay <= {fft_slot_delay[0], fft_rd_slot};
  end

  assign acq_rd_data = ring_rdata[acq_slot_delay[1]];
  assign fft_rd_data = ring_rdata[fft_slot_delay[1]];

endmodule
