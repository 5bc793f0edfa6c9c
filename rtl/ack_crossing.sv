// Acknowledgement crossing. Marks are kept per source in the core domain and
// coalesce there, so one entry carries the latest base and grants of a source.
// Each cycle the first marked open source in rotating order is written into an
// eight-entry asynchronous FIFO, whose Gray pointers cross through two-flop
// synchronizers and whose entries are read out on txf_clk.
module ack_crossing
  import rx_deaggregator_pkg::*;
(
  // Core side
  input  logic                     core_clock,
  input  logic                     core_reset,
  input  logic                     txf_reset_in_core,
  input  logic [SOURCES-1:0]       source_open,
  input  logic [SOURCES-1:0][15:0] source_base,
  input  logic [SOURCES-1:0][7:0]  grant_nonposted,
  input  logic [SOURCES-1:0][7:0]  grant_completion,
  input  logic [SOURCES-1:0]       ack_mark,

  // Transmit framer side
  input  logic        txf_clock,
  input  logic        txf_reset,
  input  logic        core_reset_in_txf,
  output logic        ack_valid,
  output logic [2:0]  ack_source,
  output logic [15:0] ack_sequence,
  output logic [7:0]  ack_nonposted_grant,
  output logic [7:0]  ack_completion_grant
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [2:0]  source;
    logic [15:0] sequence_number;
    logic [7:0]  nonposted_grant;
    logic [7:0]  completion_grant;
  } ack_t;

  // Core side
  logic                 core_side_reset;
  logic [SOURCES-1:0]   dirty;
  logic                 txf_reset_seen;
  logic                 txf_reset_ended;
  logic [SOURCES-1:0]   candidate;
  logic [2:0]           last_source;
  logic                 pick_valid;
  logic [2:0]           pick_source;
  logic                 fifo_full;
  logic                 fifo_write;
  ack_t [DEPTH-1:0]     storage;
  logic [3:0]           write_pointer;
  logic [3:0]           write_pointer_next;
  logic [3:0]           write_gray;
  logic [3:0]           read_gray_in_core;

  // Transmit framer side
  logic       txf_side_reset;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_in_txf;
  logic       fifo_empty;
  ack_t       head;

  // Both halves of the FIFO stay in reset while either domain is in reset
  assign core_side_reset = core_reset || txf_reset_in_core;
  assign txf_side_reset = txf_reset || core_reset_in_txf;

  // Marks, cleared by the core reset alone
  assign txf_reset_ended = txf_reset_seen && !txf_reset_in_core;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      txf_reset_seen <= 1'b0;
      dirty <= '0;
    end else begin
      txf_reset_seen <= txf_reset_in_core;
      for (int source = 0; source < SOURCES; source++) begin
        if (ack_mark[source] || (txf_reset_ended && source_open[source])) begin
          dirty[source] <= 1'b1;
        end else if (fifo_write && pick_source == 3'(source)) begin
          dirty[source] <= 1'b0;
        end
      end
    end
  end

  // Rotating pick, starting after the source written last
  assign candidate = dirty & source_open;

  always_comb begin
    pick_valid = 1'b0;
    pick_source = last_source;
    for (int step = 1; step <= SOURCES; step++) begin
      logic [2:0] source;
      source = last_source + 3'(step);
      if (!pick_valid && candidate[source]) begin
        pick_valid = 1'b1;
        pick_source = source;
      end
    end
  end

  // Full when the write pointer is a whole lap ahead of the synchronized read pointer
  assign fifo_full = write_gray == {~read_gray_in_core[3:2], read_gray_in_core[1:0]};
  assign fifo_write = !core_side_reset && pick_valid && !fifo_full;
  assign write_pointer_next = write_pointer + 4'(fifo_write);

  always_ff @(posedge core_clock) begin
    if (core_side_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      last_source <= '0;
    end else if (fifo_write) begin
      last_source <= pick_source;
    end
  end

  // Latest values at the moment of writing
  always_ff @(posedge core_clock) begin
    if (fifo_write) begin
      storage[write_pointer[2:0]].source <= pick_source;
      storage[write_pointer[2:0]].sequence_number <= source_base[pick_source] - 16'd1;
      storage[write_pointer[2:0]].nonposted_grant <= grant_nonposted[pick_source];
      storage[write_pointer[2:0]].completion_grant <= grant_completion[pick_source];
    end
  end

  // Pointer crossings
  synchronizer #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clock    (txf_clock),
    .data_in  (write_gray),
    .data_out (write_gray_in_txf)
  );

  synchronizer #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clock    (core_clock),
    .data_in  (read_gray),
    .data_out (read_gray_in_core)
  );

  // Transmit framer side, one entry per txf_clk cycle. The entry under the
  // read pointer was written before its Gray write pointer crossed, so it is
  // stable when sampled here.
  assign fifo_empty = read_gray == write_gray_in_txf;
  assign read_pointer_next = read_pointer + 4'(!fifo_empty);
  assign head = storage[read_pointer[2:0]];

  always_ff @(posedge txf_clock) begin
    if (txf_side_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      ack_valid <= 1'b0;
      ack_source <= '0;
      ack_sequence <= '0;
      ack_nonposted_grant <= '0;
      ack_completion_grant <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      ack_valid <= !fifo_empty;
      ack_source <= fifo_empty ? 3'd0 : head.source;
      ack_sequence <= fifo_empty ? 16'd0 : head.sequence_number;
      ack_nonposted_grant <= fifo_empty ? 8'd0 : head.nonposted_grant;
      ack_completion_grant <= fifo_empty ? 8'd0 : head.completion_grant;
    end
  end

endmodule
