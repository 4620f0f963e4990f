// Ring node of the top with its registers and their crossings into the main domain.
module dmt_top_ring_node
  import dmt_pkg::*;
(
  // ring domain
  input  logic        ring_clock,
  input  logic        ring_rst_sync_n,
  input  logic        main_rst_in_ring_n,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,

  // main domain
  input  logic        main_clk,
  input  logic        main_rst_sync_n,
  input  logic        ring_rst_in_main_n,
  output logic        start_command,
  output logic        stop_command,
  output logic        apply_request,
  input  logic        apply_done,
  output logic        wps_request,
  output logic [2:0]  wps_lo_value,
  output logic [2:0]  wps_hi_value,
  input  logic        wps_done,
  input  logic [2:0]  wps_lo,
  input  logic [2:0]  wps_hi,
  input  logic        running,
  input  logic        underrun,
  input  logic        framing_error,
  output logic        underrun_clear,
  output logic        framing_clear,
  input  logic [15:0] clip_count,
  output logic        clip_clear
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_WPS = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CLIPS = 8'h03;
  localparam logic [7:0] ADDR_INFO = 8'h04;

  // COMMANDS ACROSS THE CROSSING
  localparam logic [2:0] COMMAND_REFRESH = 3'd0;
  localparam logic [2:0] COMMAND_START = 3'd1;
  localparam logic [2:0] COMMAND_STOP = 3'd2;
  localparam logic [2:0] COMMAND_CLIP_CLEAR = 3'd3;
  localparam logic [2:0] COMMAND_WPS = 3'd4;
  localparam logic [2:0] COMMAND_STATUS_CLEAR = 3'd5;
  localparam logic [2:0] COMMAND_SNAPSHOT = 3'd6;

  // main-domain ends read by the ring domain
  logic        main_command_ack;
  logic        main_apply_ack;
  logic        main_wps_refused;      // held with the acknowledge
  logic [15:0] main_snapshot;         // held with the acknowledge
  logic [2:0]  main_wps_lo;
  logic [2:0]  main_wps_hi;

  // RING DOMAIN

  logic        ring_end_rst_n;        // ring end of the crossings, cleared by either reset
  logic        command_toggle;
  logic        apply_toggle;
  logic [2:0]  command_code;          // held from the toggle to its acknowledge
  logic [6:0]  command_data;
  logic        refuse;
  logic        refused_frame;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [7:0]  read_address;
  logic [15:0] read_data;

  assign ring_end_rst_n = ring_rst_sync_n && main_rst_in_ring_n;

  dmt_ring_framer u_framer (
    .clk           (ring_clock),
    .rst_sync_n    (ring_rst_sync_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .refuse        (refuse),
    .refused       (refused_frame),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // main-domain status seen from the ring
  logic        running_level;
  logic        ring_running;
  logic        ring_underrun;
  logic        ring_framing;

  // running is an OR of two scheduler registers, so it is registered ahead of
  // the synchronizer to avoid passing a glitch into the ring domain.
  always_ff @(posedge main_clk) begin
    if (!main_rst_sync_n) begin
      running_level <= 1'b0;
    end else begin
      running_level <= running;
    end
  end

  dmt_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_status_sync (
    .clk        (ring_clock),
    .rst_sync_n (ring_rst_sync_n),
    .d          ({framing_error, underrun, running_level}),
    .q          ({ring_framing, ring_underrun, ring_running})
  );

  // acknowledges from the main domain
  logic        command_ack_level;
  logic        command_ack;
  logic        apply_ack_level;

  dmt_toggle_receiver u_command_ack (
    .clk        (ring_clock),
    .rst_sync_n (ring_end_rst_n),
    .enable     (1'b1),
    .toggle_in  (main_command_ack),
    .level      (command_ack_level),
    .pulse      (command_ack)
  );

  dmt_toggle_receiver u_apply_ack (
    .clk        (ring_clock),
    .rst_sync_n (ring_end_rst_n),
    .enable     (1'b1),
    .toggle_in  (main_apply_ack),
    .level      (apply_ack_level),
    .pulse      ()
  );

  // write decode
  logic        command_busy;
  logic        apply_waiting;
  logic        apply_busy;
  logic        control_write;
  logic        host_command;
  logic [2:0]  host_code;
  logic        mirror_stale;          // the WPS copy needs reading back from the main domain
  logic        send_command;
  logic        send_refresh;
  logic        apply_write;

  assign command_busy = (command_toggle != command_ack_level) || !main_rst_in_ring_n;
  assign apply_busy = apply_waiting || apply_toggle != apply_ack_level;
  assign refuse = apply_busy;
  assign control_write = write_strobe && write_address == ADDR_CONTROL;
  assign apply_write = control_write && write_data == 16'd3;

  always_comb begin
    host_command = 1'b0;
    host_code = COMMAND_REFRESH;
    if (control_write && write_data == 16'd1) begin
      host_command = 1'b1;
      host_code = COMMAND_START;
    end else if (control_write && write_data == 16'd2) begin
      host_command = 1'b1;
      host_code = COMMAND_STOP;
    end else if (control_write && write_data == 16'd4) begin
      host_command = 1'b1;
      host_code = COMMAND_CLIP_CLEAR;
    end else if (write_strobe && write_address == ADDR_WPS) begin
      host_command = 1'b1;
      host_code = COMMAND_WPS;
    end else if (write_strobe && write_address == ADDR_STATUS && write_data[1:0] != 2'b00) begin
      host_command = 1'b1;
      host_code = COMMAND_STATUS_CLEAR;
    end else if (write_strobe && write_address == ADDR_CLIPS) begin
      host_command = 1'b1;
      host_code = COMMAND_SNAPSHOT;
    end
  end

  assign send_command = host_command && !command_busy;
  assign send_refresh = !host_command && !command_busy && mirror_stale;

  // command request
  always_ff @(posedge ring_clock) begin
    if (!ring_end_rst_n) begin
      command_toggle <= 1'b0;
    end else if (send_command || send_refresh) begin
      command_toggle <= !command_toggle;
    end
  end

  // A ring reset can cut off the acknowledge of a WPS write that the main domain still
  // carries out, so the copy is read back once after it.
  always_ff @(posedge ring_clock) begin
    if (!ring_rst_sync_n) begin
      mirror_stale <= 1'b1;
    end else if (send_command || send_refresh) begin
      mirror_stale <= 1'b0;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (send_command) begin
      command_code <= host_code;
      command_data <= write_data[6:0];
    end else if (send_refresh) begin
      command_code <= COMMAND_REFRESH;
    end
  end

  // apply request, sent once earlier frames have passed every engine
  logic [3:0] apply_wait;

  always_ff @(posedge ring_clock) begin
    if (!ring_end_rst_n) begin
      apply_waiting <= 1'b0;
      apply_wait <= 4'd0;
      apply_toggle <= 1'b0;
    end else if (apply_waiting) begin
      apply_wait <= apply_wait + 4'd1;
      if (apply_wait == 4'd15) begin
        apply_waiting <= 1'b0;
        apply_toggle <= !apply_toggle;
      end
    end else if (apply_write && !apply_busy && main_rst_in_ring_n) begin
      apply_waiting <= 1'b1;
    end
  end

  // ring registers
  logic        refused;
  logic        apply_refused;
  logic [15:0] clips;
  logic [2:0]  mirror_lo;
  logic [2:0]  mirror_hi;

  always_ff @(posedge ring_clock) begin
    if (!ring_rst_sync_n) begin
      refused <= 1'b0;
      apply_refused <= 1'b0;
      clips <= 16'd0;
    end else begin
      if (host_command && command_busy) begin
        refused <= 1'b1;
      end else if (apply_write && !main_rst_in_ring_n) begin
        refused <= 1'b1;
      end else if (command_ack && command_code == COMMAND_WPS && main_wps_refused) begin
        refused <= 1'b1;
      end else if (send_command || (apply_write && !apply_busy)) begin
        refused <= 1'b0;
      end
      if (refused_frame || (apply_write && apply_busy)) begin
        apply_refused <= 1'b1;
      end else if (write_strobe && write_address == ADDR_STATUS && write_data[2]) begin
        apply_refused <= 1'b0;
      end
      if (command_ack && command_code == COMMAND_SNAPSHOT) begin
        clips <= main_snapshot;
      end
    end
  end

  // The copy of the main registers is kept through a ring reset.
  always_ff @(posedge ring_clock) begin
    if (!main_rst_in_ring_n) begin
      mirror_lo <= 3'd0;
      mirror_hi <= 3'd0;
    end else if (command_ack) begin
      mirror_lo <= main_wps_lo;
      mirror_hi <= main_wps_hi;
    end
  end

  // read mux
  always_comb begin
    read_data = 16'd0;
    case (read_address)
      ADDR_CONTROL: read_data[3:0] = {refused, command_busy, apply_busy, ring_running};
      ADDR_WPS:     read_data[6:0] = {mirror_hi, 1'b0, mirror_lo};
      ADDR_STATUS:  read_data[2:0] = {apply_refused, ring_framing, ring_underrun};
      ADDR_CLIPS:   read_data = clips;
      ADDR_INFO:    read_data[7:0] = {4'd8, 4'(TAPS)};
      default:      read_data = 16'd0;
    endcase
  end

  // MAIN DOMAIN

  logic        main_end_rst_n;        // main end of the crossings, cleared by either reset
  logic        receive_enable;
  logic        command_level;
  logic        command_pulse;
  logic        apply_level;

  assign main_end_rst_n = main_rst_sync_n && ring_rst_in_main_n;

  dmt_xdomain_guard u_guard (
    .clk             (main_clk),
    .rst_sync_n      (main_end_rst_n),
    .ring_side_ready (ring_end_rst_n),
    .receive_enable  (receive_enable)
  );

  dmt_toggle_receiver u_command_receiver (
    .clk        (main_clk),
    .rst_sync_n (main_end_rst_n),
    .enable     (receive_enable),
    .toggle_in  (command_toggle),
    .level      (command_level),
    .pulse      (command_pulse)
  );

  dmt_toggle_receiver u_apply_receiver (
    .clk        (main_clk),
    .rst_sync_n (main_end_rst_n),
    .enable     (receive_enable),
    .toggle_in  (apply_toggle),
    .level      (apply_level),
    .pulse      ()
  );

  // command execution
  logic       executing;
  logic       wps_waiting;
  logic [2:0] code;
  logic [6:0] data;

  always_ff @(posedge main_clk) begin
    if (command_pulse) begin
      code <= command_code;
      data <= command_data;
    end
  end

  always_ff @(posedge main_clk) begin
    if (!main_end_rst_n) begin
      executing <= 1'b0;
      wps_waiting <= 1'b0;
      main_command_ack <= 1'b0;
    end else begin
      executing <= command_pulse;
      if (executing && code == COMMAND_WPS && !running) begin
        wps_waiting <= 1'b1;
      end else if (wps_done) begin
        wps_waiting <= 1'b0;
      end
      if ((executing && !(code == COMMAND_WPS && !running)) || (wps_waiting && wps_done)) begin
        main_command_ack <= command_level;
      end
    end
  end

  assign wps_request = wps_waiting;
  assign wps_lo_value = data[2:0];
  assign wps_hi_value = data[6:4];

  always_ff @(posedge main_clk) begin
    if (!main_rst_sync_n) begin
      start_command <= 1'b0;
      stop_command <= 1'b0;
      clip_clear <= 1'b0;
      underrun_clear <= 1'b0;
      framing_clear <= 1'b0;
      main_wps_refused <= 1'b0;
      main_snapshot <= 16'd0;
    end else begin
      start_command <= executing && code == COMMAND_START;
      stop_command <= executing && code == COMMAND_STOP;
      clip_clear <= executing && code == COMMAND_CLIP_CLEAR;
      underrun_clear <= executing && code == COMMAND_STATUS_CLEAR && data[0];
      framing_clear <= executing && code == COMMAND_STATUS_CLEAR && data[1];
      if (executing) begin
        main_wps_refused <= code == COMMAND_WPS && running;
      end
      if (executing && code == COMMAND_SNAPSHOT) begin
        main_snapshot <= clip_count;
      end
    end
  end

  assign main_wps_lo = wps_lo;
  assign main_wps_hi = wps_hi;

  // apply round
  always_ff @(posedge main_clk) begin
    if (!main_end_rst_n) begin
      main_apply_ack <= 1'b0;
    end else if (apply_done) begin
      main_apply_ack <= apply_level;
    end
  end

  assign apply_request = apply_level != main_apply_ack;

endmodule
