// Symbol engine: one subband symbol every 36 cycles from link beats to filtered samples.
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

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic ring_rst_in_main_n;
  logic main_rst_in_ring_n;
  logic main_pair_rst_n;
  logic ring_pair_rst_n;
  logic receive_enable;

  dmt_reset_sync u_main_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  dmt_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_sync_n)
  );

  dmt_reset_sync u_ring_reset_in_main (
    .clk         (clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_in_main_n)
  );

  dmt_reset_sync u_main_reset_in_ring (
    .clk         (ring_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (main_rst_in_ring_n)
  );

  // The link's ready gate has a synchronizer of its own to keep the port path off the reset
  // tree. Both assert with rst_n, and the registered ready stays low until the main one
  // releases, so a release a cycle apart does no harm.
  logic ready_enable;

  dmt_reset_sync u_ready_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ready_enable)
  );

  // Either reset clears both ends of every crossing.
  assign main_pair_rst_n = rst_sync_n & ring_rst_in_main_n;
  assign ring_pair_rst_n = ring_rst_sync_n & main_rst_in_ring_n;

  // Receivers of ring-domain toggles open only once the ring end has cleared.
  dmt_xdomain_guard u_guard (
    .clk             (clk),
    .rst_sync_n      (main_pair_rst_n),
    .ring_side_ready (ring_pair_rst_n),
    .receive_enable  (receive_enable)
  );

  // RING NODE
  logic [COEF_WIDTH*TAPS-1:0] coef_shadow;
  logic [COEF_WIDTH*TAPS-1:0] coef_apply_copy;
  logic                       apply_frame;
  logic                       coef_toggle;
  logic                       coef_done_toggle;
  logic                       table_toggle;
  logic                       table_write;
  logic [6:0]                 table_index;
  logic [21:0]                table_entry;
  logic                       table_done_toggle;
  logic [22:0]                table_read_entry;
  logic [1:0]                 status_flags;
  logic [1:0]                 clear_toggle;

  dmt_engine_ring_node u_ring_node (
    .clk               (ring_clk),
    .rst_sync_n        (ring_rst_sync_n),
    .pair_rst_n        (ring_pair_rst_n),
    .main_ready        (main_rst_in_ring_n),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .coef_shadow       (coef_shadow),
    .coef_toggle       (coef_toggle),
    .coef_done_toggle  (coef_done_toggle),
    .table_toggle      (table_toggle),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_entry       (table_entry),
    .table_done_toggle (table_done_toggle),
    .table_read_entry  (table_read_entry),
    .status_flags      (status_flags),
    .clear_toggle      (clear_toggle)
  );

  dmt_coef_stage u_coef_stage (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .pair_rst_n     (main_pair_rst_n),
    .receive_enable (receive_enable),
    .request_toggle (coef_toggle),
    .shadow         (coef_shadow),
    .done_toggle    (coef_done_toggle),
    .apply_frame    (apply_frame),
    .apply_copy     (coef_apply_copy)
  );

  // FRAME CONTROL
  logic       group_valid;
  logic       group_first;
  logic       group_last;
  logic       group_real;
  logic       group_sof;
  logic       group_apply;
  logic [4:0] group_index;
  logic [3:1] table_busy_ahead;

  dmt_engine_ctrl u_ctrl (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .sym_start        (sym_start),
    .sym_skip         (sym_skip),
    .sym_apply        (sym_apply),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_real       (group_real),
    .group_sof        (group_sof),
    .group_apply      (group_apply),
    .group_index      (group_index),
    .table_busy_ahead (table_busy_ahead),
    .apply_frame      (apply_frame)
  );

  // LINK AND SYMBOL STORE
  logic        store_write;
  logic [5:0]  store_write_address;
  logic [63:0] store_write_data;
  logic [63:0] store_write_mask;
  logic        store_read;
  logic [5:0]  store_read_address;
  logic [63:0] store_read_data;
  logic        claim;
  logic [1:0]  claim_slot;
  logic [5:0]  claim_beats;
  logic        claim_complete;
  logic        release_slot;
  logic [1:0]  release_index;

  dmt_link_rx u_link_rx (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .ready_enable        (ready_enable),
    .lnk_data            (lnk_data),
    .lnk_valid           (lnk_valid),
    .lnk_last            (lnk_last),
    .lnk_ready           (lnk_ready),
    .store_write         (store_write),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .store_write_mask    (store_write_mask),
    .claim               (claim),
    .claim_slot          (claim_slot),
    .claim_beats         (claim_beats),
    .claim_complete      (claim_complete),
    .release_slot        (release_slot),
    .release_index       (release_index)
  );

  dmt_regfile u_symbol_store (
    .write_clk     (clk),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .write_mask    (store_write_mask),
    .read_clk      (clk),
    .read_enable   (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // TABLES
  logic [45:0] table_word0;
  logic [45:0] table_word1;
  logic        parity_error;

  dmt_tables u_tables (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .pair_rst_n       (main_pair_rst_n),
    .receive_enable   (receive_enable),
    .group_valid      (group_valid),
    .group_real       (group_real),
    .group_index      (group_index),
    .table_busy_ahead (table_busy_ahead),
    .table_word0      (table_word0),
    .table_word1      (table_word1),
    .parity_error     (parity_error),
    .command_toggle   (table_toggle),
    .command_write    (table_write),
    .command_index    (table_index),
    .command_entry    (table_entry),
    .done_toggle      (table_done_toggle),
    .read_entry       (table_read_entry)
  );

  // FRONT END
  logic        mismatch;
  logic        pt_valid;
  logic        pt_first;
  logic        pt_sof;
  logic        pt_apply;
  logic [95:0] pt_data;

  dmt_frontend u_frontend (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .group_valid        (group_valid),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_real         (group_real),
    .group_sof          (group_sof),
    .group_apply        (group_apply),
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
    .mismatch           (mismatch),
    .pt_valid           (pt_valid),
    .pt_first           (pt_first),
    .pt_sof             (pt_sof),
    .pt_apply           (pt_apply),
    .pt_data            (pt_data)
  );

  dmt_engine_status u_status (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .pair_rst_n     (main_pair_rst_n),
    .receive_enable (receive_enable),
    .parity_error   (parity_error),
    .mismatch       (mismatch),
    .clear_toggle   (clear_toggle),
    .flags          (status_flags)
  );

  // TRANSFORM
  logic        rb_write;
  logic [5:0]  rb_write_address;
  logic [63:0] rb_write_data0;
  logic [63:0] rb_write_data1;
  logic        tr_done;
  logic        tr_half;
  logic        tr_sof;
  logic        tr_apply;

  dmt_transform u_transform (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .pt_valid   (pt_valid),
    .pt_first   (pt_first),
    .pt_sof     (pt_sof),
    .pt_apply   (pt_apply),
    .pt_data    (pt_data),
    .rb_write   (rb_write),
    .rb_address (rb_write_address),
    .rb_data0   (rb_write_data0),
    .rb_data1   (rb_write_data1),
    .tr_done    (tr_done),
    .tr_half    (tr_half),
    .tr_sof     (tr_sof),
    .tr_apply   (tr_apply)
  );

  // REORDER BANKS
  logic        rb_read;
  logic [5:0]  rb_read_address;
  logic [63:0] rb_read_data0;
  logic [63:0] rb_read_data1;

  dmt_regfile u_reorder_bank0 (
    .write_clk     (clk),
    .write_enable  (rb_write),
    .write_address (rb_write_address),
    .write_data    (rb_write_data0),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (rb_read),
    .read_address  (rb_read_address),
    .read_data     (rb_read_data0)
  );

  dmt_regfile u_reorder_bank1 (
    .write_clk     (clk),
    .write_enable  (rb_write),
    .write_address (rb_write_address),
    .write_data    (rb_write_data1),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (rb_read),
    .read_address  (rb_read_address),
    .read_data     (rb_read_data1)
  );

  // The transform fills one half while the prefix reader empties the other, and a frame's
  // writes begin only after the reader has left that half.
  always_ff @(posedge clk) begin
    if (rst_sync_n && rb_write && rb_read) begin
      assert (rb_write_address[5] != rb_read_address[5]);
    end
  end

  // BACK END
  dmt_backend u_backend (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .tr_done     (tr_done),
    .tr_half     (tr_half),
    .tr_sof      (tr_sof),
    .tr_apply    (tr_apply),
    .rb_read     (rb_read),
    .rb_address  (rb_read_address),
    .rb_data0    (rb_read_data0),
    .rb_data1    (rb_read_data1),
    .coef_staged (coef_apply_copy),
    .smp_data    (smp_data),
    .smp_sof     (smp_sof),
    .tail_data   (tail_data)
  );

endmodule
