// Engine registers on the configuration ring.
module dmt_engine_ring_node
  import dmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    pair_rst_n,          // ring ends of the crossings
  input  logic                    main_ready,          // rst_n released, seen in this domain
  input  logic [8:0]              ring_in,
  output logic [8:0]              ring_out,
  output logic [COEF_WIDTH*TAPS-1:0] coef_shadow,
  output logic                    coef_toggle,
  input  logic                    coef_done_toggle,
  output logic                    table_toggle,
  output logic                    table_write,
  output logic [6:0]              table_index,
  output logic [21:0]             table_entry,
  input  logic                    table_done_toggle,
  input  logic [22:0]             table_read_entry,
  input  logic [1:0]              status_flags,        // sticky flags of the main domain
  output logic [1:0]              clear_toggle
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_TAB_ADDR = 8'h10;
  localparam logic [7:0] ADDR_TAB_DATA0 = 8'h11;
  localparam logic [7:0] ADDR_TAB_DATA1 = 8'h12;
  localparam logic [7:0] ADDR_TAB_CMD = 8'h13;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_INFO = 8'h21;
  localparam int COEF_SLOTS = 6;
  localparam logic [15:0] CMD_WRITE = 16'd1;
  localparam logic [15:0] CMD_READ = 16'd2;
  localparam logic [3:0] MAX_LOADING = 4'd8;
  localparam logic [COEF_WIDTH-1:0] COEF_ONE = COEF_WIDTH'(1024);

  // FRAMER
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [7:0]  read_address;
  logic [15:0] read_data;

  dmt_ring_framer u_framer (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .refuse        (1'b0),
    .refused       (),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ACKNOWLEDGE AND STATUS SYNCHRONIZERS
  logic       coef_done_level;
  logic       table_done_level;
  logic       table_done_pulse;
  logic [1:0] status_sync;

  dmt_toggle_receiver u_coef_done (
    .clk        (clk),
    .rst_sync_n (pair_rst_n),
    .enable     (1'b1),
    .toggle_in  (coef_done_toggle),
    .level      (coef_done_level),
    .pulse      ()
  );

  dmt_toggle_receiver u_table_done (
    .clk        (clk),
    .rst_sync_n (pair_rst_n),
    .enable     (1'b1),
    .toggle_in  (table_done_toggle),
    .level      (table_done_level),
    .pulse      (table_done_pulse)
  );

  dmt_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_status_sync (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .d          (status_flags),
    .q          (status_sync)
  );

  // COEFFICIENT SHADOWS
  logic [COEF_WIDTH-1:0] shadow [TAPS];
  logic                  coef_write;
  logic                  coef_pending;
  logic                  coef_again;       // written while the last copy was in flight

  assign coef_write = write_strobe & (write_address < 8'(TAPS));
  assign coef_pending = coef_toggle ^ coef_done_level;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < TAPS; i++) begin
        shadow[i] <= (i == 0) ? COEF_ONE : '0;
      end
    end else if (coef_write) begin
      shadow[write_address[2:0]] <= write_data[COEF_WIDTH-1:0];
    end
  end

  // A write while a copy is in flight sends one more request after the acknowledge,
  // so the staged copy always ends equal to the shadows.
  always_ff @(posedge clk) begin
    if (!pair_rst_n) begin
      coef_toggle <= 1'b0;
      coef_again <= 1'b0;
    end else if (coef_write) begin
      if (coef_pending) begin
        coef_again <= 1'b1;
      end else begin
        coef_toggle <= ~coef_toggle;
        coef_again <= 1'b0;
      end
    end else if (coef_again && !coef_pending) begin
      coef_toggle <= ~coef_toggle;
      coef_again <= 1'b0;
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_shadow
    assign coef_shadow[COEF_WIDTH*i +: COEF_WIDTH] = shadow[i];
  end

  // TABLE ACCESS REGISTERS
  logic [6:0]  tab_address;
  logic [12:0] tab_data0;
  logic [8:0]  tab_data1;
  logic        tab_parity;
  logic        tab_refused;
  logic        table_pending;
  logic        table_busy;
  logic        command;
  logic [3:0]  loading;

  assign table_pending = table_toggle ^ table_done_level;
  assign table_busy = table_pending | ~main_ready;
  assign command = write_strobe & (write_address == ADDR_TAB_CMD)
                 & ((write_data == CMD_WRITE) | (write_data == CMD_READ));
  assign loading = (tab_data0[3:0] > MAX_LOADING) ? MAX_LOADING : tab_data0[3:0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tab_address <= '0;
      tab_data0 <= '0;
      tab_data1 <= '0;
      tab_parity <= 1'b0;
      tab_refused <= 1'b0;
    end else begin
      if (write_strobe && write_address == ADDR_TAB_ADDR) begin
        tab_address <= write_data[6:0];
      end
      if (write_strobe && write_address == ADDR_TAB_DATA0) begin
        tab_data0 <= write_data[12:0];
      end
      // Bit 15 belongs to a read result, so a host write clears it.
      if (write_strobe && write_address == ADDR_TAB_DATA1) begin
        tab_data1 <= write_data[8:0];
        tab_parity <= 1'b0;
      end
      if (command) begin
        tab_refused <= table_busy;
      end
      if (table_done_pulse && !table_write) begin
        tab_data0 <= table_read_entry[12:0];
        tab_data1 <= table_read_entry[21:13];
        tab_parity <= table_read_entry[22];
      end
    end
  end

  // The command copy stays stable from the request until the acknowledge.
  always_ff @(posedge clk) begin
    if (!pair_rst_n) begin
      table_toggle <= 1'b0;
    end else if (command && !table_busy) begin
      table_toggle <= ~table_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (command && !table_busy) begin
      table_write <= (write_data == CMD_WRITE);
      table_index <= tab_address;
      table_entry <= {tab_data1, tab_data0[12:4], loading};
    end
  end

  // STATUS CLEARS
  always_ff @(posedge clk) begin
    if (!pair_rst_n) begin
      clear_toggle <= '0;
    end else if (write_strobe && write_address == ADDR_STATUS) begin
      clear_toggle <= clear_toggle ^ write_data[1:0];
    end
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    if (read_address < 8'(COEF_SLOTS)) begin
      if (read_address < 8'(TAPS)) begin
        read_data[COEF_WIDTH-1:0] = shadow[read_address[2:0]];
      end
    end else begin
      case (read_address)
        ADDR_TAB_ADDR: read_data[6:0] = tab_address;
        ADDR_TAB_DATA0: read_data[12:0] = tab_data0;
        ADDR_TAB_DATA1: read_data = {tab_parity, 6'd0, tab_data1};
        ADDR_TAB_CMD: read_data[1:0] = {tab_refused, table_busy};
        ADDR_STATUS: read_data[1:0] = status_sync;
        ADDR_INFO: read_data[3:0] = 4'(TAPS);
        default: read_data = '0;
      endcase
    end
  end

endmodule
