// Prefix reader that streams a frame from the reorder banks, eight samples a beat.
module dmt_prefix_reader (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       tr_done,
  input  logic       tr_half,
  input  logic       tr_sof,
  input  logic       tr_apply,
  output logic       rb_read,
  output logic [5:0] rb_address,
  output logic       read_first,   // beat 0
  output logic       read_sof,
  output logic       read_apply,
  output logic       read_tail,    // beat 3, which holds the samples of the tail
  output logic       read_mark     // beat 8, where the tail is published
);

  // A position runs from 28 to 63, so that its low five bits give the words 28 to 31 and
  // then 0 to 31.
  localparam logic [5:0] FIRST_POSITION = 6'd28;
  localparam logic [5:0] LAST_POSITION = 6'd63;
  localparam logic [5:0] TAIL_POSITION = FIRST_POSITION + 6'd3;
  localparam logic [5:0] MARK_POSITION = FIRST_POSITION + 6'd8;

  logic       half;
  logic [5:0] position;
  logic       frame_sof;
  logic       frame_apply;

  // READ SEQUENCE
  // A done pulse restarts the sequence, even in mid-frame.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rb_read <= 1'b0;
      position <= '0;
      half <= 1'b0;
      frame_sof <= 1'b0;
      frame_apply <= 1'b0;
    end else if (tr_done) begin
      rb_read <= 1'b1;
      position <= FIRST_POSITION;
      half <= tr_half;
      frame_sof <= tr_sof;
      frame_apply <= tr_apply;
    end else if (rb_read) begin
      position <= position + 6'd1;
      if (position == LAST_POSITION) begin
        rb_read <= 1'b0;
      end
    end
  end

  assign rb_address = {half, position[4:0]};

  // BEAT MARKERS
  assign read_first = rb_read & (position == FIRST_POSITION);
  assign read_sof = read_first & frame_sof;
  assign read_apply = read_first & frame_apply;
  assign read_tail = rb_read & (position == TAIL_POSITION);
  assign read_mark = rb_read & (position == MARK_POSITION);

endmodule
