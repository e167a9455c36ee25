// Dagupan-DIR coherence directory slice
module dagupan_dir
  import dir_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  // request ports
  input  logic                   req0_valid,
  input  logic [REQ_W-1:0]       req0_data,
  output logic                   req0_ready,
  input  logic                   req1_valid,
  input  logic [REQ_W-1:0]       req1_data,
  output logic                   req1_ready,
  input  logic                   req2_valid,
  input  logic [REQ_W-1:0]       req2_data,
  output logic                   req2_ready,
  input  logic                   req3_valid,
  input  logic [REQ_W-1:0]       req3_data,
  output logic                   req3_ready,

  // response ports
  output logic                   rsp0_valid,
  output logic [RSP_W-1:0]       rsp0_data,
  input  logic                   rsp0_ready,
  output logic                   rsp1_valid,
  output logic [RSP_W-1:0]       rsp1_data,
  input  logic                   rsp1_ready,
  output logic                   rsp2_valid,
  output logic [RSP_W-1:0]       rsp2_data,
  input  logic                   rsp2_ready,
  output logic                   rsp3_valid,
  output logic [RSP_W-1:0]       rsp3_data,
  input  logic                   rsp3_ready,

  // snoop port
  output logic                   snp_valid,
  output logic [SNP_W-1:0]       snp_data,
  input  logic                   snp_ready,

  // memory controller link
  output logic                   mc_req_valid,
  output logic [MCREQ_W-1:0]     mc_req_data,
  input  logic                   mc_req_credit,
  input  logic                   mc_rsp_valid,
  input  logic [MCRSP_W-1:0]     mc_rsp_data,

  // passing bus
  input  logic [PASS_W-1:0]      pass_in,
  output logic [PASS_W-1:0]      pass_out,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // scan, stitched after placement
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PT_ENTRIES = 8;

  logic                              core_reset_n;
  logic                              fabric_reset_n;
  logic                              accept;
  logic                              all_init_done;

  // ingress to spine
  logic [PORTS-1:0]                  head_valid;
  logic [PORTS-1:0][2:0]             head_bank;
  logic [PORTS-1:0][REQ_W-1:0]       head_data;
  logic [PORTS-1:0]                  head_pop;
  logic [PORTS-1:0]                  next_valid;
  logic [PORTS-1:0][2:0]             next_bank;
  logic [PORTS-1:0][REQ_W-1:0]       next_data;
  logic [PORTS-1:0]                  next_pop;

  // spine to banks
  logic [BANKS-1:0]                  in_valid;
  logic [BANKS-1:0][1:0]             in_kind;
  logic [BANKS-1:0][SET_W-1:0]       in_set;
  logic [BANKS-1:0][TAG_W-1:0]       in_tag;
  logic [BANKS-1:0][1:0]             in_op;
  logic [BANKS-1:0][HOST_W-1:0]      in_host;
  logic [BANKS-1:0][1:0]             in_port;
  logic [BANKS-1:0][1:0]             in_summary;
  logic [BANKS-1:0]                  decide_commit;
  logic [BANKS-1:0]                  decide_suppress;
  logic [BANKS-1:0][PORTS-1:0]       response_busy;
  logic [BANKS-1:0]                  snoop_busy;
  logic [BANKS-1:0]                  snoop_half;

  // banks to spine
  logic [BANKS-1:0]                  queue_space;
  logic [BANKS-1:0][1:0]             queue_slot;
  logic [BANKS-1:0]                  side_busy;
  logic [BANKS-1:0]                  read_valid;
  logic [BANKS-1:0]                  read_side;
  logic [BANKS-1:0][1:0]             read_slot;
  logic [BANKS-1:0]                  update_valid;
  logic [BANKS-1:0]                  update_hit;
  logic [BANKS-1:0]                  update_tag_error;
  logic [BANKS-1:0]                  update_sharer_error;
  logic [BANKS-1:0]                  update_no_way;
  logic [BANKS-1:0][HOSTS-1:0]       update_snoop_mask;
  logic [BANKS-1:0]                  update_snoop_op;
  logic [BANKS-1:0]                  update_victim_valid;
  logic [BANKS-1:0][TAG_W-1:0]       update_victim_tag;
  logic [BANKS-1:0][1:0]             update_victim_summary;
  logic [BANKS-1:0]                  init_done;

  // egress
  logic [PORTS-1:0]                  response_space;
  logic [PORTS-1:0]                  response_push;
  logic [PORTS-1:0][RSP_W-1:0]       response_data;
  logic                              snoop_space;
  logic                              snoop_push;
  logic [SNP_W-1:0]                  snoop_data;

  // registers
  logic [4:0]                        pt_occupancy;
  logic [BANKS-1:0]                  event_lookup;
  logic [BANKS-1:0]                  event_hit;
  logic [BANKS-1:0]                  event_miss;
  logic [BANKS-1:0]                  event_hold;
  logic [BANKS-1:0]                  event_retry;
  logic [BANKS-1:0]                  event_eviction;
  logic                              event_snoop;
  logic [BANKS-1:0]                  event_parity;
  logic                              log_parity_valid;
  logic                              log_parity_sharer;
  logic [2:0]                        log_parity_bank;
  logic [SET_W-1:0]                  log_parity_set;
  logic                              event_memory_error;
  logic                              log_memory_unexpected;
  logic [4:0]                        log_memory_entry;
  logic                              enable;
  logic                              hosts_clean;
  logic                              bridge_request;
  logic                              bridge_write;
  logic [9:0]                        bridge_address;
  logic [31:0]                       bridge_write_data;
  logic                              bridge_acknowledge;
  logic [31:0]                       bridge_read_data;
  logic                              bridge_error;

  assign scan_out = '0;

  // resets
  dir_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  dir_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .reset_pin_n (fabric_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (fabric_reset_n)
  );

  // request ports
  assign all_init_done = &init_done;
  assign accept        = enable & all_init_done;

  dir_ingress u_ingress0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .accept     (accept),
    .req_valid  (req0_valid),
    .req_data   (req0_data),
    .head_pop   (head_pop[0]),
    .next_pop   (next_pop[0]),
    .req_ready  (req0_ready),
    .head_valid (head_valid[0]),
    .head_bank  (head_bank[0]),
    .head_data  (head_data[0]),
    .next_valid (next_valid[0]),
    .next_bank  (next_bank[0]),
    .next_data  (next_data[0])
  );

  dir_ingress u_ingress1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .accept     (accept),
    .req_valid  (req1_valid),
    .req_data   (req1_data),
    .head_pop   (head_pop[1]),
    .next_pop   (next_pop[1]),
    .req_ready  (req1_ready),
    .head_valid (head_valid[1]),
    .head_bank  (head_bank[1]),
    .head_data  (head_data[1]),
    .next_valid (next_valid[1]),
    .next_bank  (next_bank[1]),
    .next_data  (next_data[1])
  );

  dir_ingress u_ingress2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .accept     (accept),
    .req_valid  (req2_valid),
    .req_data   (req2_data),
    .head_pop   (head_pop[2]),
    .next_pop   (next_pop[2]),
    .req_ready  (req2_ready),
    .head_valid (head_valid[2]),
    .head_bank  (head_bank[2]),
    .head_data  (head_data[2]),
    .next_valid (next_valid[2]),
    .next_bank  (next_bank[2]),
    .next_data  (next_data[2])
  );

  dir_ingress u_ingress3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .accept     (accept),
    .req_valid  (req3_valid),
    .req_data   (req3_data),
    .head_pop   (head_pop[3]),
    .next_pop   (next_pop[3]),
    .req_ready  (req3_ready),
    .head_valid (head_valid[3]),
    .head_bank  (head_bank[3]),
    .head_data  (head_data[3]),
    .next_valid (next_valid[3]),
    .next_bank  (next_bank[3]),
    .next_data  (next_data[3])
  );

  // spine
  dir_spine #(
    .PT_ENTRIES (PT_ENTRIES)
  ) u_spine (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .hosts_clean           (hosts_clean),
    .head_valid            (head_valid),
    .head_bank             (head_bank),
    .head_data             (head_data),
    .next_valid            (next_valid),
    .next_bank             (next_bank),
    .next_data             (next_data),
    .queue_space           (queue_space),
    .queue_slot            (queue_slot),
    .side_busy             (side_busy),
    .read_valid            (read_valid),
    .read_side             (read_side),
    .read_slot             (read_slot),
    .update_valid          (update_valid),
    .update_hit            (update_hit),
    .update_tag_error      (update_tag_error),
    .update_sharer_error   (update_sharer_error),
    .update_no_way         (update_no_way),
    .update_snoop_mask     (update_snoop_mask),
    .update_snoop_op       (update_snoop_op),
    .update_victim_valid   (update_victim_valid),
    .update_victim_tag     (update_victim_tag),
    .update_victim_summary (update_victim_summary),
    .response_space        (response_space),
    .snoop_space           (snoop_space),
    .mc_req_credit         (mc_req_credit),
    .mc_rsp_valid          (mc_rsp_valid),
    .mc_rsp_data           (mc_rsp_data),
    .head_pop              (head_pop),
    .next_pop              (next_pop),
    .in_valid              (in_valid),
    .in_kind               (in_kind),
    .in_set                (in_set),
    .in_tag                (in_tag),
    .in_op                 (in_op),
    .in_host               (in_host),
    .in_port               (in_port),
    .in_summary            (in_summary),
    .decide_commit         (decide_commit),
    .decide_suppress       (decide_suppress),
    .response_busy         (response_busy),
    .snoop_busy            (snoop_busy),
    .snoop_half            (snoop_half),
    .response_push         (response_push),
    .response_data         (response_data),
    .snoop_push            (snoop_push),
    .snoop_data            (snoop_data),
    .mc_req_valid          (mc_req_valid),
    .mc_req_data           (mc_req_data),
    .pt_occupancy          (pt_occupancy),
    .event_lookup          (event_lookup),
    .event_hit             (event_hit),
    .event_miss            (event_miss),
    .event_hold            (event_hold),
    .event_retry           (event_retry),
    .event_eviction        (event_eviction),
    .event_snoop           (event_snoop),
    .event_parity          (event_parity),
    .log_parity_valid      (log_parity_valid),
    .log_parity_sharer     (log_parity_sharer),
    .log_parity_bank       (log_parity_bank),
    .log_parity_set        (log_parity_set),
    .event_memory_error    (event_memory_error),
    .log_memory_unexpected (log_memory_unexpected),
    .log_memory_entry      (log_memory_entry)
  );

  // banks
  dir_bank u_bank0 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid[0]),
    .in_kind               (in_kind[0]),
    .in_set                (in_set[0]),
    .in_tag                (in_tag[0]),
    .in_op                 (in_op[0]),
    .in_host               (in_host[0]),
    .in_port               (in_port[0]),
    .in_summary            (in_summary[0]),
    .decide_commit         (decide_commit[0]),
    .decide_suppress       (decide_suppress[0]),
    .response_busy         (response_busy[0]),
    .snoop_busy            (snoop_busy[0]),
    .snoop_half            (snoop_half[0]),
    .queue_space           (queue_space[0]),
    .queue_slot            (queue_slot[0]),
    .side_busy             (side_busy[0]),
    .read_valid            (read_valid[0]),
    .read_side             (read_side[0]),
    .read_slot             (read_slot[0]),
    .update_valid          (update_valid[0]),
    .update_hit            (update_hit[0]),
    .update_tag_error      (update_tag_error[0]),
    .update_sharer_error   (update_sharer_error[0]),
    .update_no_way         (update_no_way[0]),
    .update_snoop_mask     (update_snoop_mask[0]),
    .update_snoop_op       (update_snoop_op[0]),
    .update_victim_valid   (update_victim_valid[0]),
    .update_victim_tag     (update_victim_tag[0]),
    .update_victim_summary (update_victim_summary[0]),
    .init_done             (init_done[0])
  );

  dir_bank u_bank1 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid[1]),
    .in_kind               (in_kind[1]),
    .in_set                (in_set[1]),
    .in_tag                (in_tag[1]),
    .in_op                 (in_op[1]),
    .in_host               (in_host[1]),
    .in_port               (in_port[1]),
    .in_summary            (in_summary[1]),
    .decide_commit         (decide_commit[1]),
    .decide_suppress       (decide_suppress[1]),
    .response_busy         (response_busy[1]),
    .snoop_busy            (snoop_busy[1]),
    .snoop_half            (snoop_half[1]),
    .queue_space           (queue_space[1]),
    .queue_slot            (queue_slot[1]),
    .side_busy             (side_busy[1]),
    .read_valid            (read_valid[1]),
    .read_side             (read_side[1]),
    .read_slot             (read_slot[1]),
    .update_valid          (update_valid[1]),
    .update_hit            (update_hit[1]),
    .update_tag_error      (update_tag_error[1]),
    .update_sharer_error   (update_sharer_error[1]),
    .update_no_way         (update_no_way[1]),
    .update_snoop_mask     (update_snoop_mask[1]),
    .update_snoop_op       (update_snoop_op[1]),
    .update_victim_valid   (update_victim_valid[1]),
    .update_victim_tag     (update_victim_tag[1]),
    .update_victim_summary (update_victim_summary[1]),
    .init_done             (init_done[1])
  );

  dir_bank u_bank2 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid[2]),
    .in_kind               (in_kind[2]),
    .in_set                (in_set[2]),
    .in_tag                (in_tag[2]),
    .in_op                 (in_op[2]),
    .in_host               (in_host[2]),
    .in_port               (in_port[2]),
    .in_summary            (in_summary[2]),
    .decide_commit         (decide_commit[2]),
    .decide_suppress       (decide_suppress[2]),
    .response_busy         (response_busy[2]),
    .snoop_busy            (snoop_busy[2]),
    .snoop_half            (snoop_half[2]),
    .queue_space           (queue_space[2]),
    .queue_slot            (queue_slot[2]),
    .side_busy             (side_busy[2]),
    .read_valid            (read_valid[2]),
    .read_side             (read_side[2]),
    .read_slot             (read_slot[2]),
    .update_valid          (update_valid[2]),
    .update_hit            (update_hit[2]),
    .update_tag_error      (update_tag_error[2]),
    .update_sharer_error   (update_sharer_error[2]),
    .update_no_way         (update_no_way[2]),
    .update_snoop_mask     (update_snoop_mask[2]),
    .update_snoop_op       (update_snoop_op[2]),
    .update_victim_valid   (update_victim_valid[2]),
    .update_victim_tag     (update_victim_tag[2]),
    .update_victim_summary (update_victim_summary[2]),
    .init_done             (init_done[2])
  );

  dir_bank u_bank3 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid[3]),
    .in_kind               (in_kind[3]),
    .in_set                (in_set[3]),
    .in_tag                (in_tag[3]),
    .in_op                 (in_op[3]),
    .in_host               (in_host[3]),
    .in_port               (in_port[3]),
    .in_summary            (in_summary[3]),
    .decide_commit         (decide_commit[3]),
    .decide_suppress       (decide_suppress[3]),
    .response_busy         (response_busy[3]),
    .snoop_busy            (snoop_busy[3]),
    .snoop_half            (snoop_half[3]),
    .queue_space           (queue_space[3]),
    .queue_slot            (queue_slot[3]),
    .side_busy             (side_busy[3]),
    .read_valid            (read_valid[3]),
    .read_side             (read_side[3]),
    .read_slot             (read_slot[3]),
    .update_valid          (update_valid[3]),
    .update_hit            (update_hit[3]),
    .update_tag_error      (update_tag_error[3]),
    .update_sharer_error   (update_sharer_error[3]),
    .update_no_way         (update_no_way[3]),
    .update_snoop_mask     (update_snoop_mask[3]),
    .update_snoop_op       (update_snoop_op[3]),
    .update_victim_valid   (update_victim_valid[3]),
    .update_victim_tag     (update_victim_tag[3]),
    .update_victim_summary (update_victim_summary[3]),
    .init_done             (init_done[3])
  );

  dir_bank u_bank4 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid[4]),
    .in_kind               (in_kind[4]),
    .in_set                (in_set[4]),
    .in_tag                (in_tag[4]),
    .in_op                 (in_op[4]),
    .in_host               (in_host[4]),
    .in_port               (in_port[4]),
    .in_summary            (in_summary[4]),
    .decide_commit         (decide_commit[4]),
    .decide_suppress       (decide_suppress[4]),
    .response_busy         (response_busy[4]),
    .snoop_busy            (snoop_busy[4]),
    .snoop_half            (snoop_half[4]),
    .queue_space           (queue_space[4]),
    .queue_slot            (queue_slot[4]),
    .side_busy             (side_busy[4]),
    .read_valid            (read_valid[4]),
    .read_side             (read_side[4]),
    .read_slot             (read_slot[4]),
    .update_valid          (update_valid[4]),
    .update_hit            (update_hit[4]),
    .update_tag_error      (update_tag_error[4]),
    .update_sharer_error   (update_sharer_error[4]),
    .update_no_way         (update_no_way[4]),
    .update_snoop_mask     (update_snoop_mask[4]),
    .update_snoop_op       (update_snoop_op[4]),
    .update_victim_valid   (update_victim_valid[4]),
    .update_victim_tag     (update_victim_tag[4]),
    .update_victim_summary (update_victim_summary[4]),
    .init_done             (init_done[4])
  );

  dir_bank u_bank5 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid[5]),
    .in_kind               (in_kind[5]),
    .in_set                (in_set[5]),
    .in_tag                (in_tag[5]),
    .in_op                 (in_op[5]),
    .in_host               (in_host[5]),
    .in_port               (in_port[5]),
    .in_summary            (in_summary[5]),
    .decide_commit         (decide_commit[5]),
    .decide_suppress       (decide_suppress[5]),
    .response_busy         (response_busy[5]),
    .snoop_busy            (snoop_busy[5]),
    .snoop_half            (snoop_half[5]),
    .queue_space           (queue_space[5]),
    .queue_slot            (queue_slot[5]),
    .side_busy             (side_busy[5]),
    .read_valid            (read_valid[5]),
    .read_side             (read_side[5]),
    .read_slot             (read_slot[5]),
    .update_valid          (update_valid[5]),
    .update_hit            (update_hit[5]),
    .update_tag_error      (update_tag_error[5]),
    .update_sharer_error   (update_sharer_error[5]),
    .update_no_way         (update_no_way[5]),
    .update_snoop_mask     (update_snoop_mask[5]),
    .update_snoop_op       (update_snoop_op[5]),
    .update_victim_valid   (update_victim_valid[5]),
    .update_victim_tag     (update_victim_tag[5]),
    .update_victim_summary (update_victim_summary[5]),
    .init_done             (init_done[5])
  );

  dir_bank u_bank6 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid[6]),
    .in_kind               (in_kind[6]),
    .in_set                (in_set[6]),
    .in_tag                (in_tag[6]),
    .in_op                 (in_op[6]),
    .in_host               (in_host[6]),
    .in_port               (in_port[6]),
    .in_summary            (in_summary[6]),
    .decide_commit         (decide_commit[6]),
    .decide_suppress       (decide_suppress[6]),
    .response_busy         (response_busy[6]),
    .snoop_busy            (snoop_busy[6]),
    .snoop_half            (snoop_half[6]),
    .queue_space           (queue_space[6]),
    .queue_slot            (queue_slot[6]),
    .side_busy             (side_busy[6]),
    .read_valid            (read_valid[6]),
    .read_side             (read_side[6]),
    .read_slot             (read_slot[6]),
    .update_valid          (update_valid[6]),
    .update_hit            (update_hit[6]),
    .update_tag_error      (update_tag_error[6]),
    .update_sharer_error   (update_sharer_error[6]),
    .update_no_way         (update_no_way[6]),
    .update_snoop_mask     (update_snoop_mask[6]),
    .update_snoop_op       (update_snoop_op[6]),
    .update_victim_valid   (update_victim_valid[6]),
    .update_victim_tag     (update_victim_tag[6]),
    .update_victim_summary (update_victim_summary[6]),
    .init_done             (init_done[6])
  );

  dir_bank u_bank7 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_valid              (in_valid[7]),
    .in_kind               (in_kind[7]),
    .in_set                (in_set[7]),
    .in_tag                (in_tag[7]),
    .in_op                 (in_op[7]),
    .in_host               (in_host[7]),
    .in_port               (in_port[7]),
    .in_summary            (in_summary[7]),
    .decide_commit         (decide_commit[7]),
    .decide_suppress       (decide_suppress[7]),
    .response_busy         (response_busy[7]),
    .snoop_busy            (snoop_busy[7]),
    .snoop_half            (snoop_half[7]),
    .queue_space           (queue_space[7]),
    .queue_slot            (queue_slot[7]),
    .side_busy             (side_busy[7]),
    .read_valid            (read_valid[7]),
    .read_side             (read_side[7]),
    .read_slot             (read_slot[7]),
    .update_valid          (update_valid[7]),
    .update_hit            (update_hit[7]),
    .update_tag_error      (update_tag_error[7]),
    .update_sharer_error   (update_sharer_error[7]),
    .update_no_way         (update_no_way[7]),
    .update_snoop_mask     (update_snoop_mask[7]),
    .update_snoop_op       (update_snoop_op[7]),
    .update_victim_valid   (update_victim_valid[7]),
    .update_victim_tag     (update_victim_tag[7]),
    .update_victim_summary (update_victim_summary[7]),
    .init_done             (init_done[7])
  );

  // response ports
  dir_out_buffer #(
    .WIDTH (RSP_W)
  ) u_response_buffer0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .push      (response_push[0]),
    .push_data (response_data[0]),
    .out_ready (rsp0_ready),
    .space     (response_space[0]),
    .out_valid (rsp0_valid),
    .out_data  (rsp0_data)
  );

  dir_out_buffer #(
    .WIDTH (RSP_W)
  ) u_response_buffer1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .push      (response_push[1]),
    .push_data (response_data[1]),
    .out_ready (rsp1_ready),
    .space     (response_space[1]),
    .out_valid (rsp1_valid),
    .out_data  (rsp1_data)
  );

  dir_out_buffer #(
    .WIDTH (RSP_W)
  ) u_response_buffer2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .push      (response_push[2]),
    .push_data (response_data[2]),
    .out_ready (rsp2_ready),
    .space     (response_space[2]),
    .out_valid (rsp2_valid),
    .out_data  (rsp2_data)
  );

  dir_out_buffer #(
    .WIDTH (RSP_W)
  ) u_response_buffer3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .push      (response_push[3]),
    .push_data (response_data[3]),
    .out_ready (rsp3_ready),
    .space     (response_space[3]),
    .out_valid (rsp3_valid),
    .out_data  (rsp3_data)
  );

  // snoop port
  dir_out_buffer #(
    .WIDTH (SNP_W)
  ) u_snoop_buffer (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .push      (snoop_push),
    .push_data (snoop_data),
    .out_ready (snp_ready),
    .space     (snoop_space),
    .out_valid (snp_valid),
    .out_data  (snp_data)
  );

  // registers
  dir_regfile u_regfile (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .bridge_request        (bridge_request),
    .bridge_write          (bridge_write),
    .bridge_address        (bridge_address),
    .bridge_write_data     (bridge_write_data),
    .init_done             (all_init_done),
    .pt_occupancy          (pt_occupancy),
    .event_lookup          (event_lookup),
    .event_hit             (event_hit),
    .event_miss            (event_miss),
    .event_hold            (event_hold),
    .event_retry           (event_retry),
    .event_eviction        (event_eviction),
    .event_snoop           (event_snoop),
    .event_parity          (event_parity),
    .log_parity_valid      (log_parity_valid),
    .log_parity_sharer     (log_parity_sharer),
    .log_parity_bank       (log_parity_bank),
    .log_parity_set        (log_parity_set),
    .event_memory_error    (event_memory_error),
    .log_memory_unexpected (log_memory_unexpected),
    .log_memory_entry      (log_memory_entry),
    .bridge_acknowledge    (bridge_acknowledge),
    .bridge_read_data      (bridge_read_data),
    .bridge_error          (bridge_error),
    .enable                (enable),
    .hosts_clean           (hosts_clean)
  );

  dir_ahb_slave u_ahb_slave (
    .clk                (fabric_clk),
    .rst_n              (fabric_reset_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .core_reset_active  (!core_reset_n),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data)
  );

  // passing bus
  dir_pass_reg u_pass_reg (
    .clk      (core_clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

endmodule
