// Two-subband DMT transmit synthesizer of one lane.
module dmt_tx
  import dmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,
  input  logic [8:0]   ring_in,
  output logic [8:0]   ring_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out,
  input  logic [255:0] bs_data,
  input  logic         bs_valid,
  input  logic         bs_sof,
  output logic         bs_ready,
  output logic [255:0] dac_a,
  output logic [255:0] dac_b,
  output logic [3:0]   dac_sof,
  output logic         dac_valid
);

  localparam int SAMPLES = 8 * OUTPUT_WIDTH;
  localparam int TAIL = (TAPS - 1) * OUTPUT_WIDTH;
  localparam int SUMS = 8 * (OUTPUT_WIDTH + 1);

  // CLOCKS AND RESETS
  logic main_clk;
  logic ring_clock;
  logic main_rst_sync_n;
  logic ring_rst_sync_n;
  logic ring_rst_in_main_n;
  logic main_rst_in_ring_n;
  logic handshake_rst_sync_n;

  dmt_clock_reset u_clock_reset (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .main_clk           (main_clk),
    .ring_clock         (ring_clock),
    .main_rst_sync_n    (main_rst_sync_n),
    .ring_rst_sync_n    (ring_rst_sync_n),
    .ring_rst_in_main_n (ring_rst_in_main_n),
    .main_rst_in_ring_n (main_rst_in_ring_n),
    .handshake_rst_sync_n (handshake_rst_sync_n)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // LOCAL RESETS
  // The links, the south slots, the splitter and the clip count take the reset through
  // synchronizers of their own beside their flops, so that no release crosses the die in
  // one cycle. These hang on a copy of the main synchronizer that drives clears alone. They
  // leave reset two cycles after the scheduler, long before a command can reach them.
  logic       local_rst_n;            // clears of the local synchronizers
  logic [3:0] link_rst_sync_n;        // links and schedule registers of column k
  logic [3:0] slot_rst_sync_n;        // overlap-add, combiner and DAC flops of slot k
  logic       splitter_rst_sync_n;
  logic       clip_rst_sync_n;

  dmt_reset_sync u_local_reset (
    .clk         (main_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (local_rst_n)
  );

  for (genvar k = 0; k < 4; k++) begin : g_column
    dmt_reset_sync u_link_reset (
      .clk         (main_clk),
      .rst_n_async (local_rst_n),
      .test_mode   (test_mode),
      .rst_sync_n  (link_rst_sync_n[k])
    );

    dmt_reset_sync u_slot_reset (
      .clk         (main_clk),
      .rst_n_async (local_rst_n),
      .test_mode   (test_mode),
      .rst_sync_n  (slot_rst_sync_n[k])
    );
  end

  dmt_reset_sync u_splitter_reset (
    .clk         (main_clk),
    .rst_n_async (local_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (splitter_rst_sync_n)
  );

  dmt_reset_sync u_clip_reset (
    .clk         (main_clk),
    .rst_n_async (local_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (clip_rst_sync_n)
  );

  // TOP RING NODE
  logic [8:0]  ring_link [9];         // ring_link[n] leaves node n
  logic        start_command;
  logic        stop_command;
  logic        apply_request;
  logic        apply_done;
  logic        wps_request;
  logic [2:0]  wps_lo_value;
  logic [2:0]  wps_hi_value;
  logic        wps_done;
  logic [2:0]  wps_lo;
  logic [2:0]  wps_hi;
  logic        running;
  logic        underrun;
  logic        framing_error;
  logic        underrun_clear;
  logic        framing_clear;
  logic [15:0] clip_count;
  logic        clip_clear;

  dmt_top_ring_node u_ring_node (
    .ring_clock         (ring_clock),
    .ring_rst_sync_n    (ring_rst_sync_n),
    .main_rst_in_ring_n (main_rst_in_ring_n),
    .ring_in            (ring_in),
    .ring_out           (ring_link[0]),
    .main_clk           (main_clk),
    .main_rst_sync_n    (main_rst_sync_n),
    .ring_rst_in_main_n (ring_rst_in_main_n),
    .start_command      (start_command),
    .stop_command       (stop_command),
    .apply_request      (apply_request),
    .apply_done         (apply_done),
    .wps_request        (wps_request),
    .wps_lo_value       (wps_lo_value),
    .wps_hi_value       (wps_hi_value),
    .wps_done           (wps_done),
    .wps_lo             (wps_lo),
    .wps_hi             (wps_hi),
    .running            (running),
    .underrun           (underrun),
    .framing_error      (framing_error),
    .underrun_clear     (underrun_clear),
    .framing_clear      (framing_clear),
    .clip_count         (clip_count),
    .clip_clear         (clip_clear)
  );

  assign ring_out = ring_link[8];

  // SPLITTER
  logic [7:0][31:0] lnk_data;
  logic [7:0]       lnk_valid;
  logic [7:0]       lnk_last;
  logic [7:0]       lnk_ready;
  logic [7:0]       scheduled_start;
  logic [7:0]       scheduled_skip;
  logic [7:0]       scheduled_apply;
  logic [7:0]       sym_start;
  logic [7:0]       sym_skip;
  logic [7:0]       sym_apply;
  logic [7:0]       symbol_ready;

  dmt_splitter u_splitter (
    .clk              (main_clk),
    .rst_sync_n       (splitter_rst_sync_n),
    .column_rst_sync_n (link_rst_sync_n),
    .handshake_rst_sync_n (handshake_rst_sync_n),
    .scan_en          (scan_en),
    .bs_data          (bs_data),
    .bs_valid         (bs_valid),
    .bs_sof           (bs_sof),
    .bs_ready         (bs_ready),
    .wps_request      (wps_request),
    .wps_lo_value     (wps_lo_value),
    .wps_hi_value     (wps_hi_value),
    .wps_done         (wps_done),
    .wps_lo           (wps_lo),
    .wps_hi           (wps_hi),
    .lnk_data         (lnk_data),
    .lnk_valid        (lnk_valid),
    .lnk_last         (lnk_last),
    .lnk_ready        (lnk_ready),
    .scheduled_start  (scheduled_start),
    .scheduled_skip   (scheduled_skip),
    .scheduled_apply  (scheduled_apply),
    .sym_start        (sym_start),
    .sym_skip         (sym_skip),
    .sym_apply        (sym_apply),
    .symbol_ready     (symbol_ready),
    .framing_clear    (framing_clear),
    .framing_error    (framing_error)
  );

  // SCHEDULER
  dmt_scheduler u_scheduler (
    .clk              (main_clk),
    .rst_sync_n       (main_rst_sync_n),
    .start_command    (start_command),
    .stop_command     (stop_command),
    .apply_request    (apply_request),
    .apply_done       (apply_done),
    .underrun_clear   (underrun_clear),
    .lo_enabled       (wps_lo != 3'd0),
    .hi_enabled       (wps_hi != 3'd0),
    .symbol_ready     (symbol_ready),
    .sym_start        (scheduled_start),
    .sym_skip         (scheduled_skip),
    .sym_apply        (scheduled_apply),
    .running          (running),
    .underrun         (underrun)
  );

  // ENGINES
  logic [SAMPLES-1:0] smp_data [8];
  logic [7:0]         smp_sof;
  logic [TAIL-1:0]    tail_data [8];
  logic [8:0]         row_scan [2][5];  // row_scan[r][c] enters column c of row r

  assign row_scan[0][0] = scan_in[8:0];
  assign row_scan[1][0] = scan_in[17:9];

  dmt_engine u_engine_lo0 (
    .clk        (main_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link[0]),
    .ring_out   (ring_link[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (row_scan[0][0]),
    .scan_out   (row_scan[0][1]),
    .sym_start  (sym_start[0]),
    .sym_skip   (sym_skip[0]),
    .sym_apply  (sym_apply[0]),
    .lnk_data   (lnk_data[0]),
    .lnk_valid  (lnk_valid[0]),
    .lnk_last   (lnk_last[0]),
    .lnk_ready  (lnk_ready[0]),
    .smp_data   (smp_data[0]),
    .smp_sof    (smp_sof[0]),
    .tail_data  (tail_data[0])
  );

  dmt_engine u_engine_lo1 (
    .clk        (main_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link[1]),
    .ring_out   (ring_link[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (row_scan[0][1]),
    .scan_out   (row_scan[0][2]),
    .sym_start  (sym_start[1]),
    .sym_skip   (sym_skip[1]),
    .sym_apply  (sym_apply[1]),
    .lnk_data   (lnk_data[1]),
    .lnk_valid  (lnk_valid[1]),
    .lnk_last   (lnk_last[1]),
    .lnk_ready  (lnk_ready[1]),
    .smp_data   (smp_data[1]),
    .smp_sof    (smp_sof[1]),
    .tail_data  (tail_data[1])
  );

  dmt_engine u_engine_lo2 (
    .clk        (main_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link[2]),
    .ring_out   (ring_link[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (row_scan[0][2]),
    .scan_out   (row_scan[0][3]),
    .sym_start  (sym_start[2]),
    .sym_skip   (sym_skip[2]),
    .sym_apply  (sym_apply[2]),
    .lnk_data   (lnk_data[2]),
    .lnk_valid  (lnk_valid[2]),
    .lnk_last   (lnk_last[2]),
    .lnk_ready  (lnk_ready[2]),
    .smp_data   (smp_data[2]),
    .smp_sof    (smp_sof[2]),
    .tail_data  (tail_data[2])
  );

  dmt_engine u_engine_lo3 (
    .clk        (main_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link[3]),
    .ring_out   (ring_link[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (row_scan[0][3]),
    .scan_out   (row_scan[0][4]),
    .sym_start  (sym_start[3]),
    .sym_skip   (sym_skip[3]),
    .sym_apply  (sym_apply[3]),
    .lnk_data   (lnk_data[3]),
    .lnk_valid  (lnk_valid[3]),
    .lnk_last   (lnk_last[3]),
    .lnk_ready  (lnk_ready[3]),
    .smp_data   (smp_data[3]),
    .smp_sof    (smp_sof[3]),
    .tail_data  (tail_data[3])
  );

  dmt_engine u_engine_hi0 (
    .clk        (main_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link[4]),
    .ring_out   (ring_link[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (row_scan[1][0]),
    .scan_out   (row_scan[1][1]),
    .sym_start  (sym_start[4]),
    .sym_skip   (sym_skip[4]),
    .sym_apply  (sym_apply[4]),
    .lnk_data   (lnk_data[4]),
    .lnk_valid  (lnk_valid[4]),
    .lnk_last   (lnk_last[4]),
    .lnk_ready  (lnk_ready[4]),
    .smp_data   (smp_data[4]),
    .smp_sof    (smp_sof[4]),
    .tail_data  (tail_data[4])
  );

  dmt_engine u_engine_hi1 (
    .clk        (main_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link[5]),
    .ring_out   (ring_link[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (row_scan[1][1]),
    .scan_out   (row_scan[1][2]),
    .sym_start  (sym_start[5]),
    .sym_skip   (sym_skip[5]),
    .sym_apply  (sym_apply[5]),
    .lnk_data   (lnk_data[5]),
    .lnk_valid  (lnk_valid[5]),
    .lnk_last   (lnk_last[5]),
    .lnk_ready  (lnk_ready[5]),
    .smp_data   (smp_data[5]),
    .smp_sof    (smp_sof[5]),
    .tail_data  (tail_data[5])
  );

  dmt_engine u_engine_hi2 (
    .clk        (main_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link[6]),
    .ring_out   (ring_link[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (row_scan[1][2]),
    .scan_out   (row_scan[1][3]),
    .sym_start  (sym_start[6]),
    .sym_skip   (sym_skip[6]),
    .sym_apply  (sym_apply[6]),
    .lnk_data   (lnk_data[6]),
    .lnk_valid  (lnk_valid[6]),
    .lnk_last   (lnk_last[6]),
    .lnk_ready  (lnk_ready[6]),
    .smp_data   (smp_data[6]),
    .smp_sof    (smp_sof[6]),
    .tail_data  (tail_data[6])
  );

  dmt_engine u_engine_hi3 (
    .clk        (main_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_link[7]),
    .ring_out   (ring_link[8]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (row_scan[1][3]),
    .scan_out   (row_scan[1][4]),
    .sym_start  (sym_start[7]),
    .sym_skip   (sym_skip[7]),
    .sym_apply  (sym_apply[7]),
    .lnk_data   (lnk_data[7]),
    .lnk_valid  (lnk_valid[7]),
    .lnk_last   (lnk_last[7]),
    .lnk_ready  (lnk_ready[7]),
    .smp_data   (smp_data[7]),
    .smp_sof    (smp_sof[7]),
    .tail_data  (tail_data[7])
  );

  // OVERLAP-ADD
  // Slot k takes the tail of slot k - 1 of its own subband, and slot 0 takes slot 3's.
  logic [SUMS-1:0] sum_data [8];
  logic [7:0]      sum_sof;

  for (genvar e = 0; e < 8; e++) begin : g_overlap
    localparam int PREVIOUS = (e & 4) | ((e + 3) & 3);

    dmt_overlap_add u_overlap_add (
      .clk        (main_clk),
      .rst_sync_n (slot_rst_sync_n[e % 4]),
      .smp_data   (smp_data[e]),
      .smp_sof    (smp_sof[e]),
      .tail_data  (tail_data[PREVIOUS]),
      .sum_data   (sum_data[e]),
      .sum_sof    (sum_sof[e])
    );
  end

  // COMBINER AND CLIP
  logic [3:0][8*DAC_WIDTH-1:0] lane_a;
  logic [3:0][8*DAC_WIDTH-1:0] lane_b;
  logic [3:0][15:0]            clipped;
  logic [3:0]                  slot_sof;
  logic [3:0]                  slot_busy;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    dmt_combiner u_combiner (
      .clk        (main_clk),
      .rst_sync_n (slot_rst_sync_n[k]),
      .lo_data    (sum_data[k]),
      .hi_data    (sum_data[k + 4]),
      .lo_sof     (sum_sof[k]),
      .hi_sof     (sum_sof[k + 4]),
      .lane_a     (lane_a[k]),
      .lane_b     (lane_b[k]),
      .clipped    (clipped[k]),
      .slot_sof   (slot_sof[k]),
      .slot_busy  (slot_busy[k])
    );
  end

  // DAC LANES
  dmt_dac_out u_dac_out (
    .clk        (main_clk),
    .rst_sync_n (slot_rst_sync_n),
    .lane_a     (lane_a),
    .lane_b     (lane_b),
    .slot_sof   (slot_sof),
    .slot_busy  (slot_busy),
    .dac_a      (dac_a),
    .dac_b      (dac_b),
    .dac_sof    (dac_sof),
    .dac_valid  (dac_valid)
  );

  dmt_clip_counter u_clip_counter (
    .clk        (main_clk),
    .rst_sync_n (clip_rst_sync_n),
    .clipped    (clipped),
    .clear      (clip_clear),
    .clip_count (clip_count)
  );

endmodule
