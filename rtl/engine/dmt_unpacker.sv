// Bit unpacker taking each subcarrier's Gray codes from the symbol store.
module dmt_unpacker (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        group_valid,
  input  logic        group_first,
  input  logic        group_last,
  input  logic        group_real,
  input  logic [45:0] table_word0,
  input  logic [45:0] table_word1,
  output logic        store_read,
  output logic [5:0]  store_read_address,
  input  logic [63:0] store_read_data,
  output logic        claim,
  input  logic [1:0]  claim_slot,
  input  logic [5:0]  claim_beats,
  input  logic        claim_complete,
  output logic        release_slot,
  output logic [1:0]  release_index,
  output logic [3:0]  code_i [4],          // six cycles after the table read
  output logic [3:0]  code_q [4],
  output logic [2:0]  bits_i [4],
  output logic [2:0]  bits_q [4],
  output logic        mismatch
);

  localparam int ENTRY_BITS = 23;
  localparam int SLOT_WORDS = 16;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic real_frame;
  } tag_t;

  // TAG PIPELINE
  // Entry n holds the group that was at the table pins n cycles ago.
  tag_t tag_now;
  tag_t tag [1:4];

  assign tag_now = '{group_valid, group_first, group_last, group_real};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 1; i < 5; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[1] <= tag_now;
      for (int i = 2; i < 5; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  logic [2:0] fill;

  assign fill[0] = tag_now.first & tag_now.real_frame;
  assign fill[1] = tag[1].first & tag[1].real_frame;
  assign fill[2] = tag[2].first & tag[2].real_frame;

  // FRAME SLOT
  logic [1:0] frame_slot;
  logic [5:0] frame_beats;
  logic       frame_claimed;

  assign claim = fill[0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      frame_slot <= '0;
      frame_beats <= '0;
      frame_claimed <= 1'b0;
    end else if (claim) begin
      frame_slot <= claim_slot;
      frame_beats <= claim_beats;
      frame_claimed <= claim_complete;
    end
  end

  // LOADINGS AND LOCAL OFFSETS
  logic [3:0] loading [4];
  logic [3:0] loading_q [4];
  logic [4:0] partial_q [4];              // bits of the group ahead of subcarrier i
  logic [5:0] group_bits_q;
  logic [4:0] pair_low;
  logic [4:0] pair_high;

  always_comb begin
    loading[0] = table_word0[3:0];
    loading[1] = table_word0[ENTRY_BITS+3:ENTRY_BITS];
    loading[2] = table_word1[3:0];
    loading[3] = table_word1[ENTRY_BITS+3:ENTRY_BITS];
    if (!(tag[2].valid && tag[2].real_frame)) begin
      for (int i = 0; i < 4; i++) begin
        loading[i] = '0;
      end
    end
    pair_low = 5'(loading[0]) + 5'(loading[1]);
    pair_high = 5'(loading[2]) + 5'(loading[3]);
  end

  always_ff @(posedge clk) begin
    loading_q <= loading;
    partial_q[0] <= '0;
    partial_q[1] <= 5'(loading[0]);
    partial_q[2] <= pair_low;
    partial_q[3] <= pair_low + 5'(loading[2]);
    group_bits_q <= 6'(pair_low) + 6'(pair_high);
  end

  // STREAM POSITION
  logic [10:0] position;                  // stream bits ahead of the group
  logic [10:0] position_used;
  logic [6:0]  word_sum;
  logic [5:0]  shift_q;
  logic        advance_q;
  logic [4:0]  start_i_q [4];
  logic [4:0]  start_q_q [4];
  logic [2:0]  bits_i_q [4];
  logic [2:0]  bits_q_q [4];

  assign position_used = tag[3].first ? 11'd0 : position;
  assign word_sum = 7'(position_used[5:0]) + 7'(group_bits_q);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position <= '0;
    end else if (tag[3].valid) begin
      position <= position_used + 11'(group_bits_q);
    end
  end

  always_ff @(posedge clk) begin
    shift_q <= position_used[5:0];
    advance_q <= word_sum[6] & tag[3].valid & tag[3].real_frame;
    for (int i = 0; i < 4; i++) begin
      bits_i_q[i] <= 3'((loading_q[i] + 4'd1) >> 1);
      bits_q_q[i] <= 3'(loading_q[i] >> 1);
      start_i_q[i] <= partial_q[i];
      start_q_q[i] <= partial_q[i] + 5'((loading_q[i] + 4'd1) >> 1);
    end
  end

  // STORE READS
  // Three reads fill the window at the start of a real frame. After that a word is read
  // whenever the window advances, which happens at most every other group.
  logic [4:0]  read_index;
  logic [4:0]  index_now;
  logic [4:0]  index_q;
  logic        read_q;

  assign store_read = fill[0] | fill[1] | fill[2] | advance_q;
  assign index_now = fill[0] ? 5'd0 : read_index;
  assign store_read_address = fill[0] ? {claim_slot, 4'd0} : {frame_slot, read_index[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_index <= '0;
      read_q <= 1'b0;
    end else begin
      read_q <= store_read;
      if (store_read) begin
        read_index <= index_now + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    index_q <= index_now;
  end

  // WINDOW
  // Beats past the symbol's end read as zero.
  logic [63:0] next_word;
  logic [1:0]  next_valid;
  logic [63:0] window_low;
  logic [63:0] window_high;
  logic        shift_window;
  logic [94:0] window;
  logic        next_clk;
  logic        window_clk;

  dmt_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (read_q),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .gclk       (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_word <= store_read_data;
    next_valid[0] <= (index_q < 5'(SLOT_WORDS)) & ({index_q, 1'b0} < frame_beats);
    next_valid[1] <= (index_q < 5'(SLOT_WORDS)) & ({index_q, 1'b1} < frame_beats);
  end

  assign shift_window = fill[2] | (tag[3].first & tag[3].real_frame) | advance_q;

  dmt_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift_window),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .gclk       (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_low <= window_high;
    window_high <= {next_valid[1] ? next_word[63:32] : 32'h0,
                    next_valid[0] ? next_word[31:0] : 32'h0};
  end

  assign window = {window_high[30:0], window_low};

  // FIELD OF THE GROUP
  logic [31:0] field;
  logic [4:0]  start_i_f [4];
  logic [4:0]  start_q_f [4];
  logic [2:0]  bits_i_f [4];
  logic [2:0]  bits_q_f [4];

  always_ff @(posedge clk) begin
    field <= window[7'(shift_q) +: 32];
    start_i_f <= start_i_q;
    start_q_f <= start_q_q;
    bits_i_f <= bits_i_q;
    bits_q_f <= bits_q_q;
  end

  // CODES
  // A group's bits end within the field, so the padding is never selected.
  logic [35:0] field_padded;

  assign field_padded = {4'h0, field};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      code_i[i] <= field_padded[6'(start_i_f[i]) +: 4] & ~(4'hf << bits_i_f[i]);
      code_q[i] <= field_padded[6'(start_q_f[i]) +: 4] & ~(4'hf << bits_q_f[i]);
    end
    bits_i <= bits_i_f;
    bits_q <= bits_q_f;
  end

  // LENGTH CHECK AND SLOT RELEASE
  logic [2:0] symbol_words;
  logic       check_mismatch;

  assign symbol_words = position[10:8] + 3'(position[7:0] != 8'd0);
  assign check_mismatch = tag[4].last & tag[4].real_frame;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= check_mismatch & ({symbol_words, 3'b000} != frame_beats);
    end
  end

  assign release_slot = check_mismatch & frame_claimed;
  assign release_index = frame_slot;

endmodule
