// Keeps the complete flag of each slot and the count of its TLPs that are
// released and not yet read by the realigner, and frees slots. An open source
// frees its base slot once every cursor has passed it and nothing in it is
// outstanding, which advances the window. A closed source frees each complete
// slot without an advance once nothing in it is outstanding, and the sources
// take turns at one slot per cycle.
module slot_tracker
  import rx_deaggregator_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,

  // Frame complete
  input  logic                     frame_done_valid,
  input  logic [4:0]               frame_done_slot,

  // Release of one or two TLPs of a slot
  input  logic                     release_valid,
  input  logic [4:0]               release_slot,
  input  logic                     release_second,

  // TLPs whose last row has been read
  input  logic [1:0]               tlp_done_valid,
  input  logic [1:0][4:0]          tlp_done_slot,

  // Source state
  input  logic [SOURCES-1:0]       source_open,
  input  logic [SOURCES-1:0]       cursors_passed,
  input  logic [SOURCES-1:0]       base_write,
  input  logic [1:0]               base_value,

  output logic [SLOTS-1:0]         slot_complete,
  output logic [SOURCES-1:0][1:0]  base,
  output logic [SOURCES-1:0]       advance,

  output logic                     slot_release_valid,
  output logic [4:0]               slot_release_slot,
  output logic                     slot_release_advance
);

  logic [SLOTS-1:0][5:0]         outstanding;
  logic [SLOTS-1:0][1:0]         added;
  logic [SLOTS-1:0][1:0]         removed;
  logic [SLOTS-1:0]              idle;
  logic [SOURCES-1:0][1:0]       free_offset;
  logic [SOURCES-1:0]            free_request;
  logic [SOURCES-1:0]            free_grant;
  logic [2:0]                    last_source;
  logic                          free_valid;
  logic [4:0]                    free_slot;

  // Slots with nothing outstanding
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      idle[slot] = slot_complete[slot] & (outstanding[slot] == '0);
    end
  end

  // Candidate slot per source
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      logic [3:0] source_idle;
      source_idle = idle[source*4 +: 4];
      if (source_open[source]) begin
        free_offset[source] = base[source];
        free_request[source] = source_idle[base[source]] & cursors_passed[source];
      end else begin
        free_offset[source] = source_idle[0] ? 2'd0 : source_idle[1] ? 2'd1 : source_idle[2] ? 2'd2 : 2'd3;
        free_request[source] = |source_idle;
      end
    end
  end

  // Sources in turn
  always_comb begin
    logic [SOURCES-1:0] after_last;
    logic [SOURCES-1:0] ordered;
    for (int source = 0; source < SOURCES; source++) begin
      after_last[source] = 3'(source) > last_source;
    end
    ordered = (|(free_request & after_last)) ? (free_request & after_last) : free_request;
    free_grant = ordered & ~(ordered - 1'b1);
  end

  always_comb begin
    free_valid = |free_request;
    free_slot = '0;
    for (int source = 0; source < SOURCES; source++) begin
      free_slot = free_slot | ({5{free_grant[source]}} & {3'(source), free_offset[source]});
    end
  end

  assign advance = free_grant & source_open;

  always_ff @(posedge clock) begin
    if (reset) begin
      last_source <= '0;
    end else begin
      if (free_valid) begin
        last_source <= free_slot[4:2];
      end
    end
  end

  // Complete flags and outstanding counts
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      added[slot] = (release_valid && release_slot == 5'(slot)) ? {release_second, ~release_second} : 2'd0;
      removed[slot] = 2'(tlp_done_valid[0] && tlp_done_slot[0] == 5'(slot)) + 2'(tlp_done_valid[1] && tlp_done_slot[1] == 5'(slot));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_complete <= '0;
      outstanding <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        outstanding[slot] <= outstanding[slot] + 6'(added[slot]) - 6'(removed[slot]);

        if (frame_done_valid && frame_done_slot == 5'(slot)) begin
          slot_complete[slot] <= 1'b1;
        end else if (free_valid && free_slot == 5'(slot)) begin
          slot_complete[slot] <= 1'b0;
        end
      end
    end
  end

  // Window base
  always_ff @(posedge clock) begin
    if (reset) begin
      base <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (base_write[source]) begin
          base[source] <= base_value;
        end else if (advance[source]) begin
          base[source] <= base[source] + 2'd1;
        end
      end
    end
  end

  // Registered toward the frame input
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_release_valid <= 1'b0;
    end else begin
      slot_release_valid <= free_valid;
    end
  end

  always_ff @(posedge clock) begin
    slot_release_slot <= free_slot;
    slot_release_advance <= |advance;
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
      frame_done_into_free_slot: assert (!frame_done_valid || !slot_complete[frame_done_slot]);
      release_from_complete_slot: assert (!release_valid || slot_complete[release_slot]);
      slot_freed_once: assert (!free_valid || slot_complete[free_slot]);
      base_write_while_closed: assert ((base_write & source_open) == '0);
      for (int slot = 0; slot < SLOTS; slot++) begin
        assert (outstanding[slot] + 6'(added[slot]) >= 6'(removed[slot]));
      end
    end
  end
`endif

endmodule
