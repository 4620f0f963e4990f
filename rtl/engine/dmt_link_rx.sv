// Link receiver writing symbols into the four slots of the symbol store.
module dmt_link_rx (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        ready_enable,       // low from the edge where rst_n asserts
  input  logic [31:0] lnk_data,
  input  logic        lnk_valid,
  input  logic        lnk_last,
  output logic        lnk_ready,
  output logic        store_write,
  output logic [5:0]  store_write_address,
  output logic [63:0] store_write_data,
  output logic [63:0] store_write_mask,
  input  logic        claim,              // a real frame takes the oldest symbol
  output logic [1:0]  claim_slot,
  output logic [5:0]  claim_beats,
  output logic        claim_complete,     // the slot holds a complete symbol
  input  logic        release_slot,       // the frame holding claim has finished reading
  input  logic [1:0]  release_index
);

  localparam int MAX_BEATS = 32;

  logic take;
  logic take_last;

  assign take = lnk_valid & lnk_ready;
  assign take_last = take & lnk_last;

  // SLOT STATE
  // A beat is taken only when its slot is free, and the state follows the port in the
  // same cycle, so ready falls right after the beat that fills the fourth slot.
  logic [3:0] occupied;                // complete and not yet read, or being read
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [5:0] beat_count;
  logic [5:0] slot_beats [4];
  logic       ready_q;
  logic [3:0] released;
  logic [3:0] occupied_kept;

  always_comb begin
    released = '0;
    if (release_slot) begin
      released[release_index] = 1'b1;
    end
  end

  assign occupied_kept = occupied & ~released;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      occupied <= '0;
      write_slot <= '0;
      read_slot <= '0;
      beat_count <= '0;
      ready_q <= 1'b0;
    end else begin
      occupied <= occupied_kept;
      if (take_last) begin
        occupied[write_slot] <= 1'b1;
        write_slot <= write_slot + 2'd1;
        beat_count <= '0;
      end else if (take && beat_count != 6'h3f) begin
        beat_count <= beat_count + 6'd1;
      end
      if (claim && occupied[read_slot]) begin
        read_slot <= read_slot + 2'd1;
      end
      ready_q <= take_last ? ~occupied_kept[write_slot + 2'd1] : ~occupied_kept[write_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 4; i++) begin
        slot_beats[i] <= '0;
      end
    end else if (take_last) begin
      slot_beats[write_slot] <= (beat_count == 6'h3f) ? beat_count : beat_count + 6'd1;
    end
  end

  // No beat is taken at the edge where a reset begins.
  assign lnk_ready = ready_q & ready_enable;

  // STORE WRITE
  // Each beat is written in the cycle after it was taken. Beats past a slot's 32 are
  // counted but not stored.
  logic [31:0] beat_data;
  logic        write_pending;
  logic [5:0]  write_address;
  logic        write_upper;

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= lnk_data;
      write_address <= {write_slot, beat_count[4:1]};
      write_upper <= beat_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= take & (beat_count < 6'(MAX_BEATS));
    end
  end

  assign store_write = write_pending;
  assign store_write_address = write_address;
  assign store_write_data = {beat_data, beat_data};
  assign store_write_mask = write_upper ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // READ SIDE
  assign claim_slot = read_slot;
  assign claim_beats = slot_beats[read_slot];
  assign claim_complete = occupied[read_slot];

endmodule
