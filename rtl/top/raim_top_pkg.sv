// ============================================================================
// raim_top_pkg.sv : sizes and tags of the top
// ============================================================================

package raim_top_pkg;

  import raim_pkg::*;

  // Tables of one port
  localparam int ENTRIES    = 16;
  localparam int SLOTS      = 8;
  localparam int TAGS       = ENTRIES + SLOTS;
  localparam int LOG_DEPTH  = 16;
  localparam int WDQ_DEPTH  = 4;

  // Host share of each port's tables: the scrub keeps one slot, one entry and
  // two log places for itself, which are never credited to the host.
  localparam int HOST_SLOTS      = SLOTS - 1;
  localparam int HOST_ENTRIES    = ENTRIES - 1;
  localparam int HOST_LOG_PLACES = LOG_DEPTH - 2;

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int LOG_BITS   = $clog2(LOG_DEPTH);
  localparam int BEAT_INDEX = $clog2(LINE_BEATS);

  // Read slot kinds
  localparam logic [1:0] KIND_HOST  = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_SCRUB = 2'd2;

  // A request tag names its resource: 0..15 write entry e, 16..23 read slot s.
  function automatic logic [REQ_TAG_BITS-1:0] entry_tag(input logic [ENTRY_BITS-1:0] entry);
    return {1'b0, entry};
  endfunction

  function automatic logic [REQ_TAG_BITS-1:0] slot_tag(input logic [SLOT_BITS-1:0] slot);
    return {2'b10, slot};
  endfunction

endpackage
