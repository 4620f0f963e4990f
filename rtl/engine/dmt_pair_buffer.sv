// Double buffer of two frames of points for the pairing of subcarriers k and 128 - k.
module dmt_pair_buffer (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [4:0]       write_group,
  input  logic             write_buffer,
  input  logic [95:0]      write_data,
  input  logic [1:0][16:0] read_select,
  output logic [3:0][23:0] read_lower,   // entry p of rows 0 to 3
  output logic [3:0][23:0] read_upper    // entry (32 - p) mod 32 of rows 0 to 3
);

  // Entry j of row m holds X[j + 32m]. Group g of row m holds entries 4g to 4g + 3 and is
  // written in one cycle, when write_group is 8m + g.
  wire [23:0] entry_point [2][4][32];

  // WRITE GROUPS
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar g = 0; g < 8; g++) begin : g_group
        logic group_enable;
        logic group_clock;

        assign group_enable = write_enable & (write_buffer == 1'(b)) & (write_group == 5'(8 * row + g));

        dmt_clock_gate u_gate (
          .clk        (clk),
          .enable     (group_enable),
          .rst_sync_n (rst_sync_n),
          .scan_en    (scan_en),
          .gclk       (group_clock)
        );

        // X[0] is zero by definition, so its entry has no register.
        if (row == 0 && g == 0) begin : g_first
          logic [71:0] points;

          always_ff @(posedge group_clock) begin
            points <= write_data[95:24];
          end

          assign entry_point[b][0][0] = '0;
          for (genvar i = 1; i < 4; i++) begin : g_point
            assign entry_point[b][0][i] = points[24*i-1 -: 24];
          end
        end else begin : g_full
          logic [95:0] points;

          always_ff @(posedge group_clock) begin
            points <= write_data;
          end

          for (genvar i = 0; i < 4; i++) begin : g_point
            assign entry_point[b][row][4*g+i] = points[24*i+23 -: 24];
          end
        end
      end
    end
  end

  // READ
  logic [3:0][23:0] lower_next;
  logic [3:0][23:0] upper_next;

  always_comb begin
    lower_next = '0;
    upper_next = '0;
    for (int row = 0; row < 4; row++) begin
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 17; p++) begin
          lower_next[row] = lower_next[row] | ({24{read_select[b][p]}} & entry_point[b][row][p]);
          upper_next[row] = upper_next[row] | ({24{read_select[b][p]}} & entry_point[b][row][(32 - p) % 32]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_lower <= lower_next;
    read_upper <= upper_next;
  end

endmodule
