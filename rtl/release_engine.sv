module release_engine
  import rx_deaggregator_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // Complete frames from the boundary tracker
  input  logic        frame_done_valid,
  input  logic [4:0]  frame_done_slot,
  input  logic [5:0]  frame_done_tlps,
  input  logic [63:0] frame_done_classes,
  input  logic        frame_done_first_bank,

  // Source control, one-cycle pulses per source
  input  logic [SOURCES-1:0] open_request,
  input  logic [SOURCES-1:0] close_request,
  input  logic [SOURCES-1:0] base_write,
  input  logic [15:0]        base_value,

  // Descriptor reads
  output logic [3:0]       descriptor_read_enable,
  output logic [3:0][6:0]  descriptor_read_address,
  input  logic [3:0][63:0] descriptor_read_data,

  // Release into the ordering queues; room per class covers writes in flight
  input  logic [2:0]       queue_room,
  output logic             release_valid,
  output logic [1:0]       release_class,
  output logic             release_second,
  output tlp_entry_t [1:0] release_entry,

  // TLPs whose last row has been read
  input  logic [1:0]       tlp_done_valid,
  input  logic [1:0][4:0]  tlp_done_slot,

  // Slot freed; advance = delivered in order, else discarded
  output logic             slot_release_valid,
  output logic [4:0]       slot_release_slot,
  output logic             slot_release_advance
);

endmodule
