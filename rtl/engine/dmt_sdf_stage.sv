// One radix-2 single-delay-feedback stage of the four lane transforms.
module dmt_sdf_stage #(
  parameter int STAGE = 0
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [3:0][15:0] in_real,
  input  logic [3:0][15:0] in_imag,
  output logic [3:0][15:0] out_real,
  output logic [3:0][15:0] out_imag
);

  import dmt_twiddle_pkg::twiddle;

  // A block is 2 * DELAY valid inputs. Stages 0 to 2 take two cycles, stages 3 and 4 one.
  localparam int DELAY = 16 >> STAGE;
  localparam int COUNT_WIDTH = 5 - STAGE;

  // BLOCK COUNT
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   second_half;

  assign count_next = in_valid ? count + 1'b1 : count;
  assign second_half = count[COUNT_WIDTH-1];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // LANES
  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic signed [15:0] held_real;
    logic signed [15:0] held_imag;
    logic signed [15:0] new_real;
    logic signed [15:0] new_imag;
    logic signed [16:0] sum_real;
    logic signed [16:0] sum_imag;
    logic signed [16:0] difference_real;
    logic signed [16:0] difference_imag;
    logic [31:0]        delay_in;
    logic [31:0]        delay_out;

    assign new_real = in_real[b];
    assign new_imag = in_imag[b];
    assign held_real = delay_out[15:0];
    assign held_imag = delay_out[31:16];

    // BUTTERFLY
    // In the second half the held value is A = v[i] and the new one B = v[i + DELAY].
    // (A + B) / 2 leaves at once and (A - B) / 2 waits in the delay line for its twiddle.
    assign sum_real = held_real + new_real;
    assign sum_imag = held_imag + new_imag;
    assign difference_real = held_real - new_real;
    assign difference_imag = held_imag - new_imag;

    assign delay_in = second_half ? {difference_imag[16:1], difference_real[16:1]} : {new_imag, new_real};

    dmt_sdf_delay #(
      .DEPTH (DELAY),
      .WIDTH (32)
    ) u_delay (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .shift      (in_valid),
      .data_in    (delay_in),
      .data_out   (delay_out)
    );

    // OUTPUT
    if (STAGE < 3) begin : g_two_cycle
      logic               second_half_delay;
      logic signed [15:0] half_sum_real;
      logic signed [15:0] half_sum_imag;
      logic signed [15:0] rotated_real;
      logic signed [15:0] rotated_imag;

      if (STAGE < 2) begin : g_general
        localparam logic [7:0] STEP = 8'(128 / DELAY);

        logic [7:0]         table_index;
        logic signed [15:0] cosine;
        logic signed [15:0] sine;

        // TWIDDLE TABLE
        // Position i of the first half puts out the held v[i + DELAY], whose twiddle is
        // W32^(i * 16 / DELAY), entry 128 i / DELAY. The register follows count_next, so it
        // holds the entry of the current position. Each lane has its own copy, because one
        // register could not drive eight multipliers in time.
        assign table_index = STEP * 8'(count_next[COUNT_WIDTH-2:0]);

        always_ff @(posedge clk) begin
          {cosine, sine} <= twiddle(table_index);
        end

        dmt_twiddle_mult #(
          .WIDTH        (16),
          .RESULT_WIDTH (16)
        ) u_rotate (
          .clk          (clk),
          .operand_real (held_real),
          .operand_imag (held_imag),
          .cosine       (cosine),
          .sine         (sine),
          .result_real  (rotated_real),
          .result_imag  (rotated_imag)
        );
      end else begin : g_octant
        dmt_twiddle_octant u_rotate (
          .clk          (clk),
          .operand_real (held_real),
          .operand_imag (held_imag),
          .octant       (count[1:0]),
          .result_real  (rotated_real),
          .result_imag  (rotated_imag)
        );
      end

      always_ff @(posedge clk) begin
        second_half_delay <= second_half;
        half_sum_real <= sum_real[16:1];
        half_sum_imag <= sum_imag[16:1];
        out_real[b] <= second_half_delay ? half_sum_real : rotated_real;
        out_imag[b] <= second_half_delay ? half_sum_imag : rotated_imag;
      end
    end else begin : g_one_cycle
      logic signed [15:0] rotated_real;
      logic signed [15:0] rotated_imag;

      // Stage 3 turns position 1 by j, stage 4 has no twiddle.
      if (STAGE == 3) begin : g_quarter
        assign rotated_real = count[0] ? -held_imag : held_real;
        assign rotated_imag = count[0] ? held_real : held_imag;
      end else begin : g_none
        assign rotated_real = held_real;
        assign rotated_imag = held_imag;
      end

      always_ff @(posedge clk) begin
        out_real[b] <= second_half ? sum_real[16:1] : rotated_real;
        out_imag[b] <= second_half ? sum_imag[16:1] : rotated_imag;
      end
    end
  end

endmodule
