// Frame counter and subcarrier group schedule of the engine.
module dmt_engine_ctrl (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       sym_start,
  input  logic       sym_skip,
  input  logic       sym_apply,
  output logic       group_valid,        // group of four subcarriers at the table pins
  output logic       group_first,
  output logic       group_last,
  output logic       group_real,
  output logic       group_sof,
  output logic       group_apply,
  output logic [4:0] group_index,
  output logic [3:1] table_busy_ahead,   // bit n: the datapath reads the tables n cycles later
  output logic       apply_frame         // first cycle of a frame that carries an apply
);

  localparam int FRAME_CYCLES = 36;
  localparam int GROUPS = 32;
  localparam int LEAD = 3;               // frame cycle to table read

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       real_frame;
    logic       sof;
    logic       apply;
    logic [4:0] index;
  } group_t;

  // PORT REGISTERS
  logic start_q;
  logic skip_q;
  logic apply_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_q <= 1'b0;
      skip_q <= 1'b0;
      apply_q <= 1'b0;
    end else begin
      start_q <= sym_start;
      skip_q <= sym_skip;
      apply_q <= sym_apply;
    end
  end

  // FRAME COUNTER
  // No frame runs before the first start or apply after reset, so no frame is ever cut short.
  logic       aligned;
  logic [5:0] phase;
  logic       frame_real;
  logic       frame_sof;
  logic       frame_apply;
  logic       align;

  assign align = start_q | apply_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      aligned <= 1'b0;
      phase <= '0;
      frame_real <= 1'b0;
      frame_sof <= 1'b0;
      frame_apply <= 1'b0;
    end else if (align) begin
      aligned <= 1'b1;
      phase <= '0;
      frame_real <= start_q & ~skip_q;
      frame_sof <= start_q;
      frame_apply <= apply_q;
    end else if (aligned) begin
      if (phase == 6'(FRAME_CYCLES - 1)) begin
        phase <= '0;
        frame_real <= 1'b0;
        frame_sof <= 1'b0;
        frame_apply <= 1'b0;
      end else begin
        phase <= phase + 6'd1;
      end
    end
  end

  // Starts and applies keep the 36-cycle grid once aligned.
  always_ff @(posedge clk) begin
    if (rst_sync_n && aligned && align) begin
      assert (phase == 6'(FRAME_CYCLES - 1));
    end
  end

  // GROUP SCHEDULE
  group_t launch;
  group_t stage [LEAD];

  always_comb begin
    launch.valid = aligned & (phase < 6'(GROUPS));
    launch.first = aligned & (phase == 6'd0);
    launch.last = aligned & (phase == 6'(GROUPS - 1));
    launch.real_frame = frame_real;
    launch.sof = frame_sof;
    launch.apply = frame_apply;
    launch.index = phase[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < LEAD; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= launch;
      for (int i = 1; i < LEAD; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign group_valid = stage[LEAD-1].valid;
  assign group_first = stage[LEAD-1].first;
  assign group_last = stage[LEAD-1].last;
  assign group_real = stage[LEAD-1].real_frame;
  assign group_sof = stage[LEAD-1].sof;
  assign group_apply = stage[LEAD-1].apply;
  assign group_index = stage[LEAD-1].index;

  assign apply_frame = launch.first & launch.apply;

  // TABLE LOOKAHEAD
  assign table_busy_ahead[1] = stage[LEAD-2].valid & stage[LEAD-2].real_frame;
  assign table_busy_ahead[2] = stage[LEAD-3].valid & stage[LEAD-3].real_frame;
  assign table_busy_ahead[3] = launch.valid & launch.real_frame;

endmodule
