// Ring host of the testbenches, sending frames on ring_in and matching them at ring_out.
module dmt_ring_host #(
  parameter int NODES = 1
) (
  input  logic       ring_clk,
  output logic [8:0] ring_in,
  input  logic [8:0] ring_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAMES = 32768;
  localparam int RETURN_EDGES = NODES + 1;   // one flop per node, one sampling edge
  localparam int TIMEOUT_EDGES = 4 * NODES + 64;

  // OPCODES
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WRITE_DONE = 4'd9;
  localparam logic [3:0] OP_READ_DONE = 4'd10;

  int errors = 0;
  longint edge_count = 0;

  // SENT FRAMES
  logic [8:0] tx_bytes[$];
  int tx_frame_of_byte[$];
  int sent = 0;
  int matched = 0;
  logic [7:0] sent_address [FRAMES];
  longint sent_edge [FRAMES];

  // RETURNED FRAMES
  bit returned [FRAMES];
  bit lost [FRAMES];
  logic [7:0] back_byte0 [FRAMES];
  logic [15:0] back_data [FRAMES];

  initial ring_in = 9'h000;

  // SENDER
  always @(posedge ring_clk) begin
    edge_count <= edge_count + 1;
    if (tx_bytes.size() != 0) begin
      int frame;
      frame = tx_frame_of_byte.pop_front();
      if (frame >= 0) sent_edge[frame] = edge_count;
      ring_in <= tx_bytes.pop_front();
    end else begin
      ring_in <= 9'h000;
    end
  end

  // RECEIVER
  logic [8:0] rx_bytes [4];
  int rx_count = 0;
  longint rx_first_edge;

  always @(posedge ring_clk) begin
    if (ring_out[8]) begin
      if (rx_count != 0) report("frame cut short at ring_out");
      rx_bytes[0] = ring_out;
      rx_count = 1;
      rx_first_edge = edge_count;
    end else if (rx_count != 0) begin
      rx_bytes[rx_count] = ring_out;
      rx_count = rx_count + 1;
      if (rx_count == 4) begin
        rx_count = 0;
        accept_frame();
      end
    end
  end

  function automatic void report(input string text);
    errors = errors + 1;
    $display("ERROR %0t ns ring: %s", $realtime, text);
  endfunction

  function automatic void accept_frame();
    int frame;
    while (matched < sent && lost[matched]) matched = matched + 1;
    if (matched >= sent) begin
      report($sformatf("frame %h %h %h %h returned that was never sent", rx_bytes[0], rx_bytes[1],
                       rx_bytes[2], rx_bytes[3]));
      return;
    end
    frame = matched;
    matched = matched + 1;
    back_byte0[frame] = rx_bytes[0][7:0];
    back_data[frame] = {rx_bytes[3][7:0], rx_bytes[2][7:0]};
    returned[frame] = 1'b1;
    if (rx_bytes[1][7:0] !== sent_address[frame])
      report($sformatf("frame %0d came back with address %h, sent %h", frame, rx_bytes[1][7:0],
                       sent_address[frame]));
    if (rx_first_edge - sent_edge[frame] != RETURN_EDGES)
      report($sformatf("frame %0d took %0d ring edges, expected %0d", frame,
                       rx_first_edge - sent_edge[frame], RETURN_EDGES));
  endfunction

  // HOST TASKS
  task automatic post(input logic [3:0] op, input logic [3:0] field, input logic [7:0] address,
                      input logic [15:0] data, output int frame);
    frame = sent;
    if (frame >= FRAMES) $fatal(1, "ring host frame table full");
    sent = sent + 1;
    sent_address[frame] = address;
    returned[frame] = 1'b0;
    lost[frame] = 1'b0;
    tx_bytes.push_back({1'b1, field, op});
    tx_bytes.push_back({1'b0, address});
    tx_bytes.push_back({1'b0, data[7:0]});
    tx_bytes.push_back({1'b0, data[15:8]});
    tx_frame_of_byte.push_back(frame);
    tx_frame_of_byte.push_back(-1);
    tx_frame_of_byte.push_back(-1);
    tx_frame_of_byte.push_back(-1);
  endtask

  task automatic gap(input int edges);
    repeat (edges) begin
      tx_bytes.push_back(9'h000);
      tx_frame_of_byte.push_back(-1);
    end
  endtask

  // Waits for a frame; a frame that a ring reset dropped comes back as not returned.
  task automatic collect(input int frame, output logic [3:0] op, output logic [3:0] field,
                         output logic [15:0] data, output bit came_back);
    longint limit;
    limit = edge_count + TIMEOUT_EDGES + 4 * tx_bytes.size();
    while (!returned[frame] && !lost[frame] && edge_count < limit) @(posedge ring_clk);
    came_back = returned[frame];
    if (!returned[frame] && !lost[frame]) begin
      report($sformatf("frame %0d to address %h never came back", frame, sent_address[frame]));
      lost[frame] = 1'b1;
    end
    op = back_byte0[frame][3:0];
    field = back_byte0[frame][7:4];
    data = back_data[frame];
  endtask

  task automatic transfer(input logic [3:0] op, input logic [3:0] field, input logic [7:0] address,
                          input logic [15:0] data, output logic [3:0] op_back,
                          output logic [15:0] data_back);
    int frame;
    logic [3:0] field_back;
    bit came_back;
    post(op, field, address, data, frame);
    collect(frame, op_back, field_back, data_back, came_back);
  endtask

  // Unicast write to the node hop positions away, which must execute it.
  task automatic write(input int hop, input logic [7:0] address, input logic [15:0] data);
    logic [3:0] op_back;
    logic [15:0] data_back;
    transfer(OP_WRITE, 4'(hop), address, data, op_back, data_back);
    if (op_back !== OP_WRITE_DONE)
      report($sformatf("write of %h to node %0d address %h came back with opcode %0d", data, hop,
                       address, op_back));
  endtask

  task automatic read(input int hop, input logic [7:0] address, output logic [15:0] data);
    logic [3:0] op_back;
    transfer(OP_READ, 4'(hop), address, 16'h0000, op_back, data);
    if (op_back !== OP_READ_DONE)
      report($sformatf("read of node %0d address %h came back with opcode %0d", hop, address,
                       op_back));
  endtask

  task automatic expect_read(input int hop, input logic [7:0] address, input logic [15:0] mask,
                             input logic [15:0] value, input string what);
    logic [15:0] data;
    read(hop, address, data);
    if ((data & mask) !== (value & mask))
      report($sformatf("%s: node %0d address %h read %h, expected %h under mask %h", what, hop,
                       address, data, value, mask));
  endtask

  // Waits until every frame sent so far has come back or was dropped.
  task automatic drain();
    int frame;
    logic [3:0] op;
    logic [3:0] field;
    logic [15:0] data;
    bit came_back;
    frame = sent - 1;
    if (frame >= 0) collect(frame, op, field, data, came_back);
  endtask

  // A ring reset drops every frame in flight: forget them and the bytes not yet sent.
  task automatic discard();
    tx_bytes.delete();
    tx_frame_of_byte.delete();
    for (int frame = matched; frame < sent; frame++) begin
      if (!returned[frame]) lost[frame] = 1'b1;
    end
    matched = sent;
    rx_count = 0;
  endtask

  task automatic idle_until_sent();
    while (tx_bytes.size() != 0) @(posedge ring_clk);
  endtask

endmodule
