// Loading and pre-emphasis tables with datapath reads and ring accesses.
module dmt_tables (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        pair_rst_n,           // main end of the table command pair
  input  logic        receive_enable,
  input  logic        group_valid,
  input  logic        group_real,
  input  logic [4:0]  group_index,
  input  logic [3:1]  table_busy_ahead,
  output logic [45:0] table_word0,          // entries 4c+1, 4c, two cycles after the read
  output logic [45:0] table_word1,          // entries 4c+3, 4c+2
  output logic        parity_error,
  input  logic        command_toggle,
  input  logic        command_write,        // 1 write, 0 read
  input  logic [6:0]  command_index,
  input  logic [21:0] command_entry,        // pe_im, pe_re, loading
  output logic        done_toggle,
  output logic [22:0] read_entry            // held until the next command
);

  localparam int ENTRY_BITS = 23;

  // DATAPATH READ
  logic datapath_read;

  assign datapath_read = group_valid & group_real;

  // COMMAND RECEIVER
  logic command_pulse;

  dmt_toggle_receiver u_command_receiver (
    .clk        (clk),
    .rst_sync_n (pair_rst_n),
    .enable     (receive_enable),
    .toggle_in  (command_toggle),
    .level      (),
    .pulse      (command_pulse)
  );

  // READ-MODIFY-WRITE SEQUENCE
  // The read, the word's arrival in its flop and the write take three cycles,
  // and the sequence starts only when none of them meets a datapath read.
  logic       pending;
  logic [1:0] step;
  logic       access_enable;
  logic       access_write;
  logic       window_free;

  assign window_free = (table_busy_ahead == 3'b000);

  always_ff @(posedge clk) begin
    if (!pair_rst_n) begin
      pending <= 1'b0;
      step <= 2'd0;
      access_enable <= 1'b0;
      access_write <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
      if (command_pulse) begin
        pending <= 1'b1;
      end
      case (step)
        2'd0: begin
          if (pending && window_free) begin
            step <= 2'd1;
            access_enable <= 1'b1;
          end
        end
        2'd1: begin
          step <= 2'd2;
        end
        2'd2: begin
          step <= 2'd3;
          access_enable <= command_write;
          access_write <= command_write;
        end
        default: begin
          step <= 2'd0;
          pending <= 1'b0;
          done_toggle <= ~done_toggle;
        end
      endcase
    end
  end

  // RAM PORTS
  logic [45:0] read_word [2];
  logic [45:0] held_word;
  logic [22:0] new_entry;
  logic [45:0] merged_word;
  logic        select_ram;
  logic        select_half;
  logic [1:0]  ram_enable;
  logic        ram_write [2];
  logic [4:0]  ram_address;

  assign select_ram = command_index[1];
  assign select_half = command_index[0];
  assign new_entry = {^command_entry, command_entry};
  assign held_word = select_ram ? table_word1 : table_word0;
  assign merged_word = select_half ? {new_entry, held_word[ENTRY_BITS-1:0]}
                                   : {held_word[2*ENTRY_BITS-1:ENTRY_BITS], new_entry};
  assign ram_address = datapath_read ? group_index : command_index[6:2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ram_enable[r] = datapath_read | (access_enable & (select_ram == r[0]));
      ram_write[r] = ~datapath_read & access_write & (select_ram == r[0]);
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_ram
    dmt_table_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable[r]),
      .write      (ram_write[r]),
      .address    (ram_address),
      .write_data (merged_word),
      .read_data  (read_word[r])
    );
  end

  always_ff @(posedge clk) begin
    table_word0 <= read_word[0];
    table_word1 <= read_word[1];
  end

  // READ RESULT
  always_ff @(posedge clk) begin
    if (step == 2'd3 && !command_write) begin
      read_entry <= select_half ? held_word[2*ENTRY_BITS-1:ENTRY_BITS] : held_word[ENTRY_BITS-1:0];
    end
  end

  // PARITY CHECK
  logic [1:0] check_stage;
  logic [3:0] entry_odd;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      check_stage <= '0;
    end else begin
      check_stage <= {check_stage[0], datapath_read};
    end
  end

  always_comb begin
    entry_odd[0] = ^table_word0[ENTRY_BITS-1:0];
    entry_odd[1] = ^table_word0[2*ENTRY_BITS-1:ENTRY_BITS];
    entry_odd[2] = ^table_word1[ENTRY_BITS-1:0];
    entry_odd[3] = ^table_word1[2*ENTRY_BITS-1:ENTRY_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= check_stage[1] & (entry_odd != 4'd0);
    end
  end

endmodule
