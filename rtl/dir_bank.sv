// One directory bank. Requests wait in a three-entry queue, fills and replays in a side register, and the issue stage
// sends one of them to the read of both macros. The read stage compares the tags, the update stage builds the new set
// while the spine decides, and a committed lookup writes the set in the write stage. A lookup issues only when its
// write cannot meet another read and its response and snoop slots are free, so it never stalls once issued.
module dir_bank
  import dir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [1:0]             in_kind,
  input  logic [SET_W-1:0]       in_set,
  input  logic [TAG_W-1:0]       in_tag,
  input  logic [1:0]             in_op,
  input  logic [HOST_W-1:0]      in_host,
  input  logic [1:0]             in_port,
  input  logic [1:0]             in_summary,
  input  logic                   decide_commit,
  input  logic                   decide_suppress,
  input  logic [PORTS-1:0]       response_busy,
  input  logic                   snoop_busy,
  input  logic                   snoop_half,
  output logic                   queue_space,
  output logic [1:0]             queue_slot,
  output logic                   side_busy,
  output logic                   read_valid,
  output logic                   read_side,
  output logic [1:0]             read_slot,
  output logic                   update_valid,
  output logic                   update_hit,
  output logic                   update_tag_error,
  output logic                   update_sharer_error,
  output logic                   update_no_way,
  output logic [HOSTS-1:0]       update_snoop_mask,
  output logic                   update_snoop_op,
  output logic                   update_victim_valid,
  output logic [TAG_W-1:0]       update_victim_tag,
  output logic [1:0]             update_victim_summary,
  output logic                   init_done
);

  localparam int QUEUE = 3;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  logic [1:0]  queue_head;
  logic [1:0]  queue_count;
  logic [1:0]  issue_slot;
  logic [1:0]  unissued;
  logic        side_valid;
  logic        issue;
  logic        issue_queue;
  logic        update_side;
  logic [1:0]  update_port;
  logic        update_snoop_possible;
  logic        suppress;
  logic        leave;
  logic        write_commit;
  logic        walking;
  logic [SET_W-1:0] write_set;

  // queue entries
  logic push;
  logic [QUEUE-1:0][SET_W-1:0]  queue_set;
  logic [QUEUE-1:0][TAG_W-1:0]  queue_tag;
  logic [QUEUE-1:0][1:0]        queue_op;
  logic [QUEUE-1:0][HOST_W-1:0] queue_host;
  logic [QUEUE-1:0][1:0]        queue_port;

  assign push = in_valid && in_kind == 2'd0;

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic entry_clk;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && queue_slot == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [SET_W-1:0]  entry_set;
    logic [TAG_W-1:0]  entry_tag;
    logic [1:0]        entry_op;
    logic [HOST_W-1:0] entry_host;
    logic [1:0]        entry_port;

    always_ff @(posedge entry_clk) begin
      entry_set  <= in_set;
      entry_tag  <= in_tag;
      entry_op   <= in_op;
      entry_host <= in_host;
      entry_port <= in_port;
    end

    assign queue_set[i]  = entry_set;
    assign queue_tag[i]  = entry_tag;
    assign queue_op[i]   = entry_op;
    assign queue_host[i] = entry_host;
    assign queue_port[i] = entry_port;
  end

  // queue order
  logic [1:0] count_next;

  assign suppress   = update_valid && !update_side && decide_suppress;
  assign leave      = update_valid && !update_side && !decide_suppress;
  assign count_next = queue_count + 2'(push) - 2'(leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_slot  <= '0;
      queue_head  <= '0;
      queue_count <= '0;
      queue_space <= 1'b0;
      issue_slot  <= '0;
      unissued    <= '0;
    end else begin
      if (push) begin
        queue_slot <= next_slot(queue_slot);
      end
      if (leave) begin
        queue_head <= next_slot(queue_head);
      end
      queue_count <= count_next;
      queue_space <= count_next != 2'(QUEUE);
      // A suppressed lookup is the oldest entry, so every entry goes back to unissued.
      if (suppress) begin
        issue_slot <= queue_head;
        unissued   <= count_next;
      end else begin
        if (issue_queue) begin
          issue_slot <= next_slot(issue_slot);
        end
        unissued <= unissued + 2'(push) - 2'(issue_queue);
      end
    end
  end

  // side register
  logic side_push;
  logic side_clk;
  logic [SET_W-1:0]  side_set;
  logic [TAG_W-1:0]  side_tag;
  logic [1:0]        side_op;
  logic [HOST_W-1:0] side_host;
  logic [1:0]        side_port;
  logic [1:0]        side_summary;
  logic              side_fill;

  assign side_push = in_valid && in_kind != 2'd0;
  assign side_busy = side_valid;

  dir_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (side_push),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_set     <= in_set;
    side_tag     <= in_tag;
    side_op      <= in_op;
    side_host    <= in_host;
    side_port    <= in_port;
    side_summary <= in_summary;
    side_fill    <= in_kind == 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else if (side_push) begin
      side_valid <= 1'b1;
    end else if (issue && side_valid) begin
      side_valid <= 1'b0;
    end
  end

  // issue
  logic [SET_W-1:0]  pick_set;
  logic [TAG_W-1:0]  pick_tag;
  logic [1:0]        pick_op;
  logic [HOST_W-1:0] pick_host;
  logic [1:0]        pick_port;
  logic              pick_valid;
  logic              port_free;
  logic              snoop_free;

  always_comb begin
    if (side_valid) begin
      pick_set  = side_set;
      pick_tag  = side_tag;
      pick_op   = side_op;
      pick_host = side_host;
      pick_port = side_port;
    end else begin
      pick_set  = queue_set[issue_slot];
      pick_tag  = queue_tag[issue_slot];
      pick_op   = queue_op[issue_slot];
      pick_host = queue_host[issue_slot];
      pick_port = queue_port[issue_slot];
    end
  end

  // A lookup issued in the previous cycle holds the read stage, and a committed write in the write stage uses the
  // macros at the next edge, so either one blocks issue.
  assign pick_valid  = side_valid || unissued != 2'd0;
  assign port_free   = !response_busy[pick_port] && !(update_valid && update_port == pick_port);
  assign snoop_free  = !snoop_busy && !(snoop_half && update_snoop_possible);
  assign issue       = pick_valid && init_done && !read_valid && !write_commit && port_free && snoop_free;
  assign issue_queue = issue && !side_valid;

  // read stage fields
  logic              read_clk;
  logic [SET_W-1:0]  read_set;
  logic [TAG_W-1:0]  read_tag;
  logic [1:0]        read_op;
  logic [HOST_W-1:0] read_host;
  logic [1:0]        read_port;
  logic [1:0]        read_summary;
  logic              read_fill;

  dir_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_set     <= pick_set;
    read_tag     <= pick_tag;
    read_op      <= pick_op;
    read_host    <= pick_host;
    read_port    <= pick_port;
    read_summary <= side_summary;
    read_fill    <= side_valid && side_fill;
  end

  // The queue lookup issued in the cycle of a suppress is younger than the suppressed one and is dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue && !(issue_queue && suppress);
    end
  end

  always_ff @(posedge clk) begin
    read_side <= side_valid;
    read_slot <= issue_slot;
  end

  // macros
  logic         write_enable;
  logic         chip_enable;
  logic [7:0]   address;
  logic [127:0] write_tag_words;
  logic [63:0]  write_sharer_words;
  logic [127:0] tag_read_data;
  logic [63:0]  sharer_read_data;

  assign write_enable = write_commit || walking;
  assign chip_enable  = write_enable || issue;
  assign address      = write_enable ? write_set : pick_set;

  dir_tag_ram u_tag_ram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_tag_words),
    .read_data    (tag_read_data)
  );

  dir_sharer_ram u_sharer_ram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_sharer_words),
    .read_data    (sharer_read_data)
  );

  // same-set bypass from the write stage
  logic         bypass;
  logic [127:0] tag_words;
  logic [63:0]  sharer_words;

  assign bypass       = write_commit && write_set == read_set;
  assign tag_words    = bypass ? write_tag_words : tag_read_data;
  assign sharer_words = bypass ? write_sharer_words : sharer_read_data;

  // tag compare and parity
  logic [WAYS-1:0] tag_good;
  logic [WAYS-1:0] sharer_good;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] owned_way;
  logic            lru_good;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_good[w]    = ~^tag_words[32*w +: 32];
      sharer_good[w] = ~^sharer_words[15*w +: 15];
      owned_way[w]   = tag_words[32*w+30];
      hit_way[w]     = tag_good[w] && |tag_words[32*w+29 +: 2] && tag_words[32*w +: TAG_W] == read_tag;
    end
  end

  assign lru_good = ~^sharer_words[63:60];

  // Fill victim: the first free way with good parity, else the pseudo-LRU way if its parity is good, else the lowest
  // good way. It is picked here in the read cycle, so that the update cycle only selects its tag on the way to the
  // spine.
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] free_way;
  logic [2:0]      lru;
  logic [WAYS-1:0] tree_way;
  logic [WAYS-1:0] victim_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = |tag_words[32*w+29 +: 2];
    end
  end

  assign free_way = tag_good & ~way_valid;
  assign lru      = sharer_words[62:60];
  assign tree_way = lru[0] ? (lru[2] ? 4'b1000 : 4'b0100) : (lru[1] ? 4'b0010 : 4'b0001);

  always_comb begin
    if (|free_way) begin
      victim_way = free_way & (~free_way + WAYS'(1));
    end else if (lru_good && |(tree_way & tag_good)) begin
      victim_way = tree_way;
    end else begin
      victim_way = tag_good & (~tag_good + WAYS'(1));
    end
  end

  // Snoop slot promise. We register whether this lookup can produce a snoop, so the next issue does not wait on the
  // update stage's snoop targets.
  logic read_own;
  logic read_summary_owned;
  logic read_tag_error;
  logic snoop_possible;

  assign read_own           = read_op == 2'd1;
  assign read_summary_owned = read_summary[1];
  assign read_tag_error     = ~&tag_good;

  always_comb begin
    if (read_fill) begin
      snoop_possible = read_own ? (|read_summary || read_tag_error) : (read_summary_owned || read_tag_error);
    end else begin
      snoop_possible = read_own ? |hit_way : (read_op == 2'd0 && |(hit_way & owned_way));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid          <= 1'b0;
      update_hit            <= 1'b0;
      update_tag_error      <= 1'b0;
      update_sharer_error   <= 1'b0;
      update_no_way         <= 1'b0;
      update_snoop_possible <= 1'b0;
    end else begin
      update_valid          <= read_valid;
      update_hit            <= read_valid && |hit_way;
      update_tag_error      <= read_valid && read_tag_error;
      update_sharer_error   <= read_valid && |(hit_way & ~sharer_good);
      update_no_way         <= read_valid && read_fill && !(|tag_good);
      update_snoop_possible <= read_valid && snoop_possible;
    end
  end

  // update stage registers
  logic              update_clk;
  logic [127:0]      update_tag_words;
  logic [63:0]       update_sharer_words;
  logic [WAYS-1:0]   update_hit_way;
  logic [WAYS-1:0]   update_tag_good;
  logic [WAYS-1:0]   update_sharer_good;
  logic [WAYS-1:0]   update_victim_way;
  logic [SET_W-1:0]  update_set;
  logic [TAG_W-1:0]  update_tag;
  logic [1:0]        update_op;
  logic [HOST_W-1:0] update_host;
  logic [1:0]        update_summary;
  logic              update_fill;

  dir_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_tag_words    <= tag_words;
    update_sharer_words <= sharer_words;
    update_hit_way      <= hit_way;
    update_tag_good     <= tag_good;
    update_sharer_good  <= sharer_good;
    update_victim_way   <= victim_way;
    update_set          <= read_set;
    update_tag          <= read_tag;
    update_op           <= read_op;
    update_host         <= read_host;
    update_port         <= read_port;
    update_summary      <= read_summary;
    update_fill         <= read_fill;
    update_side         <= read_side;
  end

  // new set and snoops
  logic [127:0]     new_tag_words;
  logic [63:0]      new_sharer_words;
  logic [HOSTS-1:0] snoop_mask;
  logic             victim_valid;

  dir_bank_update u_update (
    .fill             (update_fill),
    .op               (update_op),
    .host             (update_host),
    .summary          (update_summary),
    .tag              (update_tag),
    .tag_words        (update_tag_words),
    .sharer_words     (update_sharer_words),
    .hit_way          (update_hit_way),
    .tag_good         (update_tag_good),
    .sharer_good      (update_sharer_good),
    .victim_way       (update_victim_way),
    .new_tag_words    (new_tag_words),
    .new_sharer_words (new_sharer_words),
    .snoop_mask       (snoop_mask),
    .snoop_op         (update_snoop_op),
    .victim_valid     (victim_valid),
    .victim_tag       (update_victim_tag),
    .victim_summary   (update_victim_summary)
  );

  assign update_snoop_mask   = {HOSTS{update_valid}} & snoop_mask;
  assign update_victim_valid = update_valid && victim_valid;

  // write stage
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_commit <= 1'b0;
    end else begin
      write_commit <= update_valid && decide_commit;
    end
  end

  // The write words are zero through reset and the clearing walk, which writes them to every set.
  dir_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_tag_words    <= '0;
      write_sharer_words <= '0;
    end else begin
      write_tag_words    <= new_tag_words;
      write_sharer_words <= new_sharer_words;
    end
  end

  // clearing walk, counting through the write set register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_set <= '0;
      walking   <= 1'b1;
      init_done <= 1'b0;
    end else if (walking) begin
      write_set <= write_set + 8'd1;
      if (&write_set) begin
        walking   <= 1'b0;
        init_done <= 1'b1;
      end
    end else if (update_valid) begin
      write_set <= update_set;
    end
  end

endmodule
