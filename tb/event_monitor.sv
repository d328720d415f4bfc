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

  // Check the output at the start of a core reset
  always @(negedge rst_n) begin
    #1;
    if (!rst_n && tvalid) fail("event tvalid high at core reset");
  end

  realtime reset_time = -1.0;

  always @(negedge rst_n) reset_time = $realtime;

  // Take words and check the handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      if (tvalid && $realtime != reset_time) fail("event tvalid high during core reset");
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
