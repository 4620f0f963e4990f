// Engine front end from table words and symbol bits to spectrum points.
module dmt_frontend (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        group_valid,
  input  logic        group_first,
  input  logic        group_last,
  input  logic        group_real,
  input  logic        group_sof,
  input  logic        group_apply,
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
  output logic        mismatch,
  output logic        pt_valid,
  output logic        pt_first,
  output logic        pt_sof,
  output logic        pt_apply,
  output logic [95:0] pt_data
);

  localparam int ENTRY_BITS = 23;
  localparam int DEPTH = 9;               // table read to point
  localparam int PE_DELAY = 5;            // table word to pre-emphasis

  typedef struct packed {
    logic valid;
    logic first;
    logic real_frame;
    logic sof;
    logic apply;
  } tag_t;

  // UNPACKER
  logic [3:0] code_i [4];
  logic [3:0] code_q [4];
  logic [2:0] bits_i [4];
  logic [2:0] bits_q [4];

  dmt_unpacker u_unpacker (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .group_valid        (group_valid),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_real         (group_real),
    .table_word0        (table_word0),
    .table_word1        (table_word1),
    .store_read         (store_read),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .claim              (claim),
    .claim_slot         (claim_slot),
    .claim_beats        (claim_beats),
    .claim_complete     (claim_complete),
    .release_slot       (release_slot),
    .release_index      (release_index),
    .code_i             (code_i),
    .code_q             (code_q),
    .bits_i             (bits_i),
    .bits_q             (bits_q),
    .mismatch           (mismatch)
  );

  // MAPPER
  logic signed [4:0] level_i [4];
  logic signed [4:0] level_q [4];

  dmt_qam_mapper u_mapper (
    .clk     (clk),
    .code_i  (code_i),
    .code_q  (code_q),
    .bits_i  (bits_i),
    .bits_q  (bits_q),
    .level_i (level_i),
    .level_q (level_q)
  );

  // PRE-EMPHASIS COEFFICIENTS
  logic signed [8:0] pe_re [4];
  logic signed [8:0] pe_im [4];
  logic signed [8:0] pe_re_delay [PE_DELAY][4];
  logic signed [8:0] pe_im_delay [PE_DELAY][4];

  always_comb begin
    pe_re[0] = table_word0[12:4];
    pe_im[0] = table_word0[21:13];
    pe_re[1] = table_word0[ENTRY_BITS+12:ENTRY_BITS+4];
    pe_im[1] = table_word0[ENTRY_BITS+21:ENTRY_BITS+13];
    pe_re[2] = table_word1[12:4];
    pe_im[2] = table_word1[21:13];
    pe_re[3] = table_word1[ENTRY_BITS+12:ENTRY_BITS+4];
    pe_im[3] = table_word1[ENTRY_BITS+21:ENTRY_BITS+13];
  end

  always_ff @(posedge clk) begin
    pe_re_delay[0] <= pe_re;
    pe_im_delay[0] <= pe_im;
    for (int d = 1; d < PE_DELAY; d++) begin
      pe_re_delay[d] <= pe_re_delay[d-1];
      pe_im_delay[d] <= pe_im_delay[d-1];
    end
  end

  // TAGS
  tag_t tag_now;
  tag_t tag [1:DEPTH];

  assign tag_now = '{group_valid, group_first, group_real, group_sof, group_apply};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 1; i <= DEPTH; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[1] <= tag_now;
      for (int i = 2; i <= DEPTH; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  // PRE-EMPHASIS
  dmt_pre_emphasis u_pre_emphasis (
    .clk        (clk),
    .zero       (~tag[DEPTH-2].real_frame),
    .level_i    (level_i),
    .level_q    (level_q),
    .pe_re      (pe_re_delay[PE_DELAY-1]),
    .pe_im      (pe_im_delay[PE_DELAY-1]),
    .point_data (pt_data)
  );

  assign pt_valid = tag[DEPTH].valid;
  assign pt_first = tag[DEPTH].first;
  assign pt_sof = tag[DEPTH].sof;
  assign pt_apply = tag[DEPTH].apply;

endmodule
