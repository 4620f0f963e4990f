// Real 256-point inverse DFT of a frame of 128 subcarriers, written to the reorder banks.
module dmt_transform (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        pt_valid,
  input  logic        pt_first,
  input  logic        pt_sof,
  input  logic        pt_apply,
  input  logic [95:0] pt_data,
  output logic        rb_write,
  output logic [5:0]  rb_address,
  output logic [63:0] rb_data0,
  output logic [63:0] rb_data1,
  output logic        tr_done,
  output logic        tr_half,
  output logic        tr_sof,
  output logic        tr_apply
);

  // PAIRING BUFFER
  logic             write_enable;
  logic [4:0]       write_group;
  logic             write_buffer;
  logic [1:0][16:0] read_select;
  logic             read_valid;
  logic             read_mark;
  logic [4:0]       read_index;
  logic             mark_sof;
  logic             mark_apply;
  logic [3:0][23:0] read_lower;
  logic [3:0][23:0] read_upper;

  dmt_pair_control u_control (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .pt_valid     (pt_valid),
    .pt_first     (pt_first),
    .pt_sof       (pt_sof),
    .pt_apply     (pt_apply),
    .write_enable (write_enable),
    .write_group  (write_group),
    .write_buffer (write_buffer),
    .read_select  (read_select),
    .read_valid   (read_valid),
    .read_mark    (read_mark),
    .read_index   (read_index),
    .mark_sof     (mark_sof),
    .mark_apply   (mark_apply)
  );

  dmt_pair_buffer u_buffer (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_group  (write_group),
    .write_buffer (write_buffer),
    .write_data   (pt_data),
    .read_select  (read_select),
    .read_lower   (read_lower),
    .read_upper   (read_upper)
  );

  // READ PIPELINE
  // Cycles count from the buffer read. The buffer's output register is cycle 1, the
  // four-point DFT ends in cycle 7 and the lanes start in cycle 9.
  localparam int LANE_START = 9;

  logic [LANE_START:1]  valid_delay;
  logic [LANE_START:1]  mark_delay;
  logic [6:1][4:0]      index_delay;
  logic                 index_zero;
  logic                 index_swap;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_delay <= '0;
      mark_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LANE_START-1:1], read_valid};
      mark_delay <= {mark_delay[LANE_START-1:1], read_mark};
    end
  end

  always_ff @(posedge clk) begin
    index_delay <= {index_delay[5:1], read_index};
    index_zero <= (read_index == 5'd0);
    index_swap <= (read_index > 5'd16);
  end

  // PAIRING AND FOUR-POINT DFT
  logic [3:0][13:0] point_real;
  logic [3:0][13:0] point_imag;
  logic [3:0][15:0] step_real;
  logic [3:0][15:0] step_imag;
  logic [3:0][15:0] lane_real;
  logic [3:0][15:0] lane_imag;

  dmt_pair_former u_pair (
    .clk        (clk),
    .read_lower (read_lower),
    .read_upper (read_upper),
    .index      (index_delay[1]),
    .index_zero (index_zero),
    .index_swap (index_swap),
    .point_real (point_real),
    .point_imag (point_imag)
  );

  dmt_dft4 u_dft4 (
    .clk        (clk),
    .point_real (point_real),
    .point_imag (point_imag),
    .lane_real  (step_real),
    .lane_imag  (step_imag)
  );

  dmt_step_twiddle u_step (
    .clk        (clk),
    .index      (index_delay[6]),
    .point_real (step_real),
    .point_imag (step_imag),
    .lane_real  (lane_real),
    .lane_imag  (lane_imag)
  );

  // LANES
  logic             early_valid;
  logic             early_mark;
  logic [3:0][15:0] out_real;
  logic [3:0][15:0] out_imag;

  dmt_sdf32 u_lanes (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (valid_delay[LANE_START]),
    .in_mark     (mark_delay[LANE_START]),
    .in_real     (lane_real),
    .in_imag     (lane_imag),
    .early_valid (early_valid),
    .early_mark  (early_mark),
    .out_real    (out_real),
    .out_imag    (out_imag)
  );

  // REORDER BANKS
  // Lane b's output a is z[4a + b] = x[8a + 2b] + j x[8a + 2b + 1].
  dmt_reorder_write u_write (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .early_valid (early_valid),
    .early_mark  (early_mark),
    .mark_sof    (mark_sof),
    .mark_apply  (mark_apply),
    .rb_write    (rb_write),
    .rb_address  (rb_address),
    .tr_done     (tr_done),
    .tr_half     (tr_half),
    .tr_sof      (tr_sof),
    .tr_apply    (tr_apply)
  );

  assign rb_data0 = {out_imag[1], out_real[1], out_imag[0], out_real[0]};
  assign rb_data1 = {out_imag[3], out_real[3], out_imag[2], out_real[2]};

endmodule
