// Event stream output

module event_out (
  input  logic        clk,
  // The reset is also sampled as data, by the output register
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [7:0]  channel,
  input  logic        block_valid,
  input  logic        block_sdc,
  input  logic        block_crc_ok,
  input  logic [15:0] block_steps,
  input  logic [15:0] block_cycles,
  output logic        block_ready,
  input  logic        scan_valid,
  input  logic        scan_found,
  input  logic        scan_fac_ok,
  input  logic        scan_sdc_ok,
  input  logic        scan_updated,
  input  logic [7:0]  scan_entry,
  input  logic [1:0]  scan_mode,
  input  logic [2:0]  scan_occupancy,
  input  logic [23:0] scan_service_id,
  input  logic [4:0]  scan_snr_db,
  output logic        scan_ready,
  input  logic        ecc_valid,
  input  logic [7:0]  ecc_index,
  output logic        ecc_ready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 16;

  // Format the three events
  logic [31:0] block_word0;
  logic [31:0] block_word1;
  logic [31:0] scan_word0;
  logic [31:0] scan_word1;
  logic [31:0] ecc_word0;

  assign block_word0 = {4'h1, channel, 18'd0, block_sdc, block_crc_ok};
  assign block_word1 = {block_cycles, block_steps};
  assign scan_word0  = {4'h2, channel, 3'd0, scan_occupancy, scan_mode, scan_entry,
                        scan_updated, scan_sdc_ok, scan_fac_ok, scan_found};
  assign scan_word1  = {3'd0, scan_snr_db, scan_service_id};
  assign ecc_word0   = {4'h3, channel, 8'd0, ecc_index, 4'd0};

  // FIFO storage, each word with its tlast
  logic [32:0] fifo_word [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic        pop;
  logic [1:0]  push_count;

  // Grant one producer at a time, and only when its whole event fits. The ready is registered, so the
  // words are pushed in the cycle it is high, while the producer still holds its valid.
  logic grant_pending;

  assign grant_pending = ecc_ready || block_ready || scan_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_ready   <= 1'b0;
      block_ready <= 1'b0;
      scan_ready  <= 1'b0;
    end else begin
      ecc_ready   <= 1'b0;
      block_ready <= 1'b0;
      scan_ready  <= 1'b0;
      if (!grant_pending) begin
        if (ecc_valid && fill <= 5'(DEPTH - 1)) begin
          ecc_ready <= 1'b1;
        end else if (block_valid && fill <= 5'(DEPTH - 2)) begin
          block_ready <= 1'b1;
        end else if (scan_valid && fill <= 5'(DEPTH - 2)) begin
          scan_ready <= 1'b1;
        end
      end
    end
  end

  // Push the granted event
  always_comb begin
    if (ecc_ready) begin
      push_count = 2'd1;
    end else if (block_ready || scan_ready) begin
      push_count = 2'd2;
    end else begin
      push_count = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ecc_ready) begin
      fifo_word[write_pointer] <= {1'b1, ecc_word0};
    end else if (block_ready) begin
      fifo_word[write_pointer]        <= {1'b0, block_word0};
      fifo_word[write_pointer + 4'd1] <= {1'b1, block_word1};
    end else if (scan_ready) begin
      fifo_word[write_pointer]        <= {1'b0, scan_word0};
      fifo_word[write_pointer + 4'd1] <= {1'b1, scan_word1};
    end
  end

  // Refill the output register whenever it is empty or taken
  assign pop = fill != 5'd0 && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push_count);
      fill          <= fill + 5'(push_count) - 5'(pop);
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Output register
  // The reset acts through D, so that a core reset clears the stream within the consumer's timing like any other
  // change. An asynchronous clear would follow the reset net and miss the output budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata  <= fifo_word[read_pointer][31:0];
      m_axis_tlast  <= fifo_word[read_pointer][32];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

endmodule
