// ============================================================================
// sue_pkg.sv
// Shared sizes and index mapping
// ============================================================================

package sue_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES             = 8;
  localparam int BANKS             = 8;
  localparam int INDEX_BITS        = 14;
  localparam int LOCAL_BITS        = 11;
  localparam int VALUE_BITS        = 32;
  localparam int ROW_BITS          = 8;
  localparam int TABLE_MACROS      = 4;
  localparam int QUEUE_DEPTH       = 64;
  localparam int QUEUE_ADDR_BITS   = 6;
  localparam int COMBINER_ENTRIES  = 24;
  localparam int DRAIN_ROWS        = 1024;

  // ---------------------------------------------------------------- partition timing
  localparam int BANK_READ_LATENCY = 4;
  localparam int IDLE_SETTLE       = 6;
  localparam int BIST_DRAIN        = 16;

  // ---------------------------------------------------------------- constants
  localparam logic [31:0] FP32_QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] ENGINE_ID      = 32'h5355_4501;

  // ---------------------------------------------------------------- index mapping
  function automatic logic [2:0] bank_of(input logic [INDEX_BITS-1:0] index);
    return index[2:0] ^ index[5:3] ^ index[8:6] ^ index[11:9] ^ {1'b0, index[13:12]};
  endfunction

  function automatic logic [LOCAL_BITS-1:0] local_of(input logic [INDEX_BITS-1:0] index);
    return index[13:3];
  endfunction

  function automatic logic [1:0] macro_of(input logic [LOCAL_BITS-1:0] local_index);
    return local_index[2:1] ^ local_index[4:3] ^ local_index[6:5];
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [LOCAL_BITS-1:0] local_index);
    return local_index[10:3];
  endfunction

  function automatic logic half_of(input logic [LOCAL_BITS-1:0] local_index);
    return local_index[0];
  endfunction

endpackage
