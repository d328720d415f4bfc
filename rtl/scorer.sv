// Service table scorer

module scorer (
  input  logic        clk,
  input  logic        rst_n,
  output logic        table_ready,
  input  logic        update_start,
  input  logic        fac_ok,
  input  logic        sdc_ok,
  input  logic [23:0] service_id,
  input  logic [7:0]  channel,
  input  logic [1:0]  mode,
  input  logic [31:0] signal_sum,
  input  logic [31:0] error_sum,
  output logic        update_done,
  output logic [4:0]  snr_db,
  output logic        table_updated,
  output logic [7:0]  entry_index,
  input  logic        latch_req,
  input  logic [7:0]  latch_index,
  output logic        latch_done,
  output logic [40:0] latch_data,
  output logic        latch_single,
  output logic        latch_double,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] ecc_inject,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        inject_clear,
  output logic        ecc_valid,
  output logic [7:0]  ecc_index,
  input  logic        ecc_ready,
  output logic        ecc_single,
  output logic        ecc_double
);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    LOG_MSB,
    LOG_FRACTION,
    SCALE,
    ROUND,
    READ,
    WAIT,
    SEARCH_CHECK,
    DECIDE,
    WRITE,
    DONE,
    LATCH_CHECK
  } scorer_state_t;

  scorer_state_t state;

  // 10 log10(2) in Q2.10
  localparam logic [11:0] DB_PER_OCTAVE = 12'd3083;

  // Table RAM port
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [47:0] mem_wdata;
  logic [47:0] mem_rdata;

  sram_1p_256x48 u_table_ram (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // Encode the word to write, with any armed flips
  logic [40:0] new_entry;
  logic [40:0] encode_data;
  logic [47:0] encoded;
  logic [47:0] flip_mask;
  logic [1:0]  flips_armed;

  assign encode_data = (state == INIT) ? '0 : new_entry;

  scorer_secded_encode u_encode (
    .data (encode_data),
    .code (encoded)
  );

  // The ring clears the armed bits one cycle after inject_clear, so ignore them in that cycle
  assign flips_armed = ecc_inject[17:16] & {2{!inject_clear}};

  always_comb begin
    flip_mask = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if ((flips_armed[0] && ecc_inject[5:0] == 6'(bit_index)) ||
          (flips_armed[1] && ecc_inject[13:8] == 6'(bit_index))) begin
        flip_mask[bit_index] = 1'b1;
      end
    end
  end

  // Decode the word read
  logic [40:0] decoded_data;
  logic        decoded_single;
  logic        decoded_double;
  logic [40:0] read_data;
  logic        read_single;
  logic        read_double;
  logic [1:0]  wait_count;
  logic        read_loaded;

  scorer_secded_decode u_decode (
    .code   (mem_rdata),
    .data   (decoded_data),
    .single (decoded_single),
    .double (decoded_double)
  );

  assign read_loaded = state == WAIT && wait_count == 2'd2;

  always_ff @(posedge clk) begin
    if (read_loaded) begin
      read_data   <= decoded_data;
      read_single <= decoded_single;
      read_double <= decoded_double;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      ecc_single <= read_loaded && decoded_single;
      ecc_double <= read_loaded && decoded_double;
    end
  end

  // Log2 of the sums in Q5.8
  function automatic logic [7:0] log_fraction(logic [4:0] index);
    case (index)
      5'd0:  return 8'd0;
      5'd1:  return 8'd11;
      5'd2:  return 8'd22;
      5'd3:  return 8'd33;
      5'd4:  return 8'd43;
      5'd5:  return 8'd53;
      5'd6:  return 8'd63;
      5'd7:  return 8'd73;
      5'd8:  return 8'd82;
      5'd9:  return 8'd92;
      5'd10: return 8'd101;
      5'd11: return 8'd110;
      5'd12: return 8'd118;
      5'd13: return 8'd127;
      5'd14: return 8'd135;
      5'd15: return 8'd143;
      5'd16: return 8'd150;
      5'd17: return 8'd158;
      5'd18: return 8'd165;
      5'd19: return 8'd173;
      5'd20: return 8'd180;
      5'd21: return 8'd187;
      5'd22: return 8'd194;
      5'd23: return 8'd200;
      5'd24: return 8'd207;
      5'd25: return 8'd213;
      5'd26: return 8'd219;
      5'd27: return 8'd226;
      5'd28: return 8'd232;
      5'd29: return 8'd238;
      5'd30: return 8'd244;
      default: return 8'd250;
    endcase
  endfunction

  function automatic logic [4:0] leading_one(logic [31:0] value);
    logic [4:0] result;
    result = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        result = 5'(i);
      end
    end
    return result;
  endfunction

  logic [4:0]  signal_msb;
  logic [4:0]  error_msb;
  logic        signal_zero;
  logic        error_zero;
  logic signed [26:0] log_difference;
  logic signed [26:0] snr_product;

  // Take the five bits below the leading one
  function automatic logic [4:0] fraction_index(logic [31:0] value, logic [4:0] msb);
    return 5'((value << (5'd31 - msb)) >> 26);
  endfunction

  // Search results
  logic        match_found;
  logic [7:0]  match_index;
  logic        free_found;
  logic [7:0]  free_index;
  logic        lowest_found;
  logic [7:0]  lowest_index;
  logic [4:0]  lowest_snr;
  logic        entry_valid;
  logic        ecc_busy;

  assign entry_valid = read_data[0] && !read_double;
  assign ecc_busy    = ecc_valid && !ecc_ready;

  logic        update_pending;
  logic        latch_pending;
  logic [7:0]  latch_address;
  logic        update_fac_ok;
  logic        reading_latch;
  logic [7:0]  write_index;

  // Run the table clear, updates and latches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= INIT;
      table_ready    <= 1'b0;
      mem_enable     <= 1'b0;
      mem_write      <= 1'b0;
      mem_addr       <= '0;
      mem_wdata      <= '0;
      wait_count     <= '0;
      inject_clear   <= 1'b0;
      update_pending <= 1'b0;
      update_fac_ok  <= 1'b0;
      update_done    <= 1'b0;
      snr_db         <= '0;
      table_updated  <= 1'b0;
      entry_index    <= '0;
      new_entry      <= '0;
      latch_pending  <= 1'b0;
      latch_address  <= '0;
      latch_done     <= 1'b0;
      latch_data     <= '0;
      latch_single   <= 1'b0;
      latch_double   <= 1'b0;
      ecc_valid      <= 1'b0;
      ecc_index      <= '0;
      reading_latch  <= 1'b0;
      signal_msb     <= '0;
      error_msb      <= '0;
      signal_zero    <= 1'b0;
      error_zero     <= 1'b0;
      log_difference <= '0;
      snr_product    <= '0;
      match_found    <= 1'b0;
      match_index    <= '0;
      free_found     <= 1'b0;
      free_index     <= '0;
      lowest_found   <= 1'b0;
      lowest_index   <= '0;
      lowest_snr     <= '0;
      write_index    <= '0;
    end else begin
      mem_enable   <= 1'b0;
      mem_write    <= 1'b0;
      inject_clear <= 1'b0;
      update_done  <= 1'b0;
      latch_done   <= 1'b0;

      if (ecc_valid && ecc_ready) begin
        ecc_valid <= 1'b0;
      end

      if (update_start) begin
        update_pending <= 1'b1;
      end

      if (latch_req) begin
        latch_pending <= 1'b1;
        latch_address <= latch_index;
      end

      case (state)
        // Write the empty word to every entry
        INIT: begin
          mem_enable <= 1'b1;
          mem_write  <= 1'b1;
          mem_addr   <= write_index;
          mem_wdata  <= encoded ^ flip_mask;
          if (flips_armed != 2'b00) begin
            inject_clear <= 1'b1;
          end
          write_index <= write_index + 8'd1;
          if (write_index == 8'd255) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          table_ready <= 1'b1;
          if (update_pending || update_start) begin
            update_pending <= 1'b0;
            update_fac_ok  <= fac_ok;
            new_entry      <= {sdc_ok, 5'd0, mode, channel, service_id, 1'b1};
            state          <= LOG_MSB;
          end else if (latch_pending) begin
            latch_pending <= latch_req;
            reading_latch <= 1'b1;
            mem_enable    <= 1'b1;
            mem_addr      <= latch_address;
            wait_count    <= '0;
            state         <= WAIT;
          end
        end

        // Compute the SNR in dB from the two sums
        LOG_MSB: begin
          signal_msb  <= leading_one(signal_sum);
          error_msb   <= leading_one(error_sum);
          signal_zero <= signal_sum == '0;
          error_zero  <= error_sum == '0;
          state       <= LOG_FRACTION;
        end

        // Add one octave for the factor 2
        LOG_FRACTION: begin
          log_difference <= $signed({14'd0, signal_msb, log_fraction(fraction_index(signal_sum, signal_msb))}) -
                            $signed({14'd0, error_msb, log_fraction(fraction_index(error_sum, error_msb))}) +
                            27'sd256;
          state          <= SCALE;
        end

        SCALE: begin
          snr_product <= log_difference * $signed({15'd0, DB_PER_OCTAVE});
          state       <= ROUND;
        end

        ROUND: begin
          if (error_zero) begin
            snr_db <= 5'd31;
          end else if (signal_zero || snr_product <= 0) begin
            snr_db <= 5'd0;
          end else if (snr_product + 27'sd131072 >= 27'sd8388608) begin
            snr_db <= 5'd31;
          end else begin
            snr_db <= 5'(27'(snr_product + 27'sd131072) >>> 18);
          end
          match_found  <= 1'b0;
          free_found   <= 1'b0;
          lowest_found <= 1'b0;
          write_index  <= '0;
          state        <= update_fac_ok ? READ : DONE;
          table_updated <= 1'b0;
          entry_index   <= '0;
        end

        // Read every entry in turn
        READ: begin
          new_entry[39:35] <= snr_db;
          reading_latch    <= 1'b0;
          mem_enable       <= 1'b1;
          mem_addr         <= write_index;
          wait_count       <= '0;
          state            <= WAIT;
        end

        WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= reading_latch ? LATCH_CHECK : SEARCH_CHECK;
          end
        end

        SEARCH_CHECK: begin
          if (!(read_double && ecc_busy)) begin
            if (read_double) begin
              ecc_valid <= 1'b1;
              ecc_index <= mem_addr;
            end
            if (entry_valid && !match_found && read_data[24:1] == new_entry[24:1] &&
                read_data[32:25] == new_entry[32:25]) begin
              match_found <= 1'b1;
              match_index <= mem_addr;
            end
            if (!entry_valid && !free_found) begin
              free_found <= 1'b1;
              free_index <= mem_addr;
            end
            if (entry_valid && (!lowest_found || read_data[39:35] < lowest_snr)) begin
              lowest_found <= 1'b1;
              lowest_index <= mem_addr;
              lowest_snr   <= read_data[39:35];
            end
            write_index <= write_index + 8'd1;
            state       <= (mem_addr == 8'd255) ? DECIDE : READ;
          end
        end

        // Pick the entry to replace, if any
        DECIDE: begin
          if (match_found) begin
            write_index <= match_index;
            state       <= WRITE;
          end else if (free_found) begin
            write_index <= free_index;
            state       <= WRITE;
          end else if (lowest_found && new_entry[39:35] >= lowest_snr) begin
            write_index <= lowest_index;
            state       <= WRITE;
          end else begin
            state <= DONE;
          end
        end

        WRITE: begin
          mem_enable    <= 1'b1;
          mem_write     <= 1'b1;
          mem_addr      <= write_index;
          mem_wdata     <= encoded ^ flip_mask;
          if (flips_armed != 2'b00) begin
            inject_clear <= 1'b1;
          end
          table_updated <= 1'b1;
          entry_index   <= write_index;
          state         <= DONE;
        end

        DONE: begin
          update_done <= 1'b1;
          state       <= IDLE;
        end

        // Hand a latched entry to the ring, unless a newer index has arrived meanwhile
        LATCH_CHECK: begin
          if (!(read_double && ecc_busy)) begin
            if (read_double) begin
              ecc_valid <= 1'b1;
              ecc_index <= mem_addr;
            end
            if (!latch_pending) begin
              latch_done   <= 1'b1;
              latch_data   <= read_data;
              latch_single <= read_single;
              latch_double <= read_double;
            end
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
