// The spine's view of one bank. It keeps a copy of every request pushed into the bank's queue slots and side
// register, follows the bank's read and update stages with those copies, and takes the pending-table decision in
// the update cycle. The decision uses only the bank's registered hit and the vectors registered in the read cycle,
// so the path from the bank's result wires to decide_commit and decide_suppress is a few gates. A bank never has
// lookups in its read and update stages in the same cycle, so one lookup bus per bank carries the read copy to the
// table's compare and, in the update cycle, the fields that the table loads into an entry.
module dir_spine_lane
  import dir_pkg::*;
#(
  parameter int ENTRY_W = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // pushes from the crossbar
  input  logic                            new_push,
  input  logic [1:0]                      queue_slot,
  input  logic [SET_W-1:0]                new_set,
  input  logic [TAG_W-1:0]                new_tag,
  input  logic [RTAG_W-1:0]               new_rtag,
  input  logic [HOST_W-1:0]               new_host,
  input  logic [1:0]                      new_port,
  input  logic [1:0]                      new_op,
  input  logic                            side_push,
  input  logic                            side_fill,
  input  logic                            side_error,
  input  logic [ENTRY_W-1:0]              side_entry,
  input  logic [SET_W-1:0]                side_set,
  input  logic [TAG_W-1:0]                side_tag,
  input  logic [RTAG_W-1:0]               side_rtag,
  input  logic [HOST_W-1:0]               side_host,
  input  logic [1:0]                      side_port,
  input  logic [1:0]                      side_op,

  // bank stages
  input  logic                            read_valid,
  input  logic                            read_side,
  input  logic [1:0]                      read_slot,
  input  logic                            update_valid,
  input  logic                            update_hit,
  input  logic                            update_tag_error,
  input  logic                            update_sharer_error,
  input  logic                            update_no_way,
  input  logic [HOSTS-1:0]                update_snoop_mask,
  input  logic                            update_victim_valid,
  input  logic [TAG_W-1:0]                update_victim_tag,
  input  logic [1:0]                      update_victim_summary,
  output logic                            decide_commit,
  output logic                            decide_suppress,

  // pending table
  input  logic                            match_any,
  input  logic                            open_any,
  input  logic                            spare_valid,
  output logic [SET_W-1:0]                lookup_set,
  output logic [TAG_W-1:0]                lookup_tag,
  output logic [RTAG_W-1:0]               lookup_rtag,
  output logic [HOST_W-1:0]               lookup_host,
  output logic [1:0]                      lookup_port,
  output logic [1:0]                      lookup_op,
  output logic [ENTRY_W-1:0]              read_entry,
  output logic                            stage_queue,
  output logic                            stage_fill,
  output logic                            alloc,
  output logic                            alloc_read,
  output logic                            side_held,
  output logic                            side_read,
  output logic                            side_write,
  output logic                            side_free,
  output logic                            side_victim,
  output logic [1:0]                      side_summary,

  // response slots
  input  logic [PORTS-1:0]                response_pop,
  output logic [PORTS-1:0]                response_valid,
  output logic [PORTS-1:0][RSP_W-1:0]     response_word,

  // snoop slot write
  output logic                            snoop_write,
  output logic [SET_W-1:0]                stage_set,
  output logic [TAG_W-1:0]                stage_tag,
  output logic [HOST_W-1:0]               stage_host,
  output logic [RTAG_W-1:0]               stage_rtag,

  // events
  output logic                            parity,
  output logic                            parity_sharer,
  output logic                            event_lookup,
  output logic                            event_hit,
  output logic                            event_miss,
  output logic                            event_hold,
  output logic                            event_retry,
  output logic                            event_eviction,
  output logic                            event_parity
);

  localparam int QUEUE = 3;

  // queue copies
  logic [QUEUE-1:0][SET_W-1:0]  queue_set;
  logic [QUEUE-1:0][TAG_W-1:0]  queue_tag;
  logic [QUEUE-1:0][RTAG_W-1:0] queue_rtag;
  logic [QUEUE-1:0][HOST_W-1:0] queue_host;
  logic [QUEUE-1:0][1:0]        queue_port;
  logic [QUEUE-1:0][1:0]        queue_op;

  for (genvar s = 0; s < QUEUE; s++) begin : g_queue
    logic slot_clk;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (new_push && queue_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [SET_W-1:0]  entry_set;
    logic [TAG_W-1:0]  entry_tag;
    logic [RTAG_W-1:0] entry_rtag;
    logic [HOST_W-1:0] entry_host;
    logic [1:0]        entry_port;
    logic [1:0]        entry_op;

    always_ff @(posedge slot_clk) begin
      entry_set  <= new_set;
      entry_tag  <= new_tag;
      entry_rtag <= new_rtag;
      entry_host <= new_host;
      entry_port <= new_port;
      entry_op   <= new_op;
    end

    assign queue_set[s]  = entry_set;
    assign queue_tag[s]  = entry_tag;
    assign queue_rtag[s] = entry_rtag;
    assign queue_host[s] = entry_host;
    assign queue_port[s] = entry_port;
    assign queue_op[s]   = entry_op;
  end

  // side copy
  logic                copy_clk;
  logic [SET_W-1:0]    copy_set;
  logic [TAG_W-1:0]    copy_tag;
  logic [RTAG_W-1:0]   copy_rtag;
  logic [HOST_W-1:0]   copy_host;
  logic [1:0]          copy_port;
  logic [1:0]          copy_op;
  logic                copy_fill;
  logic                copy_error;
  logic [ENTRY_W-1:0]  copy_entry;

  dir_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (side_push),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_set   <= side_set;
    copy_tag   <= side_tag;
    copy_rtag  <= side_rtag;
    copy_host  <= side_host;
    copy_port  <= side_port;
    copy_op    <= side_op;
    copy_fill  <= side_fill;
    copy_error <= side_error;
    copy_entry <= side_entry;
  end

  assign read_entry = copy_entry;

  // read stage copy
  logic [SET_W-1:0]  read_set;
  logic [TAG_W-1:0]  read_tag;
  logic [RTAG_W-1:0] read_rtag;
  logic [HOST_W-1:0] read_host;
  logic [1:0]        read_port;
  logic [1:0]        read_op;

  always_comb begin
    if (read_side) begin
      read_set  = copy_set;
      read_tag  = copy_tag;
      read_rtag = copy_rtag;
      read_host = copy_host;
      read_port = copy_port;
      read_op   = copy_op;
    end else begin
      read_set  = queue_set[read_slot];
      read_tag  = queue_tag[read_slot];
      read_rtag = queue_rtag[read_slot];
      read_host = queue_host[read_slot];
      read_port = queue_port[read_slot];
      read_op   = queue_op[read_slot];
    end
  end

  // update stage copy
  logic                update_clk;
  logic [SET_W-1:0]    update_set;
  logic [TAG_W-1:0]    update_tag;
  logic [RTAG_W-1:0]   update_rtag;
  logic [HOST_W-1:0]   update_host;
  logic [1:0]          update_port;
  logic [1:0]          update_op;
  logic                update_side;
  logic                update_fill;
  logic                update_error;

  dir_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_set   <= read_set;
    update_tag   <= read_tag;
    update_rtag  <= read_rtag;
    update_host  <= read_host;
    update_port  <= read_port;
    update_op    <= read_op;
    update_side  <= read_side;
    update_fill  <= read_side && copy_fill;
    update_error <= copy_error;
  end

  logic stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
    end
  end

  assign stage_queue = stage_valid && !update_side;
  assign stage_fill  = stage_valid && update_fill;
  assign stage_set   = update_set;
  assign stage_tag   = update_tag;
  assign stage_host  = update_host;
  assign stage_rtag  = update_rtag;

  // lookup bus to the table
  always_comb begin
    if (stage_valid) begin
      lookup_set  = update_set;
      lookup_tag  = (update_fill && update_victim_valid) ? update_victim_tag : update_tag;
      lookup_rtag = update_rtag;
      lookup_host = update_host;
      lookup_port = update_port;
      lookup_op   = update_op;
    end else begin
      lookup_set  = read_set;
      lookup_tag  = read_tag;
      lookup_rtag = read_rtag;
      lookup_host = read_host;
      lookup_port = read_port;
      lookup_op   = read_op;
    end
  end

  // decision
  logic queue_lookup;
  logic fill_lookup;
  logic replay_lookup;
  logic rejected;
  logic evict;
  logic queue_needs;
  logic answered;

  assign queue_lookup  = update_valid && !update_side;
  assign fill_lookup   = update_valid && update_fill;
  assign replay_lookup = update_valid && update_side && !update_fill;
  assign rejected      = update_op == 2'd3;
  assign evict         = update_op == 2'd2;

  // A queue lookup needs an entry when it is held or opens a read.
  assign queue_needs     = !rejected && (match_any || (!update_hit && !evict));
  assign decide_suppress = queue_lookup && queue_needs && !spare_valid;
  assign alloc           = queue_lookup && queue_needs && spare_valid;
  assign alloc_read      = !match_any;

  assign side_held    = replay_lookup && open_any;
  assign side_read    = replay_lookup && !open_any && !update_hit && !evict;
  assign side_write   = fill_lookup && (update_victim_valid || update_no_way);
  assign side_victim  = fill_lookup && update_victim_valid;
  assign side_free    = (replay_lookup && !open_any && (update_hit || evict)) ||
                        (fill_lookup && !update_victim_valid && !update_no_way);
  assign side_summary = update_victim_valid ? update_victim_summary : SUM_OWNED;

  assign decide_commit = fill_lookup ||
                         (update_hit && ((queue_lookup && !rejected && !match_any) || (replay_lookup && !open_any)));
  assign answered      = (queue_lookup && !queue_needs) ||
                         (replay_lookup && !open_any && (update_hit || evict)) ||
                         fill_lookup;

  // response word
  logic [4:0]        snoop_count;
  logic [3:0]        status;
  logic [RSP_W-1:0]  word;

  always_comb begin
    snoop_count = '0;
    for (int h = 0; h < HOSTS; h++) begin
      snoop_count = snoop_count + 5'(update_snoop_mask[h]);
    end
  end

  assign status      = {update_op, update_fill,
                        update_tag_error || update_sharer_error || (update_fill && update_error)};
  assign word        = {update_rtag, update_host, status, decide_commit ? snoop_count[3:0] : 4'd0};
  assign snoop_write = decide_commit && |update_snoop_mask;

  // response slots, one per port
  for (genvar p = 0; p < PORTS; p++) begin : g_response
    logic slot_clk;

    // The bank issues a lookup only while this slot is empty, so loading it for every lookup of the port that
    // reaches the update stage is safe.
    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid && update_port == 2'(p)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [RSP_W-1:0] slot_word;

    always_ff @(posedge slot_clk) begin
      slot_word <= word;
    end

    assign response_word[p] = slot_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_valid[p] <= 1'b0;
      end else if (answered && update_port == 2'(p)) begin
        response_valid[p] <= 1'b1;
      end else if (response_pop[p]) begin
        response_valid[p] <= 1'b0;
      end
    end
  end

  // events
  assign parity        = update_valid && (update_tag_error || update_sharer_error);
  assign parity_sharer = !update_tag_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_lookup   <= 1'b0;
      event_hit      <= 1'b0;
      event_miss     <= 1'b0;
      event_hold     <= 1'b0;
      event_retry    <= 1'b0;
      event_eviction <= 1'b0;
      event_parity   <= 1'b0;
    end else begin
      event_lookup   <= update_valid && !decide_suppress;
      event_hit      <= decide_commit && update_hit && !update_fill;
      event_miss     <= (alloc && alloc_read) || side_read;
      event_hold     <= (alloc && !alloc_read) || side_held;
      event_retry    <= decide_suppress;
      event_eviction <= side_victim;
      event_parity   <= parity;
    end
  end

endmodule
