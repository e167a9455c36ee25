// Dagupan-DIR shared sizes, field positions and encodings
package dir_pkg;

  // sizes
  localparam int PORTS      = 4;
  localparam int BANKS      = 8;
  localparam int WAYS       = 4;
  localparam int SETS       = 256;
  localparam int HOSTS      = 16;
  localparam int LINE_W     = 40;
  localparam int TAG_W      = 29;
  localparam int SET_W      = 8;
  localparam int HOST_W     = 4;
  localparam int RTAG_W     = 12;
  localparam int OP_W       = 4;
  localparam int SHARER_W   = 14;
  localparam int MC_CREDITS = 8;
  localparam int SCAN_CHAINS = 17;

  // request port fields
  localparam int REQ_W   = 60;
  localparam int RSP_W   = 24;
  localparam int SNP_W   = 64;
  localparam int MCREQ_W = 48;
  localparam int MCRSP_W = 8;
  localparam int PASS_W  = 576;

  // request opcodes
  localparam logic [3:0] OP_READ_SHARED = 4'd0;
  localparam logic [3:0] OP_READ_OWN    = 4'd1;
  localparam logic [3:0] OP_EVICT       = 4'd2;

  // snoop opcodes
  localparam logic [3:0] SNP_INVALIDATE = 4'd0;
  localparam logic [3:0] SNP_DOWNGRADE  = 4'd1;

  // response status: {grant[1:0], miss, error}
  localparam logic [1:0] GRANT_SHARED = 2'd0;
  localparam logic [1:0] GRANT_OWN    = 2'd1;
  localparam logic [1:0] GRANT_EVICT  = 2'd2;
  localparam logic [1:0] GRANT_REJECT = 2'd3;

  // directory way state
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_SHARED  = 2'd1;
  localparam logic [1:0] ST_OWNED   = 2'd2;

  // in-memory directory summary
  localparam logic [1:0] SUM_NONE   = 2'd0;
  localparam logic [1:0] SUM_SHARED = 2'd1;
  localparam logic [1:0] SUM_OWNED  = 2'd2;

  // bank number of a line: low three bits folded with bits 39:3
  function automatic logic [2:0] bank_of(input logic [LINE_W-1:0] line);
    logic [2:0] fold;
    fold = line[2:0];
    for (int i = 3; i < LINE_W; i += 3) begin
      fold[0] ^= line[i];
      if (i + 1 < LINE_W) fold[1] ^= line[i+1];
      if (i + 2 < LINE_W) fold[2] ^= line[i+2];
    end
    return fold;
  endfunction

  // low three line bits from bank, set and tag
  function automatic logic [2:0] low_bits(input logic [2:0] bank, input logic [SET_W-1:0] set,
                                          input logic [TAG_W-1:0] tag);
    logic [LINE_W-1:0] upper;
    upper = {tag, set, 3'b000};
    return bank ^ bank_of(upper);
  endfunction

endpackage
