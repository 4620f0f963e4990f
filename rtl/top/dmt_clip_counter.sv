// Saturating count of clipped DAC samples.
module dmt_clip_counter (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic [63:0] clipped,
  input  logic        clear,
  output logic [15:0] clip_count
);

  logic [63:0] flags;
  logic [3:0]  byte_count [8];
  logic [5:0]  half_count [2];
  logic [6:0]  cycle_count;
  logic [16:0] total;

  // EVENT TREE
  logic [3:0] byte_ones [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_ones[i] = 4'd0;
      for (int j = 0; j < 8; j++) begin
        byte_ones[i] = byte_ones[i] + 4'(flags[8*i+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flags <= '0;
      for (int i = 0; i < 8; i++) begin
        byte_count[i] <= 4'd0;
      end
      half_count[0] <= 6'd0;
      half_count[1] <= 6'd0;
      cycle_count <= 7'd0;
    end else begin
      flags <= clipped;
      for (int i = 0; i < 8; i++) begin
        byte_count[i] <= byte_ones[i];
      end
      for (int h = 0; h < 2; h++) begin
        half_count[h] <= 6'(byte_count[4*h]) + 6'(byte_count[4*h+1])
                       + 6'(byte_count[4*h+2]) + 6'(byte_count[4*h+3]);
      end
      cycle_count <= 7'(half_count[0]) + 7'(half_count[1]);
    end
  end

  // SATURATING COUNT
  assign total = {1'b0, clip_count} + 17'(cycle_count);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      clip_count <= 16'd0;
    end else if (total[16]) begin
      clip_count <= 16'hffff;
    end else begin
      clip_count <= total[15:0];
    end
  end

endmodule
