// Ring register file

module ring_node_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] read_value,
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

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_RESULT        = 8'h03;
  localparam logic [7:0] ADDR_TIMING        = 8'h04;
  localparam logic [7:0] ADDR_SERVICE       = 8'h05;
  localparam logic [7:0] ADDR_DEC_STEPS     = 8'h06;
  localparam logic [7:0] ADDR_DEC_CYCLES    = 8'h07;
  localparam logic [7:0] ADDR_TABLE_INDEX   = 8'h08;
  localparam logic [7:0] ADDR_TABLE_LOW     = 8'h09;
  localparam logic [7:0] ADDR_TABLE_HIGH    = 8'h0A;
  localparam logic [7:0] ADDR_ECC_INJECT    = 8'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4452_4D01;

  logic write_access;
  logic latched;

  assign write_access = access && access_write;

  // Apply writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_start  <= 1'b0;
      scan_abort  <= 1'b0;
      channel     <= '0;
      latch_req   <= 1'b0;
      latch_index <= '0;
      latched     <= 1'b0;
      ecc_inject  <= '0;
    end else begin
      scan_start <= 1'b0;
      scan_abort <= 1'b0;
      latch_req  <= 1'b0;

      if (latch_done) begin
        latched <= 1'b1;
      end

      if (inject_clear) begin
        ecc_inject[17:16] <= 2'b00;
      end

      if (write_access) begin
        case (access_address)
          ADDR_CONTROL: begin
            scan_start <= access_wdata[0];
            scan_abort <= access_wdata[1];
            channel    <= access_wdata[15:8];
          end
          ADDR_TABLE_INDEX: begin
            latch_index <= access_wdata[7:0];
            latch_req   <= 1'b1;
            latched     <= 1'b0;
          end
          ADDR_ECC_INJECT: begin
            ecc_inject <= {access_wdata[17:16], 2'b00, access_wdata[13:8], 2'b00, access_wdata[5:0]};
          end
          default: ;
        endcase
      end
    end
  end

  // Capture the read value, which the ring samples as a held word
  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      case (access_address)
        ADDR_ID:          read_value <= ID_VALUE;
        ADDR_CONTROL:     read_value <= {16'd0, channel, 8'd0};
        ADDR_STATUS:      read_value <= {21'd0, sdc_ok, fac_ok, found, state, 2'd0, table_ready, busy};
        ADDR_RESULT:      read_value <= {6'd0, int_offset, 6'd0, snr_db, occupancy, mode};
        ADDR_TIMING:      read_value <= {frac_angle, 5'd0, timing};
        ADDR_SERVICE:     read_value <= {8'd0, service_id};
        ADDR_DEC_STEPS:   read_value <= {16'd0, dec_steps};
        ADDR_DEC_CYCLES:  read_value <= {16'd0, dec_cycles};
        ADDR_TABLE_INDEX: read_value <= {24'd0, latch_index};
        ADDR_TABLE_LOW:   read_value <= latch_data[31:0];
        ADDR_TABLE_HIGH:  read_value <= {latched, latch_double, latch_single, 20'd0, latch_data[40:32]};
        ADDR_ECC_INJECT:  read_value <= {14'd0, ecc_inject};
        default:          read_value <= '0;
      endcase
    end
  end

endmodule
