// Receive de-aggregator: reorders each source's frames, splits them into TLPs
// and issues the TLPs in PCIe order onto the crossbar issue bus.
module rx_deaggregator #(
  parameter int STARTS_PER_BEAT = 4
) (
  // Clocks and resets
  input  logic          core_clk,
  input  logic          core_reset_n,
  input  logic          txf_clk,
  input  logic          txf_reset_n,

  // West: frames from the MAC
  input  logic          frame_valid,
  input  logic          frame_first,
  input  logic          frame_last,
  input  logic          frame_error,
  input  logic [1023:0] frame_data,

  // East: issue bus and credits
  output logic          issue_valid,
  output logic [1:0]    issue_start,
  output logic [1:0]    issue_end,
  output logic [3:0]    issue_class,
  output logic [1023:0] issue_data,
  input  logic [1:0]    credit_posted,
  input  logic [1:0]    credit_nonposted,
  input  logic [1:0]    credit_completion,
  output logic          credit_ready,

  // North: acknowledgements to the transmit framer
  output logic          ack_valid,
  output logic [2:0]    ack_source,
  output logic [15:0]   ack_sequence,
  output logic [7:0]    ack_nonposted_grant,
  output logic [7:0]    ack_completion_grant,

  // North: register port
  input  logic          reg_request,
  input  logic          reg_write,
  input  logic [15:0]   reg_address,
  input  logic [31:0]   reg_write_data,
  output logic          reg_acknowledge,
  output logic [31:0]   reg_read_data,

  // South: scan
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_enable,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  import rx_deaggregator_pkg::*;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks
  logic core_clock;
  logic txf_clock;

  clock_mux u_core_clock_mux (
    .clock_functional (core_clk),
    .clock_test       (scan_clk),
    .select_test      (scan_mode),
    .clock_out        (core_clock)
  );

  clock_mux u_txf_clock_mux (
    .clock_functional (txf_clk),
    .clock_test       (scan_clk),
    .select_test      (scan_mode),
    .clock_out        (txf_clock)
  );

  // Resets, synchronized on assertion and release
  logic core_reset;
  logic core_reset_in_txf;
  logic txf_reset;
  logic txf_reset_in_core;

  reset_synchronizer u_core_reset_sync (
    .clock     (core_clock),
    .reset_n   (core_reset_n),
    .test_mode (scan_mode),
    .reset     (core_reset)
  );

  reset_synchronizer u_core_reset_txf_sync (
    .clock     (txf_clock),
    .reset_n   (core_reset_n),
    .test_mode (scan_mode),
    .reset     (core_reset_in_txf)
  );

  reset_synchronizer u_txf_reset_sync (
    .clock     (txf_clock),
    .reset_n   (txf_reset_n),
    .test_mode (scan_mode),
    .reset     (txf_reset)
  );

  reset_synchronizer u_txf_reset_core_sync (
    .clock     (core_clock),
    .reset_n   (txf_reset_n),
    .test_mode (scan_mode),
    .reset     (txf_reset_in_core)
  );

  // Source control from the register port
  logic [SOURCES-1:0] open_request;
  logic [SOURCES-1:0] close_request;
  logic [SOURCES-1:0] base_write;
  logic [15:0]        base_value;

  // Source state
  logic [SOURCES-1:0]       source_open;
  logic [SOURCES-1:0][15:0] source_base;
  logic [SLOTS-1:0]         slot_received;
  logic [SOURCES-1:0]       source_empty;
  logic [SOURCES-1:0]       frame_ack_mark;

  // Beat pipeline
  logic          write_valid;
  logic          write_bank;
  logic [7:0]    write_address;
  logic [1:0]    write_bank_busy_next;
  logic          beat_valid;
  logic          beat_first;
  logic          beat_last;
  logic          beat_error;
  logic          beat_cut;
  logic [3:0]    beat_index;
  logic [4:0]    beat_slot;
  logic          beat_first_bank;
  logic [1023:0] beat_data;

  // Slot release and drop
  logic       slot_release_valid;
  logic [4:0] slot_release_slot;
  logic       slot_release_advance;
  logic       frame_drop_valid;
  logic [4:0] frame_drop_slot;

  // Descriptor writes, one lane per macro
  logic [3:0]           descriptor_write_valid;
  logic [3:0][4:0]      descriptor_write_slot;
  logic [3:0][4:0]      descriptor_write_index;
  descriptor_t [3:0]    descriptor_write_data;

  // Descriptor reads
  logic [3:0]           descriptor_read_enable;
  logic [3:0][6:0]      descriptor_read_address;
  logic [3:0][63:0]     descriptor_read_data;

  // Complete frames
  logic        frame_done_valid;
  logic [4:0]  frame_done_slot;
  logic [5:0]  frame_done_tlps;
  logic [63:0] frame_done_classes;
  logic        frame_done_first_bank;

  // Release into the ordering queues
  logic             release_valid;
  logic [1:0]       release_class;
  logic             release_second;
  tlp_entry_t [1:0] release_entry;
  logic [2:0]       queue_room;

  // Requests to the realigner
  logic [1:0]       request_valid;
  logic [1:0][1:0]  request_class;
  tlp_entry_t [1:0] request_entry;
  logic             request_ready;

  // TLPs whose data has been read
  logic [1:0]      tlp_done_valid;
  logic [1:0][4:0] tlp_done_slot;

  // Reorder buffer reads
  logic          read_valid;
  logic          read_bank;
  logic [7:0]    read_address;
  logic [1023:0] read_data;

  // Credits and grants
  logic [2:0][7:0]          credit_count;
  logic [SOURCES-1:0][7:0]  grant_nonposted;
  logic [SOURCES-1:0][7:0]  grant_completion;
  logic [SOURCES-1:0]       grant_ack_mark;

  // Counter events
  logic       count_accepted;
  logic       count_behind;
  logic       count_outside;
  logic       count_duplicate;
  logic       count_error;
  logic       count_malformed;
  logic       count_overflow;
  logic [1:0] count_issued;

  frame_input u_frame_input (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .scan_enable           (scan_enable),
    .frame_valid           (frame_valid),
    .frame_first           (frame_first),
    .frame_last            (frame_last),
    .frame_error           (frame_error),
    .frame_data            (frame_data),
    .open_request          (open_request),
    .close_request         (close_request),
    .base_write            (base_write),
    .base_value            (base_value),
    .slot_release_valid    (slot_release_valid),
    .slot_release_slot     (slot_release_slot),
    .slot_release_advance  (slot_release_advance),
    .frame_drop_valid      (frame_drop_valid),
    .frame_drop_slot       (frame_drop_slot),
    .write_valid           (write_valid),
    .write_bank            (write_bank),
    .write_address         (write_address),
    .write_bank_busy_next  (write_bank_busy_next),
    .beat_valid            (beat_valid),
    .beat_first            (beat_first),
    .beat_last             (beat_last),
    .beat_error            (beat_error),
    .beat_cut              (beat_cut),
    .beat_index            (beat_index),
    .beat_slot             (beat_slot),
    .beat_first_bank       (beat_first_bank),
    .beat_data             (beat_data),
    .source_open           (source_open),
    .source_base           (source_base),
    .slot_received         (slot_received),
    .ack_mark              (frame_ack_mark),
    .count_accepted        (count_accepted),
    .count_behind          (count_behind),
    .count_outside         (count_outside),
    .count_duplicate       (count_duplicate),
    .count_error           (count_error)
  );

  boundary_tracker #(
    .STARTS_PER_BEAT (STARTS_PER_BEAT)
  ) u_boundary_tracker (
    .clock                   (core_clock),
    .reset                   (core_reset),
    .scan_enable             (scan_enable),
    .beat_valid              (beat_valid),
    .beat_first              (beat_first),
    .beat_last               (beat_last),
    .beat_error              (beat_error),
    .beat_cut                (beat_cut),
    .beat_index              (beat_index),
    .beat_slot               (beat_slot),
    .beat_first_bank         (beat_first_bank),
    .beat_data               (beat_data),
    .descriptor_write_valid  (descriptor_write_valid),
    .descriptor_write_slot   (descriptor_write_slot),
    .descriptor_write_index  (descriptor_write_index),
    .descriptor_write_data   (descriptor_write_data),
    .frame_done_valid        (frame_done_valid),
    .frame_done_slot         (frame_done_slot),
    .frame_done_tlps         (frame_done_tlps),
    .frame_done_classes      (frame_done_classes),
    .frame_done_first_bank   (frame_done_first_bank),
    .frame_drop_valid        (frame_drop_valid),
    .frame_drop_slot         (frame_drop_slot),
    .count_malformed         (count_malformed),
    .count_overflow          (count_overflow)
  );

  reorder_buffer u_reorder_buffer (
    .clock          (core_clock),
    .scan_enable    (scan_enable),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (beat_data),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  descriptor_store u_descriptor_store (
    .clock          (core_clock),
    .scan_enable    (scan_enable),
    .write_valid    (descriptor_write_valid),
    .write_slot     (descriptor_write_slot),
    .write_index    (descriptor_write_index),
    .write_data     (descriptor_write_data),
    .read_enable    (descriptor_read_enable),
    .read_address   (descriptor_read_address),
    .read_data      (descriptor_read_data)
  );

  release_engine u_release_engine (
    .clock                   (core_clock),
    .reset                   (core_reset),
    .scan_enable             (scan_enable),
    .frame_done_valid        (frame_done_valid),
    .frame_done_slot         (frame_done_slot),
    .frame_done_tlps         (frame_done_tlps),
    .frame_done_classes      (frame_done_classes),
    .frame_done_first_bank   (frame_done_first_bank),
    .open_request            (open_request),
    .close_request           (close_request),
    .base_write              (base_write),
    .base_value              (base_value),
    .descriptor_read_enable  (descriptor_read_enable),
    .descriptor_read_address (descriptor_read_address),
    .descriptor_read_data    (descriptor_read_data),
    .queue_room              (queue_room),
    .release_valid           (release_valid),
    .release_class           (release_class),
    .release_second          (release_second),
    .release_entry           (release_entry),
    .tlp_done_valid          (tlp_done_valid),
    .tlp_done_slot           (tlp_done_slot),
    .slot_release_valid      (slot_release_valid),
    .slot_release_slot       (slot_release_slot),
    .slot_release_advance    (slot_release_advance)
  );

  ordering_engine u_ordering_engine (
    .clock              (core_clock),
    .reset              (core_reset),
    .scan_enable        (scan_enable),
    .release_valid      (release_valid),
    .release_class      (release_class),
    .release_second     (release_second),
    .release_entry      (release_entry),
    .queue_room         (queue_room),
    .credit_posted      (credit_posted),
    .credit_nonposted   (credit_nonposted),
    .credit_completion  (credit_completion),
    .credit_ready       (credit_ready),
    .credit_count       (credit_count),
    .open_request       (open_request),
    .source_open        (source_open),
    .source_empty       (source_empty),
    .grant_nonposted    (grant_nonposted),
    .grant_completion   (grant_completion),
    .grant_ack_mark     (grant_ack_mark),
    .request_valid      (request_valid),
    .request_class      (request_class),
    .request_entry      (request_entry),
    .request_ready      (request_ready),
    .count_issued       (count_issued)
  );

  issue_realigner u_issue_realigner (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .scan_enable           (scan_enable),
    .request_valid         (request_valid),
    .request_class         (request_class),
    .request_entry         (request_entry),
    .request_ready         (request_ready),
    .write_bank_busy_next  (write_bank_busy_next),
    .read_valid            (read_valid),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .read_data             (read_data),
    .tlp_done_valid        (tlp_done_valid),
    .tlp_done_slot         (tlp_done_slot),
    .issue_valid           (issue_valid),
    .issue_start           (issue_start),
    .issue_end             (issue_end),
    .issue_class           (issue_class),
    .issue_data            (issue_data)
  );

  ack_crossing u_ack_crossing (
    .core_clock            (core_clock),
    .core_reset            (core_reset),
    .txf_reset_in_core     (txf_reset_in_core),
    .source_open           (source_open),
    .source_base           (source_base),
    .grant_nonposted       (grant_nonposted),
    .grant_completion      (grant_completion),
    .ack_mark              (frame_ack_mark | grant_ack_mark),
    .txf_clock             (txf_clock),
    .txf_reset             (txf_reset),
    .core_reset_in_txf     (core_reset_in_txf),
    .ack_valid             (ack_valid),
    .ack_source            (ack_source),
    .ack_sequence          (ack_sequence),
    .ack_nonposted_grant   (ack_nonposted_grant),
    .ack_completion_grant  (ack_completion_grant)
  );

  register_port u_register_port (
    .clock             (core_clock),
    .reset             (core_reset),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_acknowledge   (reg_acknowledge),
    .reg_read_data     (reg_read_data),
    .open_request      (open_request),
    .close_request     (close_request),
    .base_write        (base_write),
    .base_value        (base_value),
    .source_open       (source_open),
    .source_base       (source_base),
    .slot_received     (slot_received),
    .source_empty      (source_empty),
    .grant_nonposted   (grant_nonposted),
    .grant_completion  (grant_completion),
    .credit_ready      (credit_ready),
    .credit_count      (credit_count),
    .count_accepted    (count_accepted),
    .count_behind      (count_behind),
    .count_outside     (count_outside),
    .count_duplicate   (count_duplicate),
    .count_error       (count_error),
    .count_malformed   (count_malformed),
    .count_overflow    (count_overflow),
    .count_issued      (count_issued)
  );

  // A source is empty when none of its four slots holds a frame
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      source_empty[source] = ~|slot_received[source*4 +: 4];
    end
  end

endmodule
