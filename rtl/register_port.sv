// Register port. The request passes a two-flop synchronizer. Direction, address
// and data are held by the controller, so they are captured once the
// synchronized request is seen, and the access is made from those registers in
// the following cycle. The acknowledge then stays high with the read data until
// the synchronized request falls.
module register_port
  import rx_deaggregator_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // Asynchronous handshake
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,

  // Source control, one-cycle pulses per source
  output logic [SOURCES-1:0] open_request,
  output logic [SOURCES-1:0] close_request,
  output logic [SOURCES-1:0] base_write,
  output logic [15:0]        base_value,

  // Status
  input  logic [SOURCES-1:0]       source_open,
  input  logic [SOURCES-1:0][15:0] source_base,
  input  logic [SLOTS-1:0]         slot_received,
  input  logic [SOURCES-1:0]       source_empty,
  input  logic [SOURCES-1:0][7:0]  grant_nonposted,
  input  logic [SOURCES-1:0][7:0]  grant_completion,
  input  logic                     credit_ready,
  input  logic [2:0][7:0]          credit_count,

  // Counter events
  input  logic        count_accepted,
  input  logic        count_behind,
  input  logic        count_outside,
  input  logic        count_duplicate,
  input  logic        count_error,
  input  logic        count_malformed,
  input  logic        count_overflow,
  input  logic [1:0]  count_issued
);

  localparam logic [31:0] IDENTITY = 32'h5258_4431;
  localparam int COUNTERS = 8;

  logic        request_seen;
  logic        access;
  logic        captured_write;
  logic [15:0] captured_address;
  logic [31:0] captured_data;

  logic                      identity_hit;
  logic                      status_hit;
  logic                      source_area;
  logic [2:0]                source;
  logic                      control_hit;
  logic                      base_hit;
  logic                      source_status_hit;
  logic                      counter_hit;
  logic [2:0]                counter_index;
  logic [31:0]               read_value;
  logic [SOURCES-1:0]        source_select;
  logic [SOURCES-1:0]        source_write;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][1:0]  counter_event;
  logic [COUNTERS-1:0]       counter_write;

  synchronizer u_request_sync (
    .clock    (clock),
    .data_in  (reg_request),
    .data_out (request_seen)
  );

  // Handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      access <= 1'b0;
      reg_acknowledge <= 1'b0;
    end else begin
      access <= request_seen && !access && !reg_acknowledge;
      reg_acknowledge <= access || (reg_acknowledge && request_seen);
    end
  end

  // The controller holds these while the request is high
  always_ff @(posedge clock) begin
    if (request_seen && !access && !reg_acknowledge) begin
      captured_write <= reg_write;
      captured_address <= reg_address;
      captured_data <= reg_write_data;
    end
  end

  // Address decode
  assign identity_hit = captured_address == 16'h0000;
  assign status_hit = captured_address == 16'h0004;
  assign source_area = captured_address[15:7] == 9'h002;
  assign source = captured_address[6:4];
  assign control_hit = source_area && captured_address[3:0] == 4'h0;
  assign base_hit = source_area && captured_address[3:0] == 4'h4;
  assign source_status_hit = source_area && captured_address[3:0] == 4'h8;
  assign counter_hit = captured_address[15:5] == 11'h010 && captured_address[1:0] == 2'd0;
  assign counter_index = captured_address[4:2];

  always_comb begin
    for (int index = 0; index < SOURCES; index++) begin
      source_select[index] = source == 3'(index);
      source_write[index] = access && captured_write && source_select[index];
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (identity_hit) begin
      read_value = IDENTITY;
    end
    if (status_hit) begin
      read_value = {credit_count[2], credit_count[1], credit_count[0], 7'd0, credit_ready};
    end
    if (control_hit) begin
      read_value = {31'd0, source_open[source]};
    end
    if (base_hit) begin
      read_value = {16'd0, source_base[source]};
    end
    if (source_status_hit) begin
      read_value = {grant_completion[source], grant_nonposted[source], 8'd0, slot_received[source*4 +: 4], 2'd0, source_empty[source], source_open[source]};
    end
    if (counter_hit) begin
      read_value = counter[counter_index];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reg_read_data <= '0;
    end else if (access) begin
      reg_read_data <= read_value;
    end
  end

  // Source control pulses. An open or a base write needs a closed and empty source.
  always_ff @(posedge clock) begin
    if (reset) begin
      open_request <= '0;
      close_request <= '0;
      base_write <= '0;
    end else begin
      open_request <= source_write & {SOURCES{control_hit && captured_data[0]}} & ~source_open & source_empty;
      close_request <= source_write & {SOURCES{control_hit && !captured_data[0]}} & source_open;
      base_write <= source_write & {SOURCES{base_hit}} & ~source_open & source_empty;
    end
  end

  // Stable from the access until the next capture, so it needs no register of its own
  assign base_value = captured_data[15:0];

  // A counter write loads the written value plus the event of the same cycle
  assign counter_event[0] = {1'b0, count_accepted};
  assign counter_event[1] = {1'b0, count_behind};
  assign counter_event[2] = {1'b0, count_outside};
  assign counter_event[3] = {1'b0, count_duplicate};
  assign counter_event[4] = {1'b0, count_error};
  assign counter_event[5] = {1'b0, count_malformed};
  assign counter_event[6] = {1'b0, count_overflow};
  assign counter_event[7] = count_issued;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_write[index] = access && captured_write && counter_hit && counter_index == 3'(index);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_write[index] || counter_event[index] != 2'd0) begin
          counter[index] <= (counter_write[index] ? captured_data : counter[index]) + 32'(counter_event[index]);
        end
      end
    end
  end

endmodule
