// Register ring node: frame decoding, forwarding and execution.
module dmt_ring_framer (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,         // idle from the moment the reset asserts
  input  logic        refuse,           // forwarded writes leave as refused
  output logic        refused,          // with byte 0 of a refused frame at ring_out
  output logic        write_strobe,     // with byte 3 of an executed write at ring_in
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic [7:0]  read_address,     // from byte 2 of an executed read on
  input  logic [15:0] read_data
);

  // OPCODES
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_SPAN4 = 4'd3;
  localparam logic [3:0] OP_SPAN_CONTINUE = 4'd4;
  localparam logic [3:0] OP_SPAN8 = 4'd5;
  localparam logic [3:0] OP_WRITE_DONE = 4'd9;
  localparam logic [3:0] OP_READ_DONE = 4'd10;
  localparam logic [3:0] OP_REFUSED = 4'd14;

  logic [1:0]  position;          // byte of the current frame at ring_in
  logic        execute_write;
  logic        execute_read;
  logic [7:0]  address;
  logic [7:0]  data_low;
  logic [7:0]  read_high;
  logic        first_byte;
  logic [3:0]  field;
  logic [3:0]  opcode;
  logic        hop_zero;
  logic        forward_write;
  logic        own_write;
  logic        own_read;
  logic        refuse_frame;
  logic [3:0]  out_field;
  logic [3:0]  out_opcode;
  logic [8:0]  out_byte;
  logic [8:0]  out_q;

  assign first_byte = ring_in[8];
  assign field = ring_in[7:4];
  assign opcode = ring_in[3:0];
  assign hop_zero = (field == 4'd0);

  // BYTE 0 DECISION
  always_comb begin
    own_write = 1'b0;
    own_read = 1'b0;
    forward_write = 1'b0;
    out_field = field;
    out_opcode = opcode;
    case (opcode)
      OP_WRITE: begin
        if (hop_zero) begin
          own_write = 1'b1;
          out_opcode = OP_WRITE_DONE;
        end else begin
          forward_write = 1'b1;
          out_field = field - 4'd1;
        end
      end
      OP_READ: begin
        if (hop_zero) begin
          own_read = 1'b1;
          out_opcode = OP_READ_DONE;
        end else begin
          out_field = field - 4'd1;
        end
      end
      OP_SPAN4,
      OP_SPAN8: begin
        if (hop_zero) begin
          own_write = 1'b1;
          out_opcode = OP_SPAN_CONTINUE;
          out_field = (opcode == OP_SPAN4) ? 4'd2 : 4'd6;
        end else begin
          forward_write = 1'b1;
          out_field = field - 4'd1;
        end
      end
      OP_SPAN_CONTINUE: begin
        own_write = 1'b1;
        forward_write = 1'b1;
        if (hop_zero) begin
          out_opcode = OP_WRITE_DONE;
        end else begin
          out_field = field - 4'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // A refused frame takes effect nowhere from this node on.
  assign refuse_frame = refuse & forward_write;

  // OUTPUT BYTE
  always_comb begin
    out_byte = ring_in;
    if (first_byte) begin
      if (refuse_frame) begin
        out_byte = {1'b1, out_field, OP_REFUSED};
      end else begin
        out_byte = {1'b1, out_field, out_opcode};
      end
    end else if (execute_read && position == 2'd2) begin
      out_byte = {1'b0, read_data[7:0]};
    end else if (execute_read && position == 2'd3) begin
      out_byte = {1'b0, read_high};
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position <= 2'd0;
      execute_write <= 1'b0;
      execute_read <= 1'b0;
      out_q <= 9'h000;
      refused <= 1'b0;
    end else begin
      out_q <= out_byte;
      refused <= first_byte & refuse_frame;
      if (first_byte) begin
        position <= 2'd1;
        execute_write <= own_write & ~refuse_frame;
        execute_read <= own_read;
      end else if (position != 2'd0) begin
        position <= position + 2'd1;
        if (position == 2'd3) begin
          execute_write <= 1'b0;
          execute_read <= 1'b0;
        end
      end
    end
  end

  // ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (position == 2'd1) begin
      address <= ring_in[7:0];
    end
    if (position == 2'd2) begin
      data_low <= ring_in[7:0];
      read_high <= read_data[15:8];
    end
  end

  // The reset synchronizer asserts asynchronously, so no byte leaves in the cycle where a
  // reset begins.
  assign ring_out = out_q & {9{rst_sync_n}};

  assign write_strobe = execute_write & (position == 2'd3) & ~first_byte;
  assign write_address = address;
  assign write_data = {ring_in[7:0], data_low};
  assign read_address = address;

endmodule
