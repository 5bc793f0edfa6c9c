// A class cursor of one source holds the frame distance from the window base
// and the index of the next TLP of its class. The release engine moves a
// cursor when it releases. On its own a cursor only waits for the frame it
// stands in to complete, and then takes the first TLP of its class there or
// steps to the next frame.
module release_cursor
  import rx_deaggregator_pkg::*;
(
  input  logic            clock,
  input  logic            reset,

  // The source's four slots, by sequence[1:0]
  input  logic [1:0]      base,
  input  logic [3:0]      slot_complete,
  input  logic [3:0]      slot_has,
  input  logic [3:0][4:0] slot_first,
  input  logic [3:0]      slot_first_ends,

  // Source control and window advance
  input  logic            open_request,
  input  logic            close_request,
  input  logic            advance,

  // Position after a release by this cursor
  input  logic            release_update,
  input  logic            release_step,
  input  logic [4:0]      release_index,
  input  logic            release_standing,
  input  logic            release_ends,

  output logic [2:0]      distance,
  output logic [1:0]      slot_offset,

  // Next TLP of the class, also in a frame that has just completed
  output logic            available,
  output logic [4:0]      next_tlp,

  // Releasing the next TLP, with the one after it where that is of the class
  // too, leaves no TLP of the class in the frame
  output logic            next_ends
);

  logic [4:0] index;
  logic       standing;
  logic       waiting;
  logic       ends;
  logic [2:0] moved_distance;

  assign slot_offset = base + distance[1:0];

  // Frame completed under the cursor
  assign waiting = ~standing & ~distance[2] & slot_complete[slot_offset];
  assign available = standing | (waiting & slot_has[slot_offset]);

  // Index 0 while the frame is incomplete keeps the bound on the other cursors safe and known
  assign next_tlp = standing ? index : {5{waiting}} & slot_first[slot_offset];
  assign next_ends = standing ? ends : slot_first_ends[slot_offset];

  always_comb begin
    moved_distance = distance;
    if (release_update) begin
      moved_distance = distance + 3'(release_step);
    end else if (waiting) begin
      moved_distance = distance + {2'b0, ~slot_has[slot_offset]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset || close_request) begin
      distance <= 3'd4;
      standing <= 1'b0;
    end else if (open_request) begin
      distance <= '0;
      standing <= 1'b0;
    end else begin
      distance <= moved_distance - 3'(advance);
      if (release_update) begin
        index <= release_index;
        ends <= release_ends;
        standing <= release_standing;
      end else if (waiting) begin
        index <= slot_first[slot_offset];
        ends <= slot_first_ends[slot_offset];
        standing <= slot_has[slot_offset];
      end
    end
  end

`ifndef SYNTHESIS
  // The checks are armed by the first reset, so that a random start state is
  // never judged
  logic checks_armed = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (checks_armed && !reset) begin
      assert (!release_update || standing);
      assert (!advance || distance != 3'd0);
    end
  end
`endif

endmodule
