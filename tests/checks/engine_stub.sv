// Stand-in for the symbol engine that sends marked beats and tails on ring commands.
module dmt_engine
  import dmt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [8:0]                   ring_in,
  output logic [8:0]                   ring_out,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out,
  input  logic                         sym_start,
  input  logic                         sym_skip,
  input  logic                         sym_apply,
  input  logic [31:0]                  lnk_data,
  input  logic                         lnk_valid,
  input  logic                         lnk_last,
  output logic                         lnk_ready,
  output logic [79:0]                  smp_data,
  output logic                         smp_sof,
  output logic [OUTPUT_WIDTH*(TAPS-1)-1:0] tail_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // COMMANDS
  // A unicast write that reaches this node with hop 0 is a command. The data's low byte
  // is the signed base value, and sample i of the beat or tail is base + i.
  localparam logic [7:0] SEND_BEAT = 8'h70;
  localparam logic [7:0] ARM_TAIL = 8'h71;
  localparam logic [7:0] CLEAR_TAIL = 8'h72;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_WRITE_DONE = 4'd9;

  assign scan_out = '0;
  assign lnk_ready = 1'b0;

  // RING NODE
  // Bytes pass with one ring clock of delay, and unicast writes count their hops down as
  // in the real node.
  logic [1:0] position = 2'd0;
  logic       own = 1'b0;
  logic [7:0] address;
  logic [7:0] command_address;
  logic [7:0] command_base;
  logic       command_toggle = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= 9'h000;
      position <= 2'd0;
      own <= 1'b0;
    end else begin
      ring_out <= ring_in;
      if (ring_in[8]) begin
        position <= 2'd1;
        own <= 1'b0;
        if (ring_in[3:0] == OP_WRITE && ring_in[7:4] == 4'd0) begin
          own <= 1'b1;
          ring_out <= {1'b1, 4'd0, OP_WRITE_DONE};
        end else if (ring_in[3:0] == OP_WRITE) begin
          ring_out <= {1'b1, ring_in[7:4] - 4'd1, OP_WRITE};
        end
      end else if (position != 2'd0) begin
        position <= position + 2'd1;
        if (position == 2'd1) begin
          address <= ring_in[7:0];
        end
        if (position == 2'd2 && own) begin
          command_address <= address;
          command_base <= ring_in[7:0];
          command_toggle <= ~command_toggle;
        end
      end
    end
  end

  // OUTPUT PORTS
  // A beat leaves two cycles after its command. An armed tail in any stand-in changes in
  // the cycle between, one cycle ahead of the beat, as a real engine's tail changes one
  // cycle ahead of the next slot's first beat.
  logic       seen_toggle = 1'b0;
  logic [1:0] beat_wait;
  logic [7:0] beat_base;
  logic       tail_armed;
  logic [7:0] tail_base;

  function automatic logic [OUTPUT_WIDTH-1:0] sample(logic [7:0] base, int index);
    return OUTPUT_WIDTH'($signed(base) + index);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      smp_data <= '0;
      smp_sof <= 1'b0;
      tail_data <= '0;
      seen_toggle <= command_toggle;
      beat_wait <= 2'd0;
      tail_armed <= 1'b0;
    end else begin
      smp_data <= '0;
      smp_sof <= 1'b0;

      // Tail
      if (tail_armed && latency_check_pkg::tail_due) begin
        for (int j = 0; j < TAPS - 1; j++) begin
          tail_data[OUTPUT_WIDTH*j +: OUTPUT_WIDTH] <= sample(tail_base, j);
        end
        tail_armed <= 1'b0;
      end

      // Beat
      if (beat_wait == 2'd2) begin
        latency_check_pkg::tail_due <= 1'b0;
        beat_wait <= 2'd1;
      end else if (beat_wait == 2'd1) begin
        for (int i = 0; i < 8; i++) begin
          smp_data[OUTPUT_WIDTH*i +: OUTPUT_WIDTH] <= sample(beat_base, i);
        end
        smp_sof <= 1'b1;
        beat_wait <= 2'd0;
        latency_check_pkg::beat_time = $realtime;
        latency_check_pkg::done++;
      end

      // Commands
      if (seen_toggle != command_toggle) begin
        seen_toggle <= command_toggle;
        case (command_address)
          SEND_BEAT: begin
            beat_base <= command_base;
            beat_wait <= 2'd2;
            latency_check_pkg::tail_due <= 1'b1;
          end
          ARM_TAIL: begin
            tail_base <= command_base;
            tail_armed <= 1'b1;
            latency_check_pkg::done++;
          end
          CLEAR_TAIL: begin
            tail_data <= '0;
            tail_armed <= 1'b0;
            latency_check_pkg::done++;
          end
          default: begin
            latency_check_pkg::done++;
          end
        endcase
      end
    end
  end

endmodule
