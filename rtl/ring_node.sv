// Register ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n_port,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk,
  input  logic        rst_n,
  output logic        scan_start,
  output logic        scan_abort,
  output logic [7:0]  channel,
  output logic        latch_req,
  output logic [7:0]  latch_index,
  input  logic        latch_done,
  input  logic [40:0] latch_data,
  input  logic        latch_single,
  input  logic        latch_double,
  output logic [17:0] ecc_inject,
  input  logic        inject_clear,
  input  logic        busy,
  input  logic        table_ready,
  input  logic [3:0]  state,
  input  logic        found,
  input  logic        fac_ok,
  input  logic        sdc_ok,
  input  logic [1:0]  mode,
  input  logic [2:0]  occupancy,
  input  logic [4:0]  snr_db,
  input  logic [9:0]  int_offset,
  input  logic [10:0] timing,
  input  logic [15:0] frac_angle,
  input  logic [23:0] service_id,
  input  logic [15:0] dec_steps,
  input  logic [15:0] dec_cycles
);

  localparam int STAGES = 8;
  localparam logic [3:0] MIN_SPACING = 4'd8;

  typedef struct packed {
    logic       frame;
    logic [7:0] data;
    logic [3:0] index;
    logic       owned;
    logic       close;
  } ring_byte_t;

  // Core reset state in the ring domain
  logic core_running;

  sync_cell #(.WIDTH(1)) u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n_port),
    .sync_out (core_running)
  );

  // Core handshake and its held words
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        handshake_busy;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_wdata;
  logic [31:0] read_value;

  sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign handshake_busy = request || acknowledge_seen;

  // Node pipeline, eight bytes deep
  ring_byte_t stage [STAGES];
  ring_byte_t input_byte;
  ring_byte_t output_byte;
  logic       first_byte;
  logic       owned_byte;
  logic [3:0] spacing;

  assign first_byte = ring_in_frame && !stage[0].frame;
  assign owned_byte = ring_in_frame && (first_byte ? ring_in_data == 8'd0 : stage[0].owned);

  // Decrement the hop count of every frame's first byte
  always_comb begin
    input_byte.frame = ring_in_frame;
    input_byte.data  = first_byte ? ring_in_data - 8'd1 : ring_in_data;
    input_byte.owned = owned_byte;
    input_byte.close = ring_in_frame && (first_byte ? spacing < MIN_SPACING : stage[0].close);
    if (!ring_in_frame || first_byte) begin
      input_byte.index = 4'd0;
    end else if (stage[0].index == 4'd15) begin
      input_byte.index = 4'd15;
    end else begin
      input_byte.index = stage[0].index + 4'd1;
    end
  end

  // Count the cycles since the last byte of a packet to this node
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      spacing <= 4'd15;
    end else if (owned_byte) begin
      spacing <= 4'd0;
    end else if (spacing != 4'd15) begin
      spacing <= spacing + 4'd1;
    end
  end

  // Collect command, address and data of a packet to this node
  logic        staged_write;
  logic [7:0]  staged_address;
  logic [31:0] staged_wdata;

  always_ff @(posedge ring_clk) begin
    if (stage[0].frame && stage[0].owned) begin
      case (stage[0].index)
        4'd1: staged_write <= stage[0].data[7];
        4'd2: staged_address <= stage[0].data;
        4'd3: staged_wdata[31:24] <= stage[0].data;
        4'd4: staged_wdata[23:16] <= stage[0].data;
        4'd5: staged_wdata[15:8] <= stage[0].data;
        4'd6: staged_wdata[7:0] <= stage[0].data;
        default: ;
      endcase
    end
  end

  // A read is passed to the core at byte 2 and a write once the frame has ended after byte 7
  logic read_point;
  logic write_point;
  logic frame_complete;

  assign read_point = stage[0].frame && stage[0].owned && !stage[0].close &&
                      stage[0].index == 4'd2 && !staged_write;
  assign frame_complete = !stage[0].frame && stage[1].frame && stage[1].owned && !stage[1].close &&
                          stage[1].index == 4'd7;
  assign write_point = frame_complete && staged_write;

  // Result of the current packet
  logic        packet_length_ok;
  logic        packet_error;
  logic        packet_read;
  logic        packet_waiting;
  logic        packet_read_ok;
  logic        packet_replace;
  logic [31:0] packet_rdata;
  logic        packet_start;

  assign packet_start = stage[0].frame && stage[0].owned && !stage[0].close && stage[0].index == 4'd0;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request          <= 1'b0;
      packet_length_ok <= 1'b0;
      packet_error     <= 1'b0;
      packet_read      <= 1'b0;
      packet_waiting   <= 1'b0;
      packet_read_ok   <= 1'b0;
      packet_replace   <= 1'b0;
    end else begin
      if (packet_start) begin
        packet_length_ok <= 1'b0;
        packet_error     <= 1'b0;
        packet_read      <= 1'b0;
        packet_read_ok   <= 1'b0;
      end

      if (read_point) begin
        packet_read <= 1'b1;
        if (core_running && !handshake_busy) begin
          request        <= 1'b1;
          packet_waiting <= 1'b1;
        end else begin
          packet_error <= 1'b1;
        end
      end

      if (frame_complete) begin
        packet_length_ok <= 1'b1;
      end

      if (write_point) begin
        if (core_running && !handshake_busy) begin
          request <= 1'b1;
        end else begin
          packet_error <= 1'b1;
        end
      end

      // Take the read value once the core acknowledges
      if (request && acknowledge_seen) begin
        request <= 1'b0;
        if (packet_waiting) begin
          packet_waiting <= 1'b0;
          packet_read_ok <= 1'b1;
        end
      end

      // Drop a pending request while the core is in reset
      if (!core_running) begin
        request        <= 1'b0;
        packet_waiting <= 1'b0;
      end

      // Decide at byte 3 whether the read value made it in time
      if (stage[6].frame && stage[6].owned && stage[6].index == 4'd3) begin
        packet_replace <= packet_read && packet_read_ok && !packet_error;
      end
    end
  end

  // Hold the words that the core samples, with no reset
  always_ff @(posedge ring_clk) begin
    if (read_point && core_running && !handshake_busy) begin
      held_write   <= 1'b0;
      held_address <= stage[0].data;
    end
    if (write_point && core_running && !handshake_busy) begin
      held_write   <= 1'b1;
      held_address <= staged_address;
      held_wdata   <= staged_wdata;
    end
    if (request && acknowledge_seen && packet_waiting) begin
      packet_rdata <= read_value;
    end
  end

  // Fill in read data and status on the way out
  logic replace_now;
  logic status_byte;

  assign replace_now = stage[6].frame && stage[6].owned && !stage[6].close && packet_length_ok &&
                       ((stage[6].index == 4'd3 && packet_read && packet_read_ok && !packet_error) ||
                        (stage[6].index inside {4'd4, 4'd5, 4'd6} && packet_replace));

  // The byte behind byte 7 is in stage 5, so an exactly 8-byte frame shows a gap there
  assign status_byte = stage[6].frame && stage[6].owned && stage[6].index == 4'd7 && !stage[5].frame;

  always_comb begin
    output_byte = stage[6];
    if (replace_now) begin
      case (stage[6].index)
        4'd3:    output_byte.data = packet_rdata[31:24];
        4'd4:    output_byte.data = packet_rdata[23:16];
        4'd5:    output_byte.data = packet_rdata[15:8];
        default: output_byte.data = packet_rdata[7:0];
      endcase
    end
    if (status_byte) begin
      if (stage[6].close || packet_error || (packet_read && !packet_replace)) begin
        output_byte.data[1] = 1'b1;
      end else begin
        output_byte.data[0] = 1'b1;
      end
    end
  end

  // Shift the pipeline
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= input_byte;
      for (int i = 1; i < STAGES - 1; i++) begin
        stage[i] <= stage[i - 1];
      end
      stage[STAGES - 1] <= output_byte;
    end
  end

  assign ring_out_data  = stage[STAGES - 1].data;
  assign ring_out_frame = stage[STAGES - 1].frame;

  // Core side of the handshake
  logic request_seen;
  logic request_previous;
  logic access;

  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // A request still high when the core leaves reset is not taken, since the edge detector resets high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      acknowledge      <= 1'b0;
    end else begin
      request_previous <= request_seen;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign access = request_seen && !request_previous;

  ring_node_registers u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .access         (access),
    .access_write   (held_write),
    .access_address (held_address),
    .access_wdata   (held_wdata),
    .read_value     (read_value),
    .scan_start     (scan_start),
    .scan_abort     (scan_abort),
    .channel        (channel),
    .latch_req      (latch_req),
    .latch_index    (latch_index),
    .latch_done     (latch_done),
    .latch_data     (latch_data),
    .latch_single   (latch_single),
    .latch_double   (latch_double),
    .ecc_inject     (ecc_inject),
    .inject_clear   (inject_clear),
    .busy           (busy),
    .table_ready    (table_ready),
    .state          (state),
    .found          (found),
    .fac_ok         (fac_ok),
    .sdc_ok         (sdc_ok),
    .mode           (mode),
    .occupancy      (occupancy),
    .snr_db         (snr_db),
    .int_offset     (int_offset),
    .timing         (timing),
    .frac_angle     (frac_angle),
    .service_id     (service_id),
    .dec_steps      (dec_steps),
    .dec_cycles     (dec_cycles)
  );

endmodule
