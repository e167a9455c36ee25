// Spine of the slice. It holds the request crossbar, a lane per bank with the copies of the bank's lookups and
// the pending-table decision, the pending table with the memory link, the response slots with their pick for each
// egress port, and the snoop generator. Banks exchange only short result fields with it, and every response,
// snoop and memory request is formed here from the copies.
module dir_spine
  import dir_pkg::*;
#(
  parameter int PT_ENTRIES = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            hosts_clean,

  // request ports
  input  logic [PORTS-1:0]                head_valid,
  input  logic [PORTS-1:0][2:0]           head_bank,
  input  logic [PORTS-1:0][REQ_W-1:0]     head_data,
  output logic [PORTS-1:0]                head_pop,
  input  logic [PORTS-1:0]                next_valid,
  input  logic [PORTS-1:0][2:0]           next_bank,
  input  logic [PORTS-1:0][REQ_W-1:0]     next_data,
  output logic [PORTS-1:0]                next_pop,

  // banks
  input  logic [BANKS-1:0]                queue_space,
  input  logic [BANKS-1:0][1:0]           queue_slot,
  input  logic [BANKS-1:0]                side_busy,
  input  logic [BANKS-1:0]                read_valid,
  input  logic [BANKS-1:0]                read_side,
  input  logic [BANKS-1:0][1:0]           read_slot,
  input  logic [BANKS-1:0]                update_valid,
  input  logic [BANKS-1:0]                update_hit,
  input  logic [BANKS-1:0]                update_tag_error,
  input  logic [BANKS-1:0]                update_sharer_error,
  input  logic [BANKS-1:0]                update_no_way,
  input  logic [BANKS-1:0][HOSTS-1:0]     update_snoop_mask,
  input  logic [BANKS-1:0]                update_snoop_op,
  input  logic [BANKS-1:0]                update_victim_valid,
  input  logic [BANKS-1:0][TAG_W-1:0]     update_victim_tag,
  input  logic [BANKS-1:0][1:0]           update_victim_summary,
  output logic [BANKS-1:0]                in_valid,
  output logic [BANKS-1:0][1:0]           in_kind,
  output logic [BANKS-1:0][SET_W-1:0]     in_set,
  output logic [BANKS-1:0][TAG_W-1:0]     in_tag,
  output logic [BANKS-1:0][1:0]           in_op,
  output logic [BANKS-1:0][HOST_W-1:0]    in_host,
  output logic [BANKS-1:0][1:0]           in_port,
  output logic [BANKS-1:0][1:0]           in_summary,
  output logic [BANKS-1:0]                decide_commit,
  output logic [BANKS-1:0]                decide_suppress,
  output logic [BANKS-1:0][PORTS-1:0]     response_busy,
  output logic [BANKS-1:0]                snoop_busy,
  output logic [BANKS-1:0]                snoop_half,

  // egress
  input  logic [PORTS-1:0]                response_space,
  input  logic                            snoop_space,
  output logic [PORTS-1:0]                response_push,
  output logic [PORTS-1:0][RSP_W-1:0]     response_data,
  output logic                            snoop_push,
  output logic [SNP_W-1:0]                snoop_data,

  // memory link
  input  logic                            mc_req_credit,
  input  logic                            mc_rsp_valid,
  input  logic [MCRSP_W-1:0]              mc_rsp_data,
  output logic                            mc_req_valid,
  output logic [MCREQ_W-1:0]              mc_req_data,

  // status and events
  output logic [4:0]                      pt_occupancy,
  output logic [BANKS-1:0]                event_lookup,
  output logic [BANKS-1:0]                event_hit,
  output logic [BANKS-1:0]                event_miss,
  output logic [BANKS-1:0]                event_hold,
  output logic [BANKS-1:0]                event_retry,
  output logic [BANKS-1:0]                event_eviction,
  output logic                            event_snoop,
  output logic [BANKS-1:0]                event_parity,
  output logic                            log_parity_valid,
  output logic                            log_parity_sharer,
  output logic [2:0]                      log_parity_bank,
  output logic [SET_W-1:0]                log_parity_set,
  output logic                            event_memory_error,
  output logic                            log_memory_unexpected,
  output logic [4:0]                      log_memory_entry
);

  // crossbar
  logic                         offer_valid;
  logic [2:0]                   offer_bank;
  logic                         offer_fill;
  logic [4:0]                   offer_entry;
  logic [SET_W-1:0]             offer_set;
  logic [TAG_W-1:0]             offer_tag;
  logic [RTAG_W-1:0]            offer_rtag;
  logic [HOST_W-1:0]            offer_host;
  logic [1:0]                   offer_port;
  logic [1:0]                   offer_op;
  logic [1:0]                   offer_summary;
  logic                         offer_error;
  logic [BANKS-1:0]             new_push;
  logic [BANKS-1:0][RTAG_W-1:0] new_rtag;
  logic [BANKS-1:0]             side_push;

  dir_req_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_data    (head_data),
    .next_valid   (next_valid),
    .next_bank    (next_bank),
    .next_data    (next_data),
    .queue_space  (queue_space),
    .side_valid   (offer_valid),
    .side_bank    (offer_bank),
    .side_fill    (offer_fill),
    .side_set     (offer_set),
    .side_tag     (offer_tag),
    .side_op      (offer_op),
    .side_host    (offer_host),
    .side_port    (offer_port),
    .side_summary (offer_summary),
    .head_pop     (head_pop),
    .next_pop     (next_pop),
    .new_push     (new_push),
    .new_rtag     (new_rtag),
    .side_push    (side_push),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .in_set       (in_set),
    .in_tag       (in_tag),
    .in_op        (in_op),
    .in_host      (in_host),
    .in_port      (in_port),
    .in_summary   (in_summary)
  );

  // lanes
  logic [BANKS-1:0]                   match_any;
  logic [BANKS-1:0]                   open_any;
  logic [BANKS-1:0]                   spare_valid;
  logic [BANKS-1:0][SET_W-1:0]        lookup_set;
  logic [BANKS-1:0][TAG_W-1:0]        lookup_tag;
  logic [BANKS-1:0][RTAG_W-1:0]       lookup_rtag;
  logic [BANKS-1:0][HOST_W-1:0]       lookup_host;
  logic [BANKS-1:0][1:0]              lookup_port;
  logic [BANKS-1:0][1:0]              lookup_op;
  logic [BANKS-1:0][4:0]              read_entry;
  logic [BANKS-1:0]                   stage_queue;
  logic [BANKS-1:0]                   stage_fill;
  logic [BANKS-1:0][SET_W-1:0]        stage_set;
  logic [BANKS-1:0][TAG_W-1:0]        stage_tag;
  logic [BANKS-1:0][HOST_W-1:0]       stage_host;
  logic [BANKS-1:0][RTAG_W-1:0]       stage_rtag;
  logic [BANKS-1:0]                   alloc;
  logic [BANKS-1:0]                   alloc_read;
  logic [BANKS-1:0]                   side_held;
  logic [BANKS-1:0]                   side_read;
  logic [BANKS-1:0]                   side_write;
  logic [BANKS-1:0]                   side_free;
  logic [BANKS-1:0]                   side_victim;
  logic [BANKS-1:0][1:0]              side_summary;
  logic [BANKS-1:0]                   snoop_write;
  logic [BANKS-1:0][PORTS-1:0]        response_pop;
  logic [BANKS-1:0][PORTS-1:0]        response_valid;
  logic [BANKS-1:0][PORTS-1:0][RSP_W-1:0] response_word;
  logic [BANKS-1:0]                   parity;
  logic [BANKS-1:0]                   parity_sharer;

  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    dir_spine_lane u_lane (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .new_push              (new_push[b]),
      .queue_slot            (queue_slot[b]),
      .new_set               (in_set[b]),
      .new_tag               (in_tag[b]),
      .new_rtag              (new_rtag[b]),
      .new_host              (in_host[b]),
      .new_port              (in_port[b]),
      .new_op                (in_op[b]),
      .side_push             (side_push[b]),
      .side_fill             (offer_fill),
      .side_error            (offer_error),
      .side_entry            (offer_entry),
      .side_set              (offer_set),
      .side_tag              (offer_tag),
      .side_rtag             (offer_rtag),
      .side_host             (offer_host),
      .side_port             (offer_port),
      .side_op               (offer_op),
      .read_valid            (read_valid[b]),
      .read_side             (read_side[b]),
      .read_slot             (read_slot[b]),
      .update_valid          (update_valid[b]),
      .update_hit            (update_hit[b]),
      .update_tag_error      (update_tag_error[b]),
      .update_sharer_error   (update_sharer_error[b]),
      .update_no_way         (update_no_way[b]),
      .update_snoop_mask     (update_snoop_mask[b]),
      .update_victim_valid   (update_victim_valid[b]),
      .update_victim_tag     (update_victim_tag[b]),
      .update_victim_summary (update_victim_summary[b]),
      .decide_commit         (decide_commit[b]),
      .decide_suppress       (decide_suppress[b]),
      .match_any             (match_any[b]),
      .open_any              (open_any[b]),
      .spare_valid           (spare_valid[b]),
      .lookup_set            (lookup_set[b]),
      .lookup_tag            (lookup_tag[b]),
      .lookup_rtag           (lookup_rtag[b]),
      .lookup_host           (lookup_host[b]),
      .lookup_port           (lookup_port[b]),
      .lookup_op             (lookup_op[b]),
      .read_entry            (read_entry[b]),
      .stage_queue           (stage_queue[b]),
      .stage_fill            (stage_fill[b]),
      .alloc                 (alloc[b]),
      .alloc_read            (alloc_read[b]),
      .side_held             (side_held[b]),
      .side_read             (side_read[b]),
      .side_write            (side_write[b]),
      .side_free             (side_free[b]),
      .side_victim           (side_victim[b]),
      .side_summary          (side_summary[b]),
      .response_pop          (response_pop[b]),
      .response_valid        (response_valid[b]),
      .response_word         (response_word[b]),
      .snoop_write           (snoop_write[b]),
      .stage_set             (stage_set[b]),
      .stage_tag             (stage_tag[b]),
      .stage_host            (stage_host[b]),
      .stage_rtag            (stage_rtag[b]),
      .parity                (parity[b]),
      .parity_sharer         (parity_sharer[b]),
      .event_lookup          (event_lookup[b]),
      .event_hit             (event_hit[b]),
      .event_miss            (event_miss[b]),
      .event_hold            (event_hold[b]),
      .event_retry           (event_retry[b]),
      .event_eviction        (event_eviction[b]),
      .event_parity          (event_parity[b])
    );
  end

  assign response_busy = response_valid;

  // pending table
  dir_pending_table #(
    .ENTRIES (PT_ENTRIES)
  ) u_table (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .hosts_clean           (hosts_clean),
    .side_busy             (side_busy),
    .lookup_set            (lookup_set),
    .lookup_tag            (lookup_tag),
    .lookup_rtag           (lookup_rtag),
    .lookup_host           (lookup_host),
    .lookup_port           (lookup_port),
    .lookup_op             (lookup_op),
    .read_valid            (read_valid),
    .read_side             (read_side),
    .read_entry            (read_entry),
    .stage_queue           (stage_queue),
    .stage_fill            (stage_fill),
    .alloc                 (alloc),
    .retry                 (decide_suppress),
    .alloc_read            (alloc_read),
    .side_held             (side_held),
    .side_read             (side_read),
    .side_write            (side_write),
    .side_free             (side_free),
    .side_victim           (side_victim),
    .side_summary          (side_summary),
    .match_any             (match_any),
    .open_any              (open_any),
    .spare_valid           (spare_valid),
    .offer_valid           (offer_valid),
    .offer_bank            (offer_bank),
    .offer_fill            (offer_fill),
    .offer_entry           (offer_entry),
    .offer_set             (offer_set),
    .offer_tag             (offer_tag),
    .offer_rtag            (offer_rtag),
    .offer_host            (offer_host),
    .offer_port            (offer_port),
    .offer_op              (offer_op),
    .offer_summary         (offer_summary),
    .offer_error           (offer_error),
    .mc_req_credit         (mc_req_credit),
    .mc_rsp_valid          (mc_rsp_valid),
    .mc_rsp_data           (mc_rsp_data),
    .mc_req_valid          (mc_req_valid),
    .mc_req_data           (mc_req_data),
    .pt_occupancy          (pt_occupancy),
    .event_memory_error    (event_memory_error),
    .log_memory_unexpected (log_memory_unexpected),
    .log_memory_entry      (log_memory_entry)
  );

  // response pick, round robin over the banks for each port
  for (genvar p = 0; p < PORTS; p++) begin : g_egress
    logic [BANKS-1:0]            valid;
    logic [BANKS-1:0]            pick;
    logic [BANKS-1:0][RSP_W-1:0] words;
    logic [RSP_W-1:0]            data;
    logic [2:0]                  last;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign valid[b]           = response_valid[b][p];
      assign words[b]           = response_word[b][p];
      assign response_pop[b][p] = pick[b] && response_space[p];
    end

    always_comb begin
      logic       found;
      logic [2:0] candidate;
      pick  = '0;
      found = 1'b0;
      for (int k = 1; k <= BANKS; k++) begin
        candidate = last + 3'(k);
        if (!found && valid[candidate]) begin
          pick[candidate] = 1'b1;
          found           = 1'b1;
        end
      end
    end

    always_comb begin
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (pick[b]) begin
          data = data | words[b];
        end
      end
    end

    assign response_data[p] = data;
    assign response_push[p] = |valid && response_space[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= '0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          if (pick[b] && response_space[p]) begin
            last <= 3'(b);
          end
        end
      end
    end
  end

  // snoops
  dir_snoop_gen u_snoop (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (snoop_write),
    .write_set   (stage_set),
    .write_tag   (stage_tag),
    .write_host  (stage_host),
    .write_rtag  (stage_rtag),
    .write_op    (update_snoop_op),
    .write_mask  (update_snoop_mask),
    .snoop_space (snoop_space),
    .snoop_busy  (snoop_busy),
    .snoop_half  (snoop_half),
    .snoop_push  (snoop_push),
    .snoop_data  (snoop_data)
  );

  // event registers
  logic             parity_found;
  logic             parity_sharer_first;
  logic [2:0]       parity_bank;
  logic [SET_W-1:0] parity_set;

  always_comb begin
    parity_found        = 1'b0;
    parity_sharer_first = 1'b0;
    parity_bank         = '0;
    parity_set          = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (parity[b]) begin
        parity_found        = 1'b1;
        parity_sharer_first = parity_sharer[b];
        parity_bank         = 3'(b);
        parity_set          = stage_set[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_snoop       <= 1'b0;
      log_parity_valid  <= 1'b0;
      log_parity_sharer <= 1'b0;
      log_parity_bank   <= '0;
      log_parity_set    <= '0;
    end else begin
      event_snoop       <= snoop_push;
      log_parity_valid  <= parity_found;
      log_parity_sharer <= parity_sharer_first;
      log_parity_bank   <= parity_bank;
      log_parity_set    <= parity_set;
    end
  end

endmodule
