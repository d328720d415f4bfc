// Register ring master

`timescale 1ns/1ps

module ring_master
  import drm_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] in_data,
  output logic       in_frame,
  input  logic [7:0] out_data,
  input  logic       out_frame
);

  localparam int NODE_DELAY = 8;
  localparam int HISTORY = 64;
  localparam int PACKET_GAP = 8;

  longint     cycle;
  logic [8:0] sent [HISTORY];
  logic [8:0] seen [HISTORY];
  logic [8:0] drive_queue [$];
  int         quiet_edges;
  int         release_edges = 100;
  int         reset_edges = 0;
  longint     last_end = -100;
  realtime    start_time;

  // Drive the ring and check the node delay
  always @(posedge ring_clk) begin
    logic [8:0] driven;
    logic [8:0] earlier;
    logic [8:0] output_value;

    cycle++;
    output_value = {out_frame, out_data};
    seen[(cycle - 1) % HISTORY] = output_value;
    if (((!ring_rst_n && reset_edges >= 2) || (ring_rst_n && release_edges <= NODE_DELAY)) && output_value != '0)
      fail($sformatf("ring output 0x%03h 2 cycles into ring reset or %0d cycles after it", output_value, release_edges));
    if (ring_rst_n && quiet_edges > NODE_DELAY + 4) begin
      earlier = sent[(cycle - 1 - NODE_DELAY) % HISTORY];
      if (output_value[8] != earlier[8])
        fail($sformatf("ring frame bit %0b, sent %0b eight cycles before", output_value[8], earlier[8]));
      else if (!earlier[8] && output_value != earlier)
        fail($sformatf("ring idle byte 0x%02h, sent 0x%02h", output_value[7:0], earlier[7:0]));
    end

    if (drive_queue.size() != 0) driven = drive_queue.pop_front();
    else driven = {1'b0, 8'($urandom)};
    sent[cycle % HISTORY] = driven;
    in_frame <= driven[8];
    in_data <= driven[7:0];

    quiet_edges = ring_rst_n ? quiet_edges + 1 : 0;
    release_edges = ring_rst_n ? release_edges + 1 : 0;
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
  end

  // Check that the outputs change only at a rising ring_clk edge
  realtime edge_time = -1.0;

  always @(posedge ring_clk) edge_time = $realtime;

  always @(out_data or out_frame) begin
    if (edge_time >= 0.0 && $realtime != edge_time)
      fail($sformatf("ring output changed %0.3f ns after a rising ring_clk edge", $realtime - edge_time));
  end

  localparam int KIND_FRAME = 0;
  localparam int KIND_ACCESS = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_READ = 3;

  typedef struct packed {
    logic [127:0] bytes;
    int           length;
    int           gap;
    int           kind;
  } request_t;

  request_t     requests [$];
  logic [143:0] replies [int];
  int           tickets;
  int           served;
  event         request_posted;
  event         frame_sent;
  event         reply_ready;

  // Hand a frame to the sender; the reply is collected separately
  function automatic int post(request_t request);
    requests.push_back(request);
    tickets++;
    ->request_posted;
    return tickets;
  endfunction

  task automatic collect(input int ticket, output logic [143:0] returned);
    while (served < ticket) @(reply_ready);
    returned = replies[ticket];
    replies.delete(ticket);
  endtask

  task automatic submit(input request_t request, output logic [143:0] returned);
    collect(post(request), returned);
  endtask

  // Send a frame and return what the node forwarded
  task automatic frame(input logic [7:0] bytes [$], input int gap, output logic [8:0] returned [$]);
    request_t     request;
    logic [143:0] reply;
    request = '{bytes: '0, length: bytes.size(), gap: gap, kind: KIND_FRAME};
    foreach (bytes[i]) request.bytes[i * 8 +: 8] = bytes[i];
    submit(request, reply);
    returned.delete();
    foreach (bytes[i]) returned.push_back(reply[i * 9 +: 9]);
  endtask

  function automatic request_t packet(int kind, logic [7:0] hop, bit write, logic [7:0] address, logic [31:0] data,
                                     logic [7:0] status, int gap);
    return '{bytes: {64'd0, status, data[7:0], data[15:8], data[23:16], data[31:24], address, {write, 7'h2A}, hop},
             length: 8, gap: gap, kind: kind};
  endfunction

  // Send one packet and return the status and data that came back
  task automatic access(input logic [7:0] hop, input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [7:0] status, input int gap, output logic [7:0] status_out, output logic [31:0] data_out);
    logic [143:0] reply;
    submit(packet(KIND_ACCESS, hop, write, address, data, status, gap), reply);
    status_out = reply[63 +: 8];
    data_out = {reply[27 +: 8], reply[36 +: 8], reply[45 +: 8], reply[54 +: 8]};
  endtask

  // Send a packet without waiting for it to return
  function automatic int write_later(logic [7:0] hop, logic [7:0] address, logic [31:0] data, int gap);
    return post(packet(KIND_ACCESS, hop, 1'b1, address, data, 8'd0, gap));
  endfunction

  task automatic returned_status(input int ticket, output logic [7:0] status_out);
    logic [143:0] reply;
    collect(ticket, reply);
    status_out = reply[63 +: 8];
  endtask

  // Write a register and expect done
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [143:0] reply;
    submit(packet(KIND_WRITE, 8'd0, 1'b1, address, value, 8'd0, PACKET_GAP), reply);
  endtask

  // Read a register and expect done
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [143:0] reply;
    submit(packet(KIND_READ, 8'd0, 1'b0, address, 32'h0, 8'd0, PACKET_GAP), reply);
    value = {reply[27 +: 8], reply[36 +: 8], reply[45 +: 8], reply[54 +: 8]};
  endtask

  // Check the header and status of a returned packet
  task automatic check_packet(request_t request, logic [143:0] reply);
    logic [7:0]  hop;
    logic [7:0]  command;
    logic [7:0]  address;
    logic [31:0] data;
    logic [7:0]  status;
    logic [31:0] data_out;
    logic [7:0]  status_out;
    {status, data[7:0], data[15:8], data[23:16], data[31:24], address, command, hop} = request.bytes[63:0];
    data_out = {reply[27 +: 8], reply[36 +: 8], reply[45 +: 8], reply[54 +: 8]};
    status_out = reply[63 +: 8];
    if (reply[7:0] != hop - 8'd1) fail($sformatf("ring hop 0x%02h returned as 0x%02h", hop, reply[7:0]));
    if (reply[9 +: 8] != command) fail($sformatf("ring command 0x%02h returned as 0x%02h", command, reply[9 +: 8]));
    if (reply[18 +: 8] != address) fail($sformatf("ring address 0x%02h returned as 0x%02h", address, reply[18 +: 8]));
    if ((hop != 0 || command[7] || status_out[1]) && data_out != data)
      fail($sformatf("ring data 0x%08h returned as 0x%08h", data, data_out));
    if (hop != 0) begin
      if (status_out != status) fail($sformatf("status 0x%02h of a passing packet returned as 0x%02h", status, status_out));
    end else begin
      if ((status_out & 8'hFC) != (status & 8'hFC)) fail($sformatf("status bits 0x%02h returned as 0x%02h", status, status_out));
      if (status_out[1:0] != 2'b01 && status_out[1:0] != 2'b10) fail($sformatf("status 0x%02h has neither done nor error", status_out));
      if (request.kind != KIND_ACCESS && status_out[1:0] != 2'b01)
        fail($sformatf("%s of 0x%02h returned status 0x%02h", command[7] ? "write" : "read", address, status_out));
    end
  endtask

  // Send frames in order
  request_t sent_requests [$];
  longint   sent_starts [$];

  initial begin
    request_t request;
    longint   start;
    forever begin
      while (requests.size() == 0) @(request_posted);
      request = requests[0];
      if (request.gap >= 0) begin
        @(negedge ring_clk);
        while (cycle < last_end + request.gap) @(negedge ring_clk);
      end
      start = cycle + 1;
      for (int i = 0; i < request.length; i++) drive_queue.push_back({1'b1, request.bytes[i * 8 +: 8]});
      last_end = start + request.length - 1;
      sent_requests.push_back(request);
      sent_starts.push_back(start);
      ->frame_sent;
      void'(requests.pop_front());
      while (cycle < last_end) @(negedge ring_clk);
    end
  end

  // Collect what the node forwarded
  initial begin
    request_t     request;
    logic [143:0] reply;
    longint       start;
    forever begin
      while (sent_requests.size() == 0) @(frame_sent);
      request = sent_requests[0];
      start = sent_starts[0];
      while (cycle < start + request.length + NODE_DELAY + 1) @(negedge ring_clk);
      start_time = $realtime;
      reply = '0;
      for (int i = 0; i < request.length; i++) reply[i * 9 +: 9] = seen[(start + NODE_DELAY + i) % HISTORY];
      if (request.kind != KIND_FRAME) check_packet(request, reply);
      replies[served + 1] = reply;
      void'(sent_requests.pop_front());
      void'(sent_starts.pop_front());
      served++;
      ->reply_ready;
    end
  end

  // Wait for a number of ring cycles
  task automatic idle(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  initial begin
    in_data = '0;
    in_frame = 1'b0;
  end

endmodule
