package rx_deaggregator_pkg;

  // Sizes
  localparam int SOURCES = 8;
  localparam int SLOTS = 32;
  localparam int TLPS_PER_FRAME = 32;
  localparam int BEATS_PER_FRAME = 16;
  localparam int BEAT_BITS = 1024;
  localparam int UNIT_BITS = 256;
  localparam int SLICE_BITS = 128;
  localparam int SLICES = 8;

  // TLP classes
  localparam logic [1:0] CLASS_POSTED = 2'd0;
  localparam logic [1:0] CLASS_NONPOSTED = 2'd1;
  localparam logic [1:0] CLASS_COMPLETION = 2'd2;

  // Descriptor in the descriptor store
  typedef struct packed {
    logic [17:0] reserved;
    logic [1:0] tlp_class;
    logic [5:0] units;
    logic [5:0] first_unit;
  } descriptor_t;

  // TLP entry in an ordering queue and on the way to the realigner
  typedef struct packed {
    logic [4:0] slot;
    logic first_bank;
    logic [5:0] first_unit;
    logic [5:0] units;
  } tlp_entry_t;

endpackage
