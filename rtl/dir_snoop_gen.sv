// Snoop generator. Each bank has a two-entry snoop queue, written by committed lookups that have targets. The
// generator serves one entry at a time, banks in round-robin order and each bank's entries in order, and sends one
// snoop a cycle to the entry's lowest remaining target. The next entry is chosen in the cycle of the last snoop,
// so back-to-back entries leave no gap.
module dir_snoop_gen
  import dir_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [BANKS-1:0]                write,
  input  logic [BANKS-1:0][SET_W-1:0]     write_set,
  input  logic [BANKS-1:0][TAG_W-1:0]     write_tag,
  input  logic [BANKS-1:0][HOST_W-1:0]    write_host,
  input  logic [BANKS-1:0][RTAG_W-1:0]    write_rtag,
  input  logic [BANKS-1:0]                write_op,
  input  logic [BANKS-1:0][HOSTS-1:0]     write_mask,
  input  logic                            snoop_space,
  output logic [BANKS-1:0]                snoop_busy,
  output logic [BANKS-1:0]                snoop_half,
  output logic                            snoop_push,
  output logic [SNP_W-1:0]                snoop_data
);

  // queues
  logic [BANKS-1:0][1:0][SET_W-1:0]  entry_set;
  logic [BANKS-1:0][1:0][TAG_W-1:0]  entry_tag;
  logic [BANKS-1:0][1:0][HOST_W-1:0] entry_host;
  logic [BANKS-1:0][1:0][RTAG_W-1:0] entry_rtag;
  logic [BANKS-1:0][1:0]             entry_op;
  logic [BANKS-1:0][1:0][HOSTS-1:0]  entry_mask;
  logic [BANKS-1:0]                  write_pointer;
  logic [BANKS-1:0]                  read_pointer;
  logic [BANKS-1:0][1:0]             count;
  logic [BANKS-1:0]                  current;
  logic [HOSTS-1:0]                  remaining;
  logic [HOSTS-1:0]                  target;
  logic                              last;
  logic                              finish;

  logic [BANKS-1:0][SET_W-1:0]  first_set;
  logic [BANKS-1:0][SET_W-1:0]  second_set;
  logic [BANKS-1:0][TAG_W-1:0]  first_tag;
  logic [BANKS-1:0][TAG_W-1:0]  second_tag;
  logic [BANKS-1:0][HOST_W-1:0] first_host;
  logic [BANKS-1:0][HOST_W-1:0] second_host;
  logic [BANKS-1:0][RTAG_W-1:0] first_rtag;
  logic [BANKS-1:0][RTAG_W-1:0] second_rtag;
  logic [BANKS-1:0]             first_op;
  logic [BANKS-1:0]             second_op;
  logic [BANKS-1:0][HOSTS-1:0]  first_mask;
  logic [BANKS-1:0][HOSTS-1:0]  second_mask;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    assign snoop_busy[b] = count[b] == 2'd2;
    assign snoop_half[b] = count[b] == 2'd1;
    assign first_set[b]  = entry_set[b][0];
    assign second_set[b] = entry_set[b][1];
    assign first_tag[b]  = entry_tag[b][0];
    assign second_tag[b] = entry_tag[b][1];
    assign first_host[b]  = entry_host[b][0];
    assign second_host[b] = entry_host[b][1];
    assign first_rtag[b]  = entry_rtag[b][0];
    assign second_rtag[b] = entry_rtag[b][1];
    assign first_op[b]  = entry_op[b][0];
    assign second_op[b] = entry_op[b][1];
    assign first_mask[b]  = entry_mask[b][0];
    assign second_mask[b] = entry_mask[b][1];

    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic entry_clk;

      dir_clock_gate u_gate (
        .clk         (clk),
        .enable      (write[b] && write_pointer[b] == 1'(k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [SET_W-1:0]  held_set;
      logic [TAG_W-1:0]  held_tag;
      logic [HOST_W-1:0] held_host;
      logic [RTAG_W-1:0] held_rtag;
      logic              held_op;

      always_ff @(posedge entry_clk) begin
        held_set  <= write_set[b];
        held_tag  <= write_tag[b];
        held_host <= write_host[b];
        held_rtag <= write_rtag[b];
        held_op   <= write_op[b];
      end

      assign entry_set[b][k]  = held_set;
      assign entry_tag[b][k]  = held_tag;
      assign entry_host[b][k] = held_host;
      assign entry_rtag[b][k] = held_rtag;
      assign entry_op[b][k]   = held_op;

      // The mask of the entry being served loses each target as its snoop leaves.
      always_ff @(posedge clk) begin
        if (write[b] && write_pointer[b] == 1'(k)) begin
          entry_mask[b][k] <= write_mask[b];
        end else if (snoop_push && current[b] && read_pointer[b] == 1'(k)) begin
          entry_mask[b][k] <= remaining & ~target;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= 1'b0;
        read_pointer[b]  <= 1'b0;
        count[b]         <= '0;
      end else begin
        if (write[b]) begin
          write_pointer[b] <= !write_pointer[b];
        end
        if (finish && current[b]) begin
          read_pointer[b] <= !read_pointer[b];
        end
        count[b] <= count[b] + 2'(write[b]) - 2'(finish && current[b]);
      end
    end
  end

  // entry being served
  logic [2:0]        current_bank;
  logic [SET_W-1:0]  current_set;
  logic [TAG_W-1:0]  current_tag;
  logic [HOST_W-1:0] current_host;
  logic [RTAG_W-1:0] current_rtag;
  logic              current_op;
  logic [3:0]        target_host;

  always_comb begin
    current_bank = '0;
    current_set  = '0;
    current_tag  = '0;
    current_host = '0;
    current_rtag = '0;
    current_op   = 1'b0;
    remaining    = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (current[b]) begin
        current_bank = current_bank | 3'(b);
        current_set  = current_set | (read_pointer[b] ? second_set[b] : first_set[b]);
        current_tag  = current_tag | (read_pointer[b] ? second_tag[b] : first_tag[b]);
        current_host = current_host | (read_pointer[b] ? second_host[b] : first_host[b]);
        current_rtag = current_rtag | (read_pointer[b] ? second_rtag[b] : first_rtag[b]);
        current_op   = current_op | (read_pointer[b] ? second_op[b] : first_op[b]);
        remaining    = remaining | (read_pointer[b] ? second_mask[b] : first_mask[b]);
      end
    end
  end

  always_comb begin
    logic found;
    target      = '0;
    target_host = '0;
    found       = 1'b0;
    for (int h = 0; h < HOSTS; h++) begin
      if (remaining[h] && !found) begin
        target[h]   = 1'b1;
        target_host = 4'(h);
        found       = 1'b1;
      end
    end
  end

  assign last       = (remaining & ~target) == '0;
  assign snoop_push = |current && snoop_space;
  assign finish     = snoop_push && last;
  assign snoop_data = {current_tag, current_set, low_bits(current_bank, current_set, current_tag), target_host,
                       current_host, current_rtag, 3'b000, current_op};

  // next entry, banks in round-robin order
  logic [BANKS-1:0] waiting;
  logic [BANKS-1:0] next;
  logic [2:0]       next_bank;
  logic [2:0]       previous;
  logic             choose;

  // A bank waits while it holds an entry that is not being served.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      waiting[b] = count[b] == 2'd2 || (count[b] == 2'd1 && !current[b]);
    end
  end

  assign choose = !(|current) || finish;

  always_comb begin
    logic found;
    logic [2:0] candidate;
    next      = '0;
    next_bank = '0;
    found     = 1'b0;
    for (int k = 1; k <= BANKS; k++) begin
      candidate = previous + 3'(k);
      if (!found && waiting[candidate]) begin
        next[candidate] = 1'b1;
        next_bank       = candidate;
        found           = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current  <= '0;
      previous <= '0;
    end else if (choose) begin
      current <= next;
      if (|next) begin
        previous <= next_bank;
      end
    end
  end

endmodule
