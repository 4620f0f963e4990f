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
  output logic [4:0]       out_position,   // lane position of the output being loaded
  output logic [3:0][15:0] out_real,
  output logic [3:0][15:0] out_imag
);

  // A block is 2 * DELAY valid inputs. Stage 1 counts whole lane frames and stage 3 blocks
  // of eight, for the positions of their twiddles.
  localparam int DELAY = 16 >> STAGE;
  localparam int COUNT_WIDTH = (STAGE == 1) ? 5 : (STAGE == 3) ? 3 : 5 - STAGE;

  // POSITION
  // The count runs over valid inputs from reset, so at stage 0 it equals the lane position
  // k1. The output being loaded is position count - (32 - DELAY), in the count's range.
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] position;
  logic                   second_half;
  logic                   quarter_turn;

  assign second_half = count[4-STAGE];
  assign position = count + COUNT_WIDTH'(DELAY);
  assign out_position = 5'(position);

  // Stages 0 and 2 turn their output by j where position bits a(STAGE) and a(STAGE + 1) are
  // both set. These are held differences in the second half of the first half-block.
  if (STAGE == 0 || STAGE == 2) begin : g_turn
    assign quarter_turn = ~second_half & count[3-STAGE];
  end else begin : g_no_turn
    assign quarter_turn = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= count + 1'b1;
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
    logic signed [15:0] turned_real;
    logic signed [15:0] turned_imag;
    logic [31:0]        delay_in;
    logic [31:0]        delay_out;

    assign new_real = in_real[b];
    assign new_imag = in_imag[b];
    assign held_real = delay_out[15:0];
    assign held_imag = delay_out[31:16];

    // BUTTERFLY
    // In the second half the held value is A = v[i] and the new one B = v[i + DELAY].
    // (A + B) / 2 leaves at once and (A - B) / 2 waits in the delay line.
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
    assign turned_real = quarter_turn ? -held_imag : held_real;
    assign turned_imag = quarter_turn ? held_real : held_imag;

    always_ff @(posedge clk) begin
      out_real[b] <= second_half ? sum_real[16:1] : turned_real;
      out_imag[b] <= second_half ? sum_imag[16:1] : turned_imag;
    end
  end

endmodule
