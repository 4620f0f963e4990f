// Write and read sequencing of the pairing buffer.
module dmt_pair_control (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             pt_valid,
  input  logic             pt_first,
  input  logic             pt_sof,
  input  logic             pt_apply,
  output logic             write_enable,
  output logic [4:0]       write_group,    // 8 * row + entry / 4
  output logic             write_buffer,
  output logic [1:0][16:0] read_select,    // one-hot position in each buffer
  output logic             read_valid,
  output logic             read_mark,      // element 31, which starts a frame's output
  output logic [4:0]       read_index,
  output logic             mark_sof,       // tags of the frame that read_mark starts
  output logic             mark_apply
);

  // WRITE SIDE
  logic [4:0] write_count;
  logic       write_active;
  logic       write_last;
  logic       frame_sof;
  logic       frame_apply;

  // A first point in mid-frame restarts the frame in the same buffer.
  assign write_enable = pt_valid & (pt_first | write_active);
  assign write_group = pt_first ? 5'd0 : write_count;
  assign write_last = write_enable & (write_group == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_count <= '0;
      write_active <= 1'b0;
      write_buffer <= 1'b0;
      frame_sof <= 1'b0;
      frame_apply <= 1'b0;
    end else begin
      if (write_enable) begin
        write_count <= write_group + 5'd1;
        write_active <= ~write_last;
      end
      if (write_last) begin
        write_buffer <= ~write_buffer;
      end
      if (pt_valid & pt_first) begin
        frame_sof <= pt_sof;
        frame_apply <= pt_apply;
      end
    end
  end

  // READ SIDE
  logic       read_busy;
  logic [4:0] read_step;
  logic       pending_valid;
  logic       pending_buffer;
  logic       pending_sof;
  logic       pending_apply;
  logic       issue_mark;
  logic       issue_valid;
  logic [4:0] issue_index;
  logic [4:0] issue_position;

  // Element 31 of the waiting frame is read in the cycle after the next frame is complete,
  // just ahead of that frame's elements 0 to 30. The lanes then put out each frame's 32
  // samples in consecutive cycles, which keeps the reorder writes of a frame in one window.
  assign issue_mark = write_last & pending_valid;
  assign issue_valid = issue_mark | read_busy;
  assign issue_index = read_busy ? read_step : 5'd31;

  // Position p holds entries p and (32 - p) mod 32.
  assign issue_position = (issue_index > 5'd16) ? 5'd0 - issue_index : issue_index;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_busy <= 1'b0;
      read_step <= '0;
      pending_valid <= 1'b0;
      pending_buffer <= 1'b0;
      pending_sof <= 1'b0;
      pending_apply <= 1'b0;
    end else if (write_last) begin
      read_busy <= 1'b1;
      read_step <= '0;
      pending_valid <= 1'b1;
      pending_buffer <= write_buffer;
      pending_sof <= frame_sof;
      pending_apply <= frame_apply;
    end else if (read_busy) begin
      read_step <= read_step + 5'd1;
      if (read_step == 5'd30) begin
        read_busy <= 1'b0;
      end
    end
  end

  // READ ISSUE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_select <= '0;
      read_valid <= 1'b0;
      read_mark <= 1'b0;
      read_index <= '0;
      mark_sof <= 1'b0;
      mark_apply <= 1'b0;
    end else begin
      for (int p = 0; p < 17; p++) begin
        read_select[0][p] <= issue_valid & ~pending_buffer & (issue_position == 5'(p));
        read_select[1][p] <= issue_valid & pending_buffer & (issue_position == 5'(p));
      end
      read_valid <= issue_valid;
      read_mark <= issue_mark;
      read_index <= issue_index;
      if (issue_mark) begin
        mark_sof <= pending_sof;
        mark_apply <= pending_apply;
      end
    end
  end

endmodule
