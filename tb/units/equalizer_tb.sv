// Equalizer unit testbench

`timescale 1ns / 1ps

module equalizer_tb;

  localparam int MAX_SYMBOLS = 16;
  localparam int BLOCK_CELLS = 127;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_scan = 1'b0;
  logic [1:0]  mode = '0;
  logic [2:0]  occupancy = '0;
  logic        start_symbol = 1'b0;
  logic        block_open;
  logic        symbol_done;
  logic [2:0]  position;
  logic        table_complete;
  logic        bin_rd_en;
  logic [9:0]  bin_rd_addr;
  logic [31:0] bin_rd_data;
  logic        cell_valid;
  logic [15:0] cell_re;
  logic [15:0] cell_im;
  logic [15:0] cell_scale;
  logic        cell_ready;
  logic [31:0] signal_sum;
  logic [31:0] error_sum;
  logic        demapper_start = 1'b0;
  logic        fac_ready;
  logic        sdc_ready;
  logic        dec_rd_en = 1'b0;
  logic [9:0]  dec_rd_addr = '0;
  logic [15:0] dec_rd_data;

  real period_ns = 9.434;
  string vector_folder = "build/eqdm/vectors";
  int errors = 0;

  logic [31:0] fft_bins [MAX_SYMBOLS * 1024];
  logic [15:0] header [10 + MAX_SYMBOLS];
  logic [1:0]  expected_bits [BLOCK_CELLS];
  logic [47:0] expected_cells [BLOCK_CELLS];
  logic [15:0] expected_words [256];

  equalizer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_scan     (start_scan),
    .mode           (mode),
    .occupancy      (occupancy),
    .start_symbol   (start_symbol),
    .block_open     (block_open),
    .symbol_done    (symbol_done),
    .position       (position),
    .table_complete (table_complete),
    .bin_rd_en      (bin_rd_en),
    .bin_rd_addr    (bin_rd_addr),
    .bin_rd_data    (bin_rd_data),
    .cell_valid     (cell_valid),
    .cell_re        (cell_re),
    .cell_im        (cell_im),
    .cell_scale     (cell_scale),
    .cell_ready     (cell_ready),
    .signal_sum     (signal_sum),
    .error_sum      (error_sum)
  );

  demapper u_demapper (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (demapper_start),
    .block_open  (block_open),
    .cell_valid  (cell_valid),
    .cell_re     (cell_re),
    .cell_im     (cell_im),
    .cell_scale  (cell_scale),
    .cell_ready  (cell_ready),
    .fac_ready   (fac_ready),
    .sdc_ready   (sdc_ready),
    .dec_rd_en   (dec_rd_en),
    .dec_rd_addr (dec_rd_addr),
    .dec_rd_data (dec_rd_data)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("vectors=%s", vector_folder));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // FFT bin port model, two cycles from address to data
  int          symbol_index = 0;
  logic [31:0] bin_stage;

  always @(posedge clk) begin
    if (bin_rd_en) begin
      bin_stage <= fft_bins[symbol_index * 1024 + int'(bin_rd_addr)];
    end
    bin_rd_data <= bin_stage;
  end

  // Check each cell taken against the transmitted bits
  int   cells_taken = 0;
  int   symbol_cells = 0;
  int   bit_errors = 0;
  int   cell_mismatches = 0;
  real  ratio_sum = 0.0;
  int   fac_pulses = 0;
  int   sdc_pulses = 0;
  logic [1:0] hard_bits;

  always @(negedge clk) begin
    if (cell_valid && cell_ready) begin
      hard_bits = {cell_im[15], cell_re[15]};
      if (cells_taken < BLOCK_CELLS && hard_bits != expected_bits[cells_taken]) begin
        if (bit_errors < 10) begin
          $display("ERROR: cell %0d decides %b, sent %b (re %0d im %0d scale %0d)", cells_taken, hard_bits,
                   expected_bits[cells_taken], $signed(cell_re), $signed(cell_im), cell_scale);
        end
        bit_errors++;
      end
      if (cells_taken < BLOCK_CELLS && {cell_re, cell_im, cell_scale} !== expected_cells[cells_taken]) begin
        if (cell_mismatches < 10) begin
          $display("ERROR: cell %0d is %04h %04h %04h, model %012h", cells_taken, cell_re, cell_im, cell_scale,
                   expected_cells[cells_taken]);
        end
        cell_mismatches++;
      end
      ratio_sum += (($signed(cell_re) < 0 ? -real'($signed(cell_re)) : real'($signed(cell_re)))
                  + ($signed(cell_im) < 0 ? -real'($signed(cell_im)) : real'($signed(cell_im))))
                  / (2.0 * real'(cell_scale));
      cells_taken++;
      symbol_cells++;
    end
    if (fac_ready) fac_pulses++;
    if (sdc_ready) sdc_pulses++;
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic run_case(input string name);
    int period;
    int first_position;
    int symbols;
    int cycles;
    int mismatches = 0;
    real ratio;
    real snr_db;
    real expected_snr_db;
    logic [15:0] word;

    $readmemh($sformatf("%s/%s_bins.hex", vector_folder, name), fft_bins);
    $readmemh($sformatf("%s/%s_header.hex", vector_folder, name), header);
    $readmemh($sformatf("%s/%s_bits.hex", vector_folder, name), expected_bits);
    $readmemh($sformatf("%s/%s_cells.hex", vector_folder, name), expected_cells);
    $readmemh($sformatf("%s/%s_words.hex", vector_folder, name), expected_words);
    mode = header[0][1:0];
    occupancy = header[1][2:0];
    period = int'(header[2]);
    first_position = int'(header[3]);
    symbols = int'(header[4]);
    expected_snr_db = real'(header[5]) / 10.0;
    $display("equalizer_tb: case %s, mode %0d, occupancy %0d, %0d symbols", name, mode, occupancy, symbols);

    cells_taken = 0;
    bit_errors = 0;
    cell_mismatches = 0;
    ratio_sum = 0.0;
    fac_pulses = 0;
    sdc_pulses = 0;
    fork
      pulse(start_scan);
      pulse(demapper_start);
    join

    for (int symbol = 0; symbol < symbols; symbol++) begin
      symbol_index = symbol;
      symbol_cells = 0;
      repeat ($urandom_range(1, 20)) @(negedge clk);
      pulse(start_symbol);
      cycles = 0;
      while (!symbol_done && cycles < 200_000) begin
        @(negedge clk);
        cycles++;
      end
      if (!symbol_done) begin
        $display("ERROR: symbol %0d never finished", symbol);
        errors++;
        return;
      end
      $display("equalizer_tb: symbol %0d in %0d cycles, position %0d, table_complete %b, %0d cells",
               symbol, cycles, position, table_complete, symbol_cells);
      if (int'(position) != (first_position + symbol) % period) begin
        $display("ERROR: position %0d, expected %0d", position, (first_position + symbol) % period);
        errors++;
      end
      if (table_complete != (symbol >= period - 1)) begin
        $display("ERROR: table_complete %b after symbol %0d", table_complete, symbol);
        errors++;
      end
      if (symbol_cells != int'(header[10 + symbol])) begin
        $display("ERROR: %0d cells streamed, expected %0d", symbol_cells, header[10 + symbol]);
        errors++;
      end
    end

    // Hard decisions, scaling and channel sums
    ratio = ratio_sum / real'(cells_taken);
    $display("equalizer_tb: %0d cells, %0d bit errors, %0d differ from the model, mean |z| / cell_scale %0.3f",
             cells_taken, bit_errors, cell_mismatches, ratio);
    errors += bit_errors + cell_mismatches;
    if (ratio < 0.62 || ratio > 0.80) begin
      $display("ERROR: mean |z| / cell_scale is %0.3f, expected about 0.707", ratio);
      errors++;
    end
    snr_db = 10.0 * $log10(2.0 * real'(signal_sum) / real'(error_sum));
    $display("equalizer_tb: signal_sum %0d, error_sum %0d, %0.1f dB (pilots %0.1f dB)",
             signal_sum, error_sum, snr_db, expected_snr_db);
    if (signal_sum != {header[6], header[7]} || error_sum != {header[8], header[9]}) begin
      $display("ERROR: sums differ from the model (%0d, %0d)", {header[6], header[7]}, {header[8], header[9]});
      errors++;
    end
    if (snr_db < expected_snr_db - 2.0 || snr_db > expected_snr_db + 2.0) begin
      $display("ERROR: SNR estimate off by more than 2 dB");
      errors++;
    end
    if (fac_pulses != 1 || sdc_pulses != 1) begin
      $display("ERROR: %0d fac_ready and %0d sdc_ready pulses", fac_pulses, sdc_pulses);
      errors++;
    end

    // Deinterleaver valid bits and hard decisions
    for (int address = 0; address < 256; address++) begin
      if (address > 77 && address < 128 || address > 189) begin
        continue;
      end
      @(negedge clk);
      dec_rd_en = 1'b1;
      dec_rd_addr = 10'(address);
      @(negedge clk);
      dec_rd_en = 1'b0;
      @(negedge clk);
      word = dec_rd_data & 16'hCCCC;
      if (word !== expected_words[address]) begin
        if (mismatches < 10) begin
          $display("ERROR: word %0d hard bits %04h, expected %04h", address, word, expected_words[address]);
        end
        mismatches++;
      end
    end
    $display("equalizer_tb: case %s done, %0d deinterleaver mismatches", name, mismatches);
    errors += mismatches;
  endtask

  initial begin
    fork
      begin
        repeat (2_000_000) @(posedge clk);
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    run_case("mode_a_occ3");
    run_case("mode_d_occ3");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("equalizer_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
