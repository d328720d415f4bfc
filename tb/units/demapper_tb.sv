// Demapper unit testbench

`timescale 1ns / 1ps

module demapper_tb;

  localparam int CELLS = 127;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        block_open;
  logic        cell_valid = 1'b0;
  logic [15:0] cell_re = '0;
  logic [15:0] cell_im = '0;
  logic [15:0] cell_scale = '0;
  logic        cell_ready;
  logic        fac_ready;
  logic        sdc_ready;
  logic        dec_rd_en = 1'b0;
  logic [9:0]  dec_rd_addr = '0;
  logic [15:0] dec_rd_data;

  real period_ns = 9.434;
  string vector_folder = "build/eqdm/vectors";
  int errors = 0;
  int fac_pulses = 0;
  int sdc_pulses = 0;
  int cells_sent = 0;
  bit reads_busy = 1'b0;
  bit reads_alternate = 1'b0;

  logic [47:0] cells [CELLS];
  logic [15:0] expected_words [256];

  demapper dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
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

  // Count the ready pulses and check their order, sampling away from the active edge
  always @(negedge clk) begin
    if (fac_ready) begin
      fac_pulses++;
      if (sdc_pulses != 0) begin
        $display("ERROR: fac_ready after sdc_ready");
        errors++;
      end
    end
    if (sdc_ready) begin
      sdc_pulses++;
    end
  end

  // Random decoder reads, which must delay the demapper writes. Reads in every other cycle stall the clear
  // on each word, the last one included.
  always @(negedge clk) begin
    if (!reads_busy) begin
      dec_rd_en <= reads_alternate ? !dec_rd_en : ($urandom_range(0, 99) < 30);
      dec_rd_addr <= 10'($urandom_range(0, 255));
    end
  end

  // Drive on the falling edge, so a ready seen there is the one the rising edge uses
  task automatic send_cells();
    bit ready_seen;
    for (int index = 0; index < CELLS; index++) begin
      repeat ($urandom_range(0, 3)) @(negedge clk);
      cell_valid = 1'b1;
      {cell_re, cell_im, cell_scale} = cells[index];
      do begin
        ready_seen = cell_ready;
        @(negedge clk);
      end while (!ready_seen);
      cell_valid = 1'b0;
      cells_sent++;
    end
  endtask

  task automatic read_word(input int address, output logic [15:0] data);
    dec_rd_en = 1'b1;
    dec_rd_addr = 10'(address);
    @(negedge clk);
    dec_rd_en = 1'b0;
    @(negedge clk);
    @(negedge clk);
    data = dec_rd_data;
  endtask

  // With early_offer, the first cell waits on cell_ready from the start on, so a ready raised during the clear
  // loses it
  task automatic run_case(input string name, input bit early_offer);
    logic [15:0] word;
    int mismatches = 0;
    int timeout = 0;

    $display("demapper_tb: case %s", name);
    if (early_offer) $display("demapper_tb: first cell offered during the clear");
    $readmemh($sformatf("%s/%s_cells.hex", vector_folder, name), cells);
    $readmemh($sformatf("%s/%s_words.hex", vector_folder, name), expected_words);
    fac_pulses = 0;
    sdc_pulses = 0;
    cells_sent = 0;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (block_open) begin
      $display("ERROR: block open during the clear");
      errors++;
    end

    while (!early_offer && !block_open && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    if (!early_offer) $display("demapper_tb: block open after %0d cycles", timeout);

    send_cells();
    repeat (2) @(negedge clk);
    if (block_open || cell_ready) begin
      $display("ERROR: block still open after %0d cells", cells_sent);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (fac_pulses != 1 || sdc_pulses != 1) begin
      $display("ERROR: %0d fac_ready and %0d sdc_ready pulses", fac_pulses, sdc_pulses);
      errors++;
    end

    // Read back both blocks
    reads_busy = 1'b1;
    @(negedge clk);
    dec_rd_en = 1'b0;
    @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      if (address > 77 && address < 128 || address > 189) begin
        continue;
      end
      read_word(address, word);
      if (word !== expected_words[address]) begin
        if (mismatches < 10) begin
          $display("ERROR: word %0d reads %04h, expected %04h", address, word, expected_words[address]);
        end
        mismatches++;
      end
    end
    reads_busy = 1'b0;
    errors += mismatches;
    $display("demapper_tb: case %s done, %0d word mismatches", name, mismatches);
  endtask

  initial begin
    fork
      begin
        repeat (400_000) @(posedge clk);
        $display("demapper_tb: %0d cells sent, block_open %b, cell_ready %b", cells_sent, block_open, cell_ready);
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    run_case("demapper_first", 0);
    run_case("demapper_second", 0);

    // Threshold edges, with decoder reads in every other cycle during the clear
    reads_alternate = 1'b1;
    run_case("demapper_edges", 1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("demapper_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
