// Capture testbench

`timescale 1ps / 1ps

module capture_tb;

  logic        clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic [31:0] tdata = '0;
  logic        tvalid = 1'b0;
  logic        tready;
  logic        tlast = 1'b0;
  logic [3:0]  tuser = '0;
  logic        start = 1'b0;
  logic [1:0]  capture_mode = 2'd0;
  logic [3:0]  symbol_tag = 4'd0;
  logic        raw_valid;
  logic [11:0] raw_count;
  logic [31:0] raw_sample;
  logic        raw_done;
  logic        acq_rd_en = 1'b0;
  logic [10:0] acq_rd_addr = '0;
  logic [31:0] acq_rd_data;
  logic [1:0]  slot_full;
  logic [1:0]  slot_release = 2'b00;
  logic        fft_rd_en = 1'b0;
  logic        fft_rd_slot = 1'b0;
  logic [9:0]  fft_rd_addr = '0;
  logic [31:0] fft_rd_data;

  always #4717 clk = !clk;
  always #40690 sample_clk = !sample_clk;

  capture dut (
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .core_rst_n_port (rst_n),
    .s_axis_tdata    (tdata),
    .s_axis_tvalid   (tvalid),
    .s_axis_tready   (tready),
    .s_axis_tlast    (tlast),
    .s_axis_tuser    (tuser),
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .capture_mode    (capture_mode),
    .symbol_tag      (symbol_tag),
    .raw_valid       (raw_valid),
    .raw_count       (raw_count),
    .raw_sample      (raw_sample),
    .raw_done        (raw_done),
    .acq_rd_en       (acq_rd_en),
    .acq_rd_addr     (acq_rd_addr),
    .acq_rd_data     (acq_rd_data),
    .slot_full       (slot_full),
    .slot_release    (slot_release),
    .fft_rd_en       (fft_rd_en),
    .fft_rd_slot     (fft_rd_slot),
    .fft_rd_addr     (fft_rd_addr),
    .fft_rd_data     (fft_rd_data)
  );

  int          errors = 0;
  logic [31:0] accepted_raw [$];
  logic [31:0] written_raw [$];
  int          raw_expected_count = 0;
  longint      last_raw_cycle = -100;
  longint      cycle = 0;
  logic [31:0] symbol_data [3][1024];

  task automatic error(input string text);
    $display("capture_tb: ERROR %s", text);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check every raw strobe: order, count and spacing
  always @(posedge clk) begin
    if (raw_valid) begin
      written_raw.push_back(raw_sample);
      if (raw_count != raw_expected_count[11:0]) begin
        error($sformatf("raw_count %0d, expected %0d", raw_count, raw_expected_count));
      end
      if (cycle - last_raw_cycle < 16) begin
        error($sformatf("raw writes %0d cycles apart", cycle - last_raw_cycle));
      end
      raw_expected_count++;
      last_raw_cycle = cycle;
    end
  end

  // Note each transfer at the edge where it happens
  logic   handshake = 1'b0;
  longint send_time = -1;

  always @(posedge sample_clk) begin
    handshake <= tvalid && tready;
    if (tvalid && tready && tuser == 4'd0) begin
      accepted_raw.push_back(tdata);
    end
  end

  // Send one sample from a falling edge and wait for it to be taken
  task automatic send(input logic [31:0] data, input logic last, input logic [3:0] user);
    if (send_time != $time) begin
      @(negedge sample_clk);
    end
    tdata  = data;
    tlast  = last;
    tuser  = user;
    tvalid = 1'b1;
    do @(negedge sample_clk); while (!handshake);
    tvalid = 1'b0;
    send_time = $time;
  endtask

  task automatic pulse_start(input logic [1:0] new_mode, input logic [3:0] tag);
    @(posedge clk);
    capture_mode <= new_mode;
    symbol_tag   <= tag;
    start        <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    raw_expected_count = 0;
    written_raw.delete();
    accepted_raw.delete();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Compare the raw strobes with the accepted samples
  task automatic check_raw(input string label);
    wait_core(16 * 40);
    if (written_raw.size() != accepted_raw.size()) begin
      error($sformatf("%s: %0d raw writes for %0d samples", label, written_raw.size(), accepted_raw.size()));
    end else begin
      foreach (written_raw[i]) begin
        if (written_raw[i] != accepted_raw[i]) begin
          error($sformatf("%s: raw sample %0d reads %08x, expected %08x", label, i, written_raw[i], accepted_raw[i]));
          break;
        end
      end
    end
    $display("capture_tb: %s, %0d raw samples in order", label, written_raw.size());
  endtask

  // Read one ring word through the fft port
  task automatic read_slot(input logic slot, input int address, output logic [31:0] data);
    @(posedge clk);
    fft_rd_en   <= 1'b1;
    fft_rd_slot <= slot;
    fft_rd_addr <= address[9:0];
    @(posedge clk);
    fft_rd_en <= 1'b0;
    @(posedge clk);
    @(negedge clk);
    data = fft_rd_data;
  endtask

  task automatic check_slot(input int slot, input int symbol);
    logic [31:0] data;
    for (int i = 0; i < 1024; i += 37) begin
      read_slot(slot[0], i, data);
      if (data != symbol_data[symbol][i]) begin
        error($sformatf("slot %0d word %0d reads %08x, expected %08x", slot, i, data, symbol_data[symbol][i]));
        break;
      end
    end
  endtask

  // Send a symbol of the given length and tag, with tlast on its last sample
  task automatic send_symbol(input int symbol, input int length, input logic [3:0] tag, input int bad_index);
    for (int i = 0; i < length; i++) begin
      send(symbol_data[symbol][i % 1024], i == length - 1, i == bad_index ? 4'd3 : tag);
    end
  endtask

  // Count sample_clk edges until tready reaches the given level
  task automatic edges_until(input logic level, output int edges);
    edges = 0;
    while (tready != level && edges < 20) begin
      @(posedge sample_clk);
      #1;
      edges++;
    end
  endtask

  int edges;

  initial begin
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 1024; i++) begin
        symbol_data[s][i] = $urandom();
      end
    end

    // Both resets together
    repeat (3) @(posedge sample_clk);
    if (tready) error("tready high in reset");
    #30000;
    rst_n = 1'b1;
    sample_rst_n = 1'b1;
    edges_until(1'b1, edges);
    $display("capture_tb: tready rises %0d sample_clk edges after both resets", edges);

    // Raw mode with tagged samples mixed in
    pulse_start(2'd1, 4'd0);
    for (int i = 0; i < 300; i++) begin
      send($urandom(), i % 7 == 3, (i % 5 == 2) ? 4'd9 : 4'd0);
    end
    check_raw("raw with tagged samples");

    // Sample reset alone in mid-traffic keeps the FIFO
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          send($urandom(), 1'b0, 4'd0);
        end
      end
      begin
        repeat (60) @(posedge sample_clk);
        #20000;
        sample_rst_n = 1'b0;
        #1;
        if (tready) error("tready high during sample reset");
        repeat (5) begin
          @(posedge sample_clk);
          #1;
          if (tready) error("tready high during sample reset");
        end
        #5000;
        sample_rst_n = 1'b1;
      end
    join
    check_raw("sample reset in mid-traffic");

    // Core reset alone: tready within 3 edges, samples in the FIFO dropped
    fork
      begin
        for (int i = 0; i < 100; i++) begin
          send($urandom(), 1'b0, 4'd0);
        end
      end
      begin
        repeat (30) @(posedge sample_clk);
        #15000;
        rst_n = 1'b0;
        edges_until(1'b0, edges);
        if (edges > 3) error($sformatf("tready fell %0d edges after core reset", edges));
        $display("capture_tb: tready falls %0d sample_clk edges after core reset", edges);
        #400000;
        if (tready) error("tready high during core reset");
        rst_n = 1'b1;
        edges_until(1'b1, edges);
        if (edges < 2 || edges > 3) error($sformatf("tready rose %0d edges after core reset", edges));
        $display("capture_tb: tready rises %0d sample_clk edges after core reset", edges);
      end
    join
    wait_core(400);
    pulse_start(2'd1, 4'd0);
    if (written_raw.size() != 0) error("raw writes before start");
    for (int i = 0; i < 64; i++) begin
      send($urandom(), 1'b0, 4'd0);
    end
    check_raw("after core reset, FIFO flushed");

    // Ring contents through the acquisition port
    for (int i = 0; i < 64; i += 9) begin
      @(posedge clk);
      acq_rd_en   <= 1'b1;
      acq_rd_addr <= i[10:0];
      @(posedge clk);
      acq_rd_en <= 1'b0;
      @(posedge clk);
      @(negedge clk);
      if (acq_rd_data != accepted_raw[i]) error($sformatf("ring word %0d reads %08x", i, acq_rd_data));
    end

    // Core reset after 48 samples with the stream stopped, then a raw capture from the first cycle after
    // release: only the samples sent after the reset are written
    pulse_start(2'd0, 4'd0);
    for (int i = 0; i < 48; i++) begin
      send($urandom(), 1'b0, 4'd0);
    end
    wait_core(200);
    rst_n = 1'b0;
    #400000;
    rst_n = 1'b1;
    pulse_start(2'd1, 4'd0);
    for (int i = 0; i < 64; i++) begin
      send($urandom(), 1'b0, 4'd0);
    end
    check_raw("raw capture started at core reset release");

    // Symbol mode: bad symbols rewind, good ones fill slot 0 then slot 1
    pulse_start(2'd2, 4'd5);
    send_symbol(1, 500, 4'd5, -1);
    send_symbol(1, 1024, 4'd5, 700);
    send_symbol(1, 1025, 4'd5, -1);
    send_symbol(1, 1000, 4'd5, -1);
    send_symbol(0, 1024, 4'd6, -1);
    wait_core(100);
    if (slot_full != 2'b00) error("a bad symbol filled a slot");
    send_symbol(0, 1024, 4'd5, -1);
    wait_core(100);
    if (slot_full != 2'b01) error($sformatf("slot_full %b after the first symbol", slot_full));
    send_symbol(1, 1024, 4'd5, 10);
    send_symbol(1, 1024, 4'd5, -1);
    wait_core(100);
    if (slot_full != 2'b11) error($sformatf("slot_full %b after the second symbol", slot_full));
    check_slot(0, 0);
    check_slot(1, 1);
    $display("capture_tb: symbol slots filled, contents checked");

    // Both slots full: the next symbol waits in the FIFO and tready falls
    fork
      send_symbol(2, 1024, 4'd5, -1);
      begin
        wait_core(2000);
        if (tready) error("tready high with both slots full");
        if (slot_full != 2'b11) error("slots changed while full");
        $display("capture_tb: tready low while both slots are full");
        @(posedge clk);
        slot_release <= 2'b01;
        @(posedge clk);
        slot_release <= 2'b00;
      end
    join
    wait_core(100);
    if (slot_full != 2'b11) error($sformatf("slot_full %b after the refill", slot_full));
    check_slot(0, 2);
    check_slot(1, 1);
    $display("capture_tb: slot 0 refilled after release");

    if (errors == 0) begin
      $display("capture_tb: PASS");
    end else begin
      $fatal(1, "capture_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
