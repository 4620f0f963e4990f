// Symbol scheduler that starts the four slots in rotation.
module dmt_scheduler (
  input  logic       clk,
  input  logic       rst_sync_n,

  // commands from the top node
  input  logic       start_command,
  input  logic       stop_command,
  input  logic       apply_request,
  output logic       apply_done,
  input  logic       underrun_clear,

  // subbands in use and engines holding a complete symbol, lo0 to lo3 then hi0 to hi3
  input  logic       lo_enabled,
  input  logic       hi_enabled,
  input  logic [7:0] symbol_ready,

  // engine controls, registered again at each engine's link
  output logic [7:0] sym_start,
  output logic [7:0] sym_skip,
  output logic [7:0] sym_apply,

  // status
  output logic       running,
  output logic       underrun
);

  logic [5:0] count;
  logic       decide;                 // count is one before a slot time
  logic [1:0] slot;                   // slot of the next slot time
  logic       run_request;
  logic       active;
  logic       apply_round;
  logic [1:0] zero_slots;             // slots still to run as zeros
  logic [3:0] slot_holds;

  // ROUND COUNTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= 6'd0;
      decide <= 1'b0;
      slot <= 2'd0;
    end else begin
      count <= count == 6'd35 ? 6'd0 : count + 6'd1;
      decide <= count == 6'd34 || count == 6'd7 || count == 6'd16 || count == 6'd25;
      if (count == 6'd34) begin
        slot <= 2'd0;
      end else if (count == 6'd7) begin
        slot <= 2'd1;
      end else if (count == 6'd16) begin
        slot <= 2'd2;
      end else if (count == 6'd25) begin
        slot <= 2'd3;
      end
    end
  end

  // SYMBOLS HELD
  // Each engine's link counts its complete symbols. A start reaches that count two cycles
  // after the decision, and the slot is not looked at again for at least nine.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_holds <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        slot_holds[k] <= (symbol_ready[k] || !lo_enabled) && (symbol_ready[k + 4] || !hi_enabled);
      end
    end
  end

  // SLOT DECISION
  logic       round_start;
  logic       active_now;
  logic       skip_now;
  logic       underrun_now;

  assign round_start = decide && slot == 2'd0;
  assign active_now = round_start ? run_request && (active || &slot_holds) : active;
  assign skip_now = zero_slots != 2'd0 || !slot_holds[slot];
  assign underrun_now = decide && active_now && zero_slots == 2'd0 && !slot_holds[slot];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      run_request <= 1'b0;
      active <= 1'b0;
      zero_slots <= 2'd0;
      underrun <= 1'b0;
    end else begin
      if (start_command) begin
        run_request <= 1'b1;
      end else if (stop_command) begin
        run_request <= 1'b0;
      end
      active <= active_now;
      // A zero round left open by a stop goes on after the next start, so that the
      // slot that ran short still plays its symbol first.
      if (underrun_now) begin
        zero_slots <= 2'd3;
      end else if (decide && active_now && zero_slots != 2'd0) begin
        zero_slots <= zero_slots - 2'd1;
      end
      if (underrun_now) begin
        underrun <= 1'b1;
      end else if (underrun_clear) begin
        underrun <= 1'b0;
      end
    end
  end

  assign running = run_request || active;

  // APPLY ROUND
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      apply_round <= 1'b0;
      apply_done <= 1'b0;
    end else begin
      if (round_start && apply_request) begin
        apply_round <= 1'b1;
      end else if (decide && slot == 2'd3) begin
        apply_round <= 1'b0;
      end
      apply_done <= decide && slot == 2'd3 && apply_round;
    end
  end

  // ENGINE CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sym_start <= 8'd0;
      sym_skip <= 8'd0;
      sym_apply <= 8'd0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        sym_start[e] <= decide && active_now && slot == e[1:0] && (e < 4 ? lo_enabled : hi_enabled);
        sym_skip[e] <= decide && active_now && skip_now && slot == e[1:0] && (e < 4 ? lo_enabled : hi_enabled);
        sym_apply[e] <= decide && slot == e[1:0] && (round_start ? apply_request : apply_round);
      end
    end
  end

endmodule
