// Snoop generator. Each bank has one snoop slot, written by a committed lookup that has targets. The generator
// serves one slot at a time, chosen round robin, and sends one snoop a cycle to its lowest remaining target. The
// next slot is chosen in the cycle of the last snoop, so back-to-back slots leave no gap.
module dir_snoop_gen
  import dir_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [BANKS-1:0]                stage_valid,
  input  logic [BANKS-1:0]                write,
  input  logic [BANKS-1:0][SET_W-1:0]     write_set,
  input  logic [BANKS-1:0][TAG_W-1:0]     write_tag,
  input  logic [BANKS-1:0][HOST_W-1:0]    write_host,
  input  logic [BANKS-1:0][RTAG_W-1:0]    write_rtag,
  input  logic [BANKS-1:0]                write_op,
  input  logic [BANKS-1:0][HOSTS-1:0]     write_mask,
  input  logic                            snoop_space,
  output logic [BANKS-1:0]                snoop_busy,
  output logic                            snoop_push,
  output logic [SNP_W-1:0]                snoop_data
);

  // slots
  logic [BANKS-1:0]               slot_valid;
  logic [BANKS-1:0][SET_W-1:0]    slot_set;
  logic [BANKS-1:0][TAG_W-1:0]    slot_tag;
  logic [BANKS-1:0][HOST_W-1:0]   slot_host;
  logic [BANKS-1:0][RTAG_W-1:0]   slot_rtag;
  logic [BANKS-1:0]               slot_op;
  logic [BANKS-1:0][HOSTS-1:0]    slot_mask;
  logic [BANKS-1:0]               current;
  logic [HOSTS-1:0]               remaining;
  logic [HOSTS-1:0]               target;
  logic                           last;
  logic                           finish;

  assign snoop_busy = slot_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    logic slot_clk;

    // An empty slot takes the fields of every lookup in its bank's update stage, and its valid bit says
    // whether they count.
    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[b] && !slot_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [SET_W-1:0]  entry_set;
    logic [TAG_W-1:0]  entry_tag;
    logic [HOST_W-1:0] entry_host;
    logic [RTAG_W-1:0] entry_rtag;
    logic              entry_op;

    always_ff @(posedge slot_clk) begin
      entry_set  <= write_set[b];
      entry_tag  <= write_tag[b];
      entry_host <= write_host[b];
      entry_rtag <= write_rtag[b];
      entry_op   <= write_op[b];
    end

    assign slot_set[b]  = entry_set;
    assign slot_tag[b]  = entry_tag;
    assign slot_host[b] = entry_host;
    assign slot_rtag[b] = entry_rtag;
    assign slot_op[b]   = entry_op;

    always_ff @(posedge clk) begin
      if (!slot_valid[b]) begin
        slot_mask[b] <= write_mask[b];
      end else if (snoop_push && current[b]) begin
        slot_mask[b] <= remaining & ~target;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[b] <= 1'b0;
      end else if (write[b]) begin
        slot_valid[b] <= 1'b1;
      end else if (finish && current[b]) begin
        slot_valid[b] <= 1'b0;
      end
    end
  end

  // current slot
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
        current_set  = current_set | slot_set[b];
        current_tag  = current_tag | slot_tag[b];
        current_host = current_host | slot_host[b];
        current_rtag = current_rtag | slot_rtag[b];
        current_op   = current_op | slot_op[b];
        remaining    = remaining | slot_mask[b];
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

  // next slot, round robin
  logic [BANKS-1:0] waiting;
  logic [BANKS-1:0] next;
  logic [2:0]       next_bank;
  logic [2:0]       previous;
  logic             choose;

  assign waiting = slot_valid & ~current;
  assign choose  = !(|current) || finish;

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
