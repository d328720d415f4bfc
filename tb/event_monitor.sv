// Event stream monitor

`timescale 1ns/1ps

module event_monitor
  import drm_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  event_t      events [$];
  logic [31:0] words [$];
  event        event_taken;
  int          ready_percent = 100;
  bit          stalled;
  logic [32:0] stalled_value;

  function automatic int event_length(logic [31:0] word0);
    case (word0[31:28])
      4'd1, 4'd2: return 2;
      4'd3: return 1;
      default: return 0;
    endcase
  endfunction

  // Check that the outputs change only at a rising clk edge
  realtime edge_time = -1.0;

  always @(posedge clk) edge_time = $realtime;

  always @(tdata or tvalid or tlast) begin
    if (edge_time >= 0.0 && $realtime != edge_time)
      fail($sformatf("event output changed %0.3f ns after a rising core_clk edge", $realtime - edge_time));
  end

  // Take words and check the handshake. A core reset clears the outputs at the third edge after it falls.
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (tvalid && reset_edges >= 3) fail("event tvalid high 3 cycles into core reset");
      words.delete();
      stalled = 0;
    end else begin
      if (stalled && (!tvalid || {tlast, tdata} != stalled_value))
        fail("event word changed or withdrawn before it was taken");
      if (tvalid && tready) begin
        words.push_back(tdata);
        if (event_length(words[0]) == 0) begin
          fail($sformatf("event word 0x%08h of unknown type", words[0]));
          words.delete();
        end else if (tlast != (words.size() == event_length(words[0]))) begin
          fail($sformatf("event tlast %0b on word %0d of type %0d", tlast, words.size(), words[0][31:28]));
          if (tlast) words.delete();
        end else if (tlast) begin
          // A decoded block's forward steps follow back to back, each 64 / ACS_UNITS cycles long
          if (words[0][31:28] == EVENT_BLOCK_DONE && words[1][31:16] != words[1][15:0] * (64 / drm_scanner_pkg::ACS_UNITS))
            fail($sformatf("BLOCK_DONE: %0d forward cycles for %0d trellis steps, %0d expected", words[1][31:16],
                           words[1][15:0], words[1][15:0] * (64 / drm_scanner_pkg::ACS_UNITS)));
          events.push_back('{words[0], words.size() > 1 ? words[1] : 32'h0, int'(words[0][31:28]), $realtime});
          $display("[%0.0f ns] event: type %0d words 0x%08h 0x%08h", $realtime, words[0][31:28], words[0],
                   words.size() > 1 ? words[1] : 32'h0);
          words.delete();
          ->event_taken;
        end
      end
      stalled = tvalid && !tready;
      stalled_value = {tlast, tdata};
    end
    tready <= $urandom_range(99) < ready_percent;
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // Wait for an event of a type and return it with the ones before it
  task automatic wait_for(int kind, output event_t taken [$]);
    taken.delete();
    forever begin
      while (events.size() == 0) @(event_taken);
      taken.push_back(events.pop_front());
      if (taken[$].kind == kind) break;
    end
  endtask

  initial tready = 1'b1;

endmodule
