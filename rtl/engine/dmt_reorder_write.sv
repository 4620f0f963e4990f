// Reorder bank addressing of the lane outputs and the end-of-frame report.
module dmt_reorder_write (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       early_valid,
  input  logic       early_mark,
  input  logic       mark_sof,
  input  logic       mark_apply,
  output logic       rb_write,
  output logic [5:0] rb_address,
  output logic       tr_done,
  output logic       tr_half,
  output logic       tr_sof,
  output logic       tr_apply
);

  // OUTPUT POSITION
  // The mark comes with output position 0 of a frame. Outputs before the first mark after
  // reset are what the delay lines held and are not written.
  logic       armed;
  logic       half;
  logic [4:0] position;
  logic [4:0] output_position;
  logic [4:0] word;
  logic       write_next;
  logic       frame_sof;
  logic       frame_apply;

  assign output_position = early_mark ? 5'd0 : position;
  assign write_next = early_valid & (early_mark | armed);

  // Lane output position q holds word bitrev5(q).
  assign word = {output_position[0], output_position[1], output_position[2], output_position[3], output_position[4]};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      armed <= 1'b0;
      half <= 1'b0;
      position <= '0;
      frame_sof <= 1'b0;
      frame_apply <= 1'b0;
      rb_write <= 1'b0;
      rb_address <= '0;
      tr_done <= 1'b0;
      tr_half <= 1'b0;
      tr_sof <= 1'b0;
      tr_apply <= 1'b0;
    end else begin
      if (early_valid) begin
        position <= output_position + 5'd1;
      end
      if (early_valid & early_mark) begin
        armed <= 1'b1;
        frame_sof <= mark_sof;
        frame_apply <= mark_apply;
      end

      // WRITE
      rb_write <= write_next;
      if (write_next) begin
        rb_address <= {half, word};
        if (output_position == 5'd31) begin
          half <= ~half;
        end
      end

      // DONE
      tr_done <= rb_write & (rb_address[4:0] == 5'd31);
      if (rb_write & (rb_address[4:0] == 5'd31)) begin
        tr_half <= rb_address[5];
        tr_sof <= frame_sof;
        tr_apply <= frame_apply;
      end
    end
  end

endmodule
