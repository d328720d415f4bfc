// Scan sequencer

module sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_start,
  input  logic        scan_abort,
  input  logic [7:0]  control_channel,
  output logic        busy,
  output logic [3:0]  state,
  output logic [7:0]  scan_channel,

  output logic        acquisition_enable,
  output logic        fft_enable,
  output logic        pilot_search_enable,
  output logic        equalizer_enable,
  output logic        demapper_enable,
  output logic        viterbi_enable,

  output logic        capture_start,
  output logic [1:0]  capture_mode,
  output logic [3:0]  capture_tag,
  input  logic [1:0]  slot_full,

  output logic        acquisition_start,
  input  logic        acquisition_done,
  input  logic        acquisition_found,
  input  logic [1:0]  acquisition_mode,

  output logic        corrections_start,
  output logic [3:0]  corrections_tag,
  output logic [9:0]  corrections_int_offset,
  input  logic        corrections_done,

  output logic        fft_start,
  output logic        fft_slot,
  input  logic        fft_done,

  output logic        pilot_search_start,
  input  logic        pilot_search_done,
  input  logic        pilot_search_found,
  input  logic [9:0]  pilot_search_int_offset,
  input  logic [2:0]  pilot_search_occupancy,

  output logic        equalizer_start_scan,
  output logic        equalizer_start_symbol,
  input  logic        equalizer_symbol_done,

  output logic        demapper_start,
  input  logic        block_open,
  input  logic        fac_ready,
  input  logic        sdc_ready,

  output logic        viterbi_start,
  output logic        viterbi_block,
  input  logic        viterbi_done,
  input  logic        viterbi_crc_ok,
  input  logic [63:0] viterbi_data_bits,

  input  logic        table_ready,
  output logic        update_start,
  output logic        update_fac_ok,
  output logic        update_sdc_ok,
  output logic [23:0] update_service_id,
  input  logic        update_done,
  input  logic [4:0]  update_snr_db,
  input  logic        update_table_updated,
  input  logic [7:0]  update_entry_index,
  output logic [23:0] service_id,

  output logic        block_valid,
  output logic        block_sdc,
  output logic        block_crc_ok,
  input  logic        block_ready,

  output logic        scan_valid,
  output logic        scan_found,
  output logic        scan_fac_ok,
  output logic        scan_sdc_ok,
  output logic        scan_updated,
  output logic [7:0]  scan_entry,
  output logic [1:0]  scan_mode,
  output logic [2:0]  scan_occupancy,
  output logic [23:0] scan_service_id,
  output logic [4:0]  scan_snr_db,
  input  logic        scan_ready
);

  // Codes 0 to 9 are the STATE field, and DRAIN reads as idle
  typedef enum logic [3:0] {
    IDLE     = 4'd0,
    CLEAR    = 4'd1,
    ACQUIRE  = 4'd2,
    COARSE   = 4'd3,
    PILOT    = 4'd4,
    FINE     = 4'd5,
    ESTIMATE = 4'd6,
    DECODE   = 4'd7,
    UPDATE   = 4'd8,
    EVENT    = 4'd9,
    DRAIN    = 4'd10
  } scan_state_t;

  typedef enum logic [1:0] {
    FEED_SLOT,
    FEED_FFT,
    FEED_UNIT
  } feed_state_t;

  typedef enum logic [2:0] {
    DECODE_FAC,
    DECODE_FAC_EVENT,
    DECODE_SDC_WAIT,
    DECODE_SDC,
    DECODE_SDC_EVENT,
    DECODE_FINISH
  } decode_state_t;

  scan_state_t   scan_state;
  scan_state_t   scan_state_next;
  feed_state_t   feed_state;
  decode_state_t decode_state;

  logic start_pending;
  logic feed_active;
  logic next_slot;
  logic fac_seen;
  logic sdc_seen;
  logic block_opened;
  logic cells_complete;
  logic [3:0] next_tag;

  // Outstanding unit operations, waited for after an abort
  logic fft_busy;
  logic pilot_search_busy;
  logic equalizer_busy;
  logic viterbi_busy;
  logic corrections_busy;
  logic update_busy;
  logic units_busy;

  assign units_busy = fft_busy | pilot_search_busy | equalizer_busy | viterbi_busy |
                      corrections_busy | update_busy;

  // Decode the next scan state
  always_comb begin
    scan_state_next = scan_state;
    if (scan_abort && busy && scan_state != DRAIN) begin
      scan_state_next = DRAIN;
    end else begin
      case (scan_state)
        IDLE, CLEAR: begin
          if (!table_ready) begin
            scan_state_next = CLEAR;
          end else if (start_pending) begin
            scan_state_next = ACQUIRE;
          end else begin
            scan_state_next = IDLE;
          end
        end
        // Skip acquisition_done while acquisition_start is high. An abort in the cycle in which acquisition
        // ends stops the unit's clock with done still set, and only the edge that takes the next start clears it.
        ACQUIRE: begin
          if (acquisition_done && !acquisition_start) begin
            scan_state_next = acquisition_found ? COARSE : EVENT;
          end
        end
        COARSE: begin
          if (corrections_done) begin
            scan_state_next = PILOT;
          end
        end
        PILOT: begin
          if (pilot_search_done) begin
            scan_state_next = pilot_search_found ? FINE : EVENT;
          end
        end
        FINE: begin
          if (corrections_done) begin
            scan_state_next = ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (fac_seen) begin
            scan_state_next = DECODE;
          end
        end
        DECODE: begin
          if (decode_state == DECODE_FINISH && !feed_active && feed_state == FEED_SLOT) begin
            scan_state_next = UPDATE;
          end
        end
        UPDATE: begin
          if (update_done) begin
            scan_state_next = EVENT;
          end
        end
        EVENT: begin
          if (scan_ready) begin
            scan_state_next = IDLE;
          end
        end
        DRAIN: begin
          if (!units_busy) begin
            scan_state_next = IDLE;
          end
        end
        default: scan_state_next = IDLE;
      endcase
    end
  end

  // Hold the scan state and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= CLEAR;
      state      <= CLEAR;
      busy       <= 1'b0;
    end else begin
      scan_state <= scan_state_next;
      state      <= (scan_state_next == DRAIN) ? IDLE : scan_state_next;
      busy       <= !(scan_state_next == IDLE || scan_state_next == CLEAR);
    end
  end

  // Enable each gated unit for its scan phase, or until its work ends after an abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquisition_enable  <= 1'b0;
      fft_enable          <= 1'b0;
      pilot_search_enable <= 1'b0;
      equalizer_enable    <= 1'b0;
      demapper_enable     <= 1'b0;
      viterbi_enable      <= 1'b0;
    end else begin
      acquisition_enable  <= scan_state_next == ACQUIRE;
      fft_enable          <= scan_state_next inside {PILOT, ESTIMATE, DECODE} ||
                             (scan_state_next == DRAIN && fft_busy);
      pilot_search_enable <= scan_state_next == PILOT ||
                             (scan_state_next == DRAIN && pilot_search_busy);
      equalizer_enable    <= scan_state_next inside {ESTIMATE, DECODE} ||
                             (scan_state_next == DRAIN && equalizer_busy);
      demapper_enable     <= scan_state_next inside {ESTIMATE, DECODE} ||
                             (scan_state_next == DRAIN && (equalizer_busy || viterbi_busy));
      viterbi_enable      <= scan_state_next == DECODE ||
                             (scan_state_next == DRAIN && viterbi_busy);
    end
  end

  // Remember a start that arrives while the table is cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (scan_state_next == ACQUIRE || scan_abort) begin
      start_pending <= 1'b0;
    end else if (scan_start && !busy) begin
      start_pending <= 1'b1;
    end
  end

  // Start capture, acquisition and corrections at phase changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_start          <= 1'b0;
      capture_mode           <= 2'd0;
      capture_tag            <= 4'd0;
      acquisition_start      <= 1'b0;
      corrections_start      <= 1'b0;
      corrections_tag        <= 4'd0;
      corrections_int_offset <= '0;
      next_tag               <= 4'd1;
      scan_channel           <= '0;
    end else begin
      capture_start     <= 1'b0;
      acquisition_start <= 1'b0;
      corrections_start <= 1'b0;

      if (scan_state != scan_state_next) begin
        case (scan_state_next)
          ACQUIRE: begin
            capture_start     <= 1'b1;
            capture_mode      <= 2'd1;
            capture_tag       <= 4'd0;
            acquisition_start <= 1'b1;
            scan_channel      <= control_channel;
          end
          COARSE, FINE: begin
            capture_start          <= 1'b1;
            capture_mode           <= 2'd2;
            capture_tag            <= next_tag;
            corrections_start      <= 1'b1;
            corrections_tag        <= next_tag;
            corrections_int_offset <= (scan_state_next == FINE) ? pilot_search_int_offset : '0;
            next_tag               <= (next_tag == 4'd15) ? 4'd1 : next_tag + 4'd1;
          end
          EVENT, DRAIN: begin
            capture_start <= 1'b1;
            capture_mode  <= 2'd0;
            capture_tag   <= 4'd0;
          end
          default: ;
        endcase
      end
    end
  end

  // Track the demapper's block. The feed stops when the block closes, because sdc_ready can
  // follow the last symbol's done by a cycle and let one more symbol through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_opened <= 1'b0;
    end else if (!(scan_state inside {ESTIMATE, DECODE}) || demapper_start) begin
      block_opened <= 1'b0;
    end else if (block_open) begin
      block_opened <= 1'b1;
    end
  end

  assign cells_complete = block_opened && !block_open;

  // Hand full slots to the FFT in fill order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_state             <= FEED_SLOT;
      feed_active            <= 1'b0;
      next_slot              <= 1'b0;
      fft_start              <= 1'b0;
      fft_slot               <= 1'b0;
      pilot_search_start     <= 1'b0;
      equalizer_start_scan   <= 1'b0;
      equalizer_start_symbol <= 1'b0;
      demapper_start         <= 1'b0;
    end else begin
      fft_start              <= 1'b0;
      pilot_search_start     <= 1'b0;
      equalizer_start_scan   <= 1'b0;
      equalizer_start_symbol <= 1'b0;
      demapper_start         <= 1'b0;

      // Restart the feed with slot 0 whenever capture restarts
      if (scan_state != scan_state_next && scan_state_next inside {PILOT, ESTIMATE}) begin
        feed_active <= 1'b1;
        next_slot   <= 1'b0;
        if (scan_state_next == ESTIMATE) begin
          equalizer_start_scan <= 1'b1;
          demapper_start       <= 1'b1;
        end
      end else if (scan_state_next inside {IDLE, EVENT, DRAIN, FINE}) begin
        feed_active <= 1'b0;
      end

      case (feed_state)
        FEED_SLOT: begin
          if (feed_active && scan_state == scan_state_next && slot_full[next_slot] &&
              !(scan_state inside {ESTIMATE, DECODE} && cells_complete)) begin
            fft_start  <= 1'b1;
            fft_slot   <= next_slot;
            next_slot  <= !next_slot;
            feed_state <= FEED_FFT;
          end
        end
        // Start no unit on the way to DRAIN, because its clock stops before it takes the start
        FEED_FFT: begin
          if (fft_done) begin
            if (scan_state == PILOT && scan_state_next != DRAIN) begin
              pilot_search_start <= 1'b1;
              feed_active        <= 1'b0;
            end else if (scan_state inside {ESTIMATE, DECODE} && scan_state_next != DRAIN) begin
              equalizer_start_symbol <= 1'b1;
            end
            feed_state <= (scan_state inside {ESTIMATE, DECODE}) ? FEED_UNIT : FEED_SLOT;
          end else if (scan_state == DRAIN && !fft_busy) begin
            feed_state <= FEED_SLOT;
          end
        end
        FEED_UNIT: begin
          if (equalizer_symbol_done || (scan_state == DRAIN && !equalizer_busy)) begin
            feed_state <= FEED_SLOT;
          end
        end
        default: feed_state <= FEED_SLOT;
      endcase

      // Stop feeding once the demapper has taken every FAC and SDC cell
      if (cells_complete && feed_state == FEED_SLOT && scan_state inside {ESTIMATE, DECODE}) begin
        feed_active <= 1'b0;
      end
    end
  end

  // Track outstanding unit operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy          <= 1'b0;
      pilot_search_busy <= 1'b0;
      equalizer_busy    <= 1'b0;
      viterbi_busy      <= 1'b0;
      corrections_busy  <= 1'b0;
      update_busy       <= 1'b0;
    end else begin
      if (fft_start) begin
        fft_busy <= 1'b1;
      end else if (fft_done) begin
        fft_busy <= 1'b0;
      end

      if (pilot_search_start) begin
        pilot_search_busy <= 1'b1;
      end else if (pilot_search_done) begin
        pilot_search_busy <= 1'b0;
      end

      if (equalizer_start_symbol) begin
        equalizer_busy <= 1'b1;
      end else if (equalizer_symbol_done) begin
        equalizer_busy <= 1'b0;
      end

      if (viterbi_start) begin
        viterbi_busy <= 1'b1;
      end else if (viterbi_done) begin
        viterbi_busy <= 1'b0;
      end

      if (corrections_start) begin
        corrections_busy <= 1'b1;
      end else if (corrections_done) begin
        corrections_busy <= 1'b0;
      end

      if (update_start) begin
        update_busy <= 1'b1;
      end else if (update_done) begin
        update_busy <= 1'b0;
      end
    end
  end

  // Decode FAC and then SDC, each followed by its block event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_state  <= DECODE_FAC;
      fac_seen      <= 1'b0;
      sdc_seen      <= 1'b0;
      viterbi_start <= 1'b0;
      viterbi_block <= 1'b0;
      block_valid   <= 1'b0;
      block_sdc     <= 1'b0;
      block_crc_ok  <= 1'b0;
    end else begin
      viterbi_start <= 1'b0;

      if (scan_state_next == ESTIMATE && scan_state != ESTIMATE) begin
        fac_seen <= 1'b0;
        sdc_seen <= 1'b0;
      end else begin
        // Skip a ready left over from an aborted scan, as with acquisition_done
        if (fac_ready && !demapper_start) begin
          fac_seen <= 1'b1;
        end
        if (sdc_ready && !demapper_start) begin
          sdc_seen <= 1'b1;
        end
      end

      if (scan_state_next == DRAIN || scan_state_next == IDLE) begin
        decode_state <= DECODE_FAC;
        block_valid  <= 1'b0;
      end else if (scan_state == ESTIMATE && scan_state_next == DECODE) begin
        viterbi_start <= 1'b1;
        viterbi_block <= 1'b0;
        decode_state  <= DECODE_FAC;
      end else if (scan_state == DECODE) begin
        case (decode_state)
          DECODE_FAC: begin
            if (viterbi_done) begin
              block_valid  <= 1'b1;
              block_sdc    <= 1'b0;
              block_crc_ok <= viterbi_crc_ok;
              decode_state <= DECODE_FAC_EVENT;
            end
          end
          DECODE_FAC_EVENT: begin
            if (block_ready) begin
              block_valid  <= 1'b0;
              decode_state <= DECODE_SDC_WAIT;
            end
          end
          DECODE_SDC_WAIT: begin
            if (sdc_seen) begin
              viterbi_start <= 1'b1;
              viterbi_block <= 1'b1;
              decode_state  <= DECODE_SDC;
            end
          end
          DECODE_SDC: begin
            if (viterbi_done) begin
              block_valid  <= 1'b1;
              block_sdc    <= 1'b1;
              block_crc_ok <= viterbi_crc_ok;
              decode_state <= DECODE_SDC_EVENT;
            end
          end
          DECODE_SDC_EVENT: begin
            if (block_ready) begin
              block_valid  <= 1'b0;
              decode_state <= DECODE_FINISH;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Collect the results of the scan
  logic [23:0] decoded_service_id;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      decoded_service_id[23 - i] = viterbi_data_bits[20 + i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_found      <= 1'b0;
      scan_fac_ok     <= 1'b0;
      scan_sdc_ok     <= 1'b0;
      scan_updated    <= 1'b0;
      scan_entry      <= '0;
      scan_mode       <= '0;
      scan_occupancy  <= '0;
      scan_service_id <= '0;
      scan_snr_db     <= '0;
      service_id      <= '0;
      update_start    <= 1'b0;
      scan_valid      <= 1'b0;
    end else begin
      update_start <= 1'b0;

      if (scan_state != ACQUIRE && scan_state_next == ACQUIRE) begin
        scan_found      <= 1'b0;
        scan_fac_ok     <= 1'b0;
        scan_sdc_ok     <= 1'b0;
        scan_updated    <= 1'b0;
        scan_entry      <= '0;
        scan_mode       <= '0;
        scan_occupancy  <= '0;
        scan_service_id <= '0;
        scan_snr_db     <= '0;
      end

      if (scan_state == ACQUIRE && acquisition_done && !acquisition_start && acquisition_found) begin
        scan_mode <= acquisition_mode;
      end

      if (scan_state == PILOT && pilot_search_done && pilot_search_found) begin
        scan_found     <= 1'b1;
        scan_occupancy <= pilot_search_occupancy;
      end

      if (scan_state == DECODE && viterbi_done) begin
        if (!viterbi_block) begin
          scan_fac_ok <= viterbi_crc_ok;
          if (viterbi_crc_ok) begin
            scan_service_id <= decoded_service_id;
            service_id      <= decoded_service_id;
          end
        end else begin
          scan_sdc_ok <= viterbi_crc_ok;
        end
      end

      if (scan_state != UPDATE && scan_state_next == UPDATE) begin
        update_start <= 1'b1;
      end

      if (scan_state == UPDATE && update_done) begin
        scan_updated <= update_table_updated;
        scan_entry   <= update_entry_index;
        scan_snr_db  <= update_snr_db;
      end

      scan_valid <= scan_state_next == EVENT;
    end
  end

  assign update_fac_ok     = scan_fac_ok;
  assign update_sdc_ok     = scan_sdc_ok;
  assign update_service_id = scan_service_id;

endmodule
