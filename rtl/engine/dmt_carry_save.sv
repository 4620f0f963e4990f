// Registered reduction of several rows to a sum row and a carry row.
module dmt_carry_save #(
  parameter int                    ROWS = 3,
  parameter int                    WIDTH = 8,
  parameter logic [ROWS*WIDTH-1:0] LIVE = '1   // bits of the rows that can be nonzero
) (
  input  logic                  clk,
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Rows left after a number of adder levels
  function automatic int count(int level);
    int rows_left;
    rows_left = ROWS;
    for (int l = 0; l < level; l++) begin
      rows_left = 2 * (rows_left / 3) + rows_left % 3;
    end
    return rows_left;
  endfunction

  // Adder levels down to two rows
  function automatic int depth();
    int level;
    level = 0;
    while (count(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();

  // Output bits that can be nonzero, found by running the reduction on the live masks
  function automatic logic [2*WIDTH-1:0] output_live();
    logic [WIDTH-1:0] live [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    int               above;
    int               groups;
    for (int i = 0; i < ROWS; i++) begin
      live[i] = LIVE[WIDTH*i +: WIDTH];
    end
    for (int l = 1; l <= LEVELS; l++) begin
      above = count(l - 1);
      groups = above / 3;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = live[3*g] | live[3*g+1] | live[3*g+2];
        next[2*g+1] = ((live[3*g] & live[3*g+1]) | (live[3*g] & live[3*g+2]) | (live[3*g+1] & live[3*g+2])) << 1;
      end
      for (int i = 0; i < above % 3; i++) begin
        next[2*groups+i] = live[3*groups+i];
      end
      live = next;
    end
    return {live[1], live[0]};
  endfunction

  localparam logic [2*WIDTH-1:0] OUTPUT_LIVE = output_live();

  // ADDER LEVELS
  // Rows are taken three at a time into full adders, and one or two left over pass on.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = count(l);
    localparam int ABOVE = count(l - 1);
    localparam int GROUPS = ABOVE / 3;

    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_input
      for (genvar i = 0; i < ROWS; i++) begin : g_row
        assign row[i] = rows[WIDTH*i +: WIDTH] & LIVE[WIDTH*i +: WIDTH];
      end
    end else begin : g_adders
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar i = 0; i < ABOVE % 3; i++) begin : g_pass
        assign row[2*GROUPS+i] = g_level[l-1].row[3*GROUPS+i];
      end
    end
  end

  // OUTPUT REGISTERS
  // Only bits that can be nonzero get a register, the others are tied to zero.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (OUTPUT_LIVE[i]) begin : g_sum
      always_ff @(posedge clk) begin
        sum[i] <= g_level[LEVELS].row[0][i];
      end
    end else begin : g_sum_zero
      assign sum[i] = 1'b0;
    end

    if (OUTPUT_LIVE[WIDTH+i]) begin : g_carry
      always_ff @(posedge clk) begin
        carry[i] <= g_level[LEVELS].row[1][i];
      end
    end else begin : g_carry_zero
      assign carry[i] = 1'b0;
    end
  end

endmodule
