// Request crossbar. Every bank runs its own round-robin arbiter over the four port heads that name it, and the
// winner goes straight into the bank's queue. A fill or replay from the pending table takes the bank's input bus
// instead, so no new request is granted to that bank in the same cycle. The table only offers a side push to a
// bank whose side register is known to be free, so the push never waits.
module dir_req_xbar
  import dir_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [PORTS-1:0]                head_valid,
  input  logic [PORTS-1:0][2:0]           head_bank,
  input  logic [PORTS-1:0][REQ_W-1:0]     head_data,
  input  logic [PORTS-1:0]                next_valid,
  input  logic [PORTS-1:0][2:0]           next_bank,
  input  logic [PORTS-1:0][REQ_W-1:0]     next_data,
  input  logic [BANKS-1:0]                queue_space,
  input  logic                            side_valid,
  input  logic [2:0]                      side_bank,
  input  logic                            side_fill,
  input  logic [SET_W-1:0]                side_set,
  input  logic [TAG_W-1:0]                side_tag,
  input  logic [1:0]                      side_op,
  input  logic [HOST_W-1:0]               side_host,
  input  logic [1:0]                      side_port,
  input  logic [1:0]                      side_summary,
  output logic [PORTS-1:0]                head_pop,
  output logic [PORTS-1:0]                next_pop,
  output logic [BANKS-1:0]                new_push,
  output logic [BANKS-1:0][RTAG_W-1:0]    new_rtag,
  output logic [BANKS-1:0]                side_push,
  output logic [BANKS-1:0]                in_valid,
  output logic [BANKS-1:0][1:0]           in_kind,
  output logic [BANKS-1:0][SET_W-1:0]     in_set,
  output logic [BANKS-1:0][TAG_W-1:0]     in_tag,
  output logic [BANKS-1:0][1:0]           in_op,
  output logic [BANKS-1:0][HOST_W-1:0]    in_host,
  output logic [BANKS-1:0][1:0]           in_port,
  output logic [BANKS-1:0][1:0]           in_summary
);

  // fields of both entries of each port, the older one first
  logic [PORTS-1:0][1:0][REQ_W-1:0]  entry_data;
  logic [PORTS-1:0][1:0][SET_W-1:0]  entry_set;
  logic [PORTS-1:0][1:0][TAG_W-1:0]  entry_tag;
  logic [PORTS-1:0][1:0][1:0]        entry_op;
  logic [PORTS-1:0][1:0][HOST_W-1:0] entry_host;
  logic [PORTS-1:0][1:0][RTAG_W-1:0] entry_rtag;

  logic [PORTS-1:0][SET_W-1:0]   older_set;
  logic [PORTS-1:0][SET_W-1:0]   younger_set;
  logic [PORTS-1:0][TAG_W-1:0]   older_tag;
  logic [PORTS-1:0][TAG_W-1:0]   younger_tag;
  logic [PORTS-1:0][1:0]         older_op;
  logic [PORTS-1:0][1:0]         younger_op;
  logic [PORTS-1:0][HOST_W-1:0]  older_host;
  logic [PORTS-1:0][HOST_W-1:0]  younger_host;
  logic [PORTS-1:0][RTAG_W-1:0]  older_rtag;
  logic [PORTS-1:0][RTAG_W-1:0]  younger_rtag;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign entry_data[p][0] = head_data[p];
    assign entry_data[p][1] = next_data[p];
    assign older_set[p]   = entry_set[p][0];
    assign younger_set[p] = entry_set[p][1];
    assign older_tag[p]   = entry_tag[p][0];
    assign younger_tag[p] = entry_tag[p][1];
    assign older_op[p]   = entry_op[p][0];
    assign younger_op[p] = entry_op[p][1];
    assign older_host[p]   = entry_host[p][0];
    assign younger_host[p] = entry_host[p][1];
    assign older_rtag[p]   = entry_rtag[p][0];
    assign younger_rtag[p] = entry_rtag[p][1];

    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic [3:0] opcode;

      assign opcode           = entry_data[p][k][19:16];
      assign entry_set[p][k]  = entry_data[p][k][30:23];
      assign entry_tag[p][k]  = entry_data[p][k][59:31];
      assign entry_host[p][k] = entry_data[p][k][15:12];
      assign entry_rtag[p][k] = entry_data[p][k][11:0];

      // Unknown opcodes travel as op 3 and are answered as rejected.
      assign entry_op[p][k] = (opcode == OP_READ_SHARED || opcode == OP_READ_OWN || opcode == OP_EVICT) ?
                              opcode[1:0] : 2'd3;
    end
  end

  // per-bank arbiter and mux
  logic [BANKS-1:0][PORTS-1:0] grant_head;
  logic [BANKS-1:0][PORTS-1:0] grant_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              open;
    logic [PORTS-1:0]  request;
    logic [PORTS-1:0]  take_next;
    logic [PORTS-1:0]  grant;
    logic [1:0]        last;
    logic [SET_W-1:0]  set;
    logic [TAG_W-1:0]  tag;
    logic [1:0]        op;
    logic [HOST_W-1:0] host;
    logic [1:0]        port;
    logic [RTAG_W-1:0] rtag;

    assign side_push[b] = side_valid && side_bank == 3'(b);
    assign open         = queue_space[b] && !side_push[b];

    always_comb begin
      // The younger entry is a candidate only when the older one names another bank, so one bank never
      // takes a port's requests out of order.
      for (int p = 0; p < PORTS; p++) begin
        take_next[p] = !(head_valid[p] && head_bank[p] == 3'(b));
        request[p]   = open && (take_next[p] ? next_valid[p] && next_bank[p] == 3'(b) : 1'b1);
      end
    end

    always_comb begin
      logic [1:0] candidate;
      logic       found;
      grant = '0;
      found = 1'b0;
      for (int k = 1; k <= PORTS; k++) begin
        candidate = last + 2'(k);
        if (!found && request[candidate]) begin
          grant[candidate] = 1'b1;
          found            = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= '0;
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          if (grant[p]) begin
            last <= 2'(p);
          end
        end
      end
    end

    always_comb begin
      set  = '0;
      tag  = '0;
      op   = '0;
      host = '0;
      port = '0;
      rtag = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) begin
          set  = set | (take_next[p] ? younger_set[p] : older_set[p]);
          tag  = tag | (take_next[p] ? younger_tag[p] : older_tag[p]);
          op   = op | (take_next[p] ? younger_op[p] : older_op[p]);
          host = host | (take_next[p] ? younger_host[p] : older_host[p]);
          port = port | 2'(p);
          rtag = rtag | (take_next[p] ? younger_rtag[p] : older_rtag[p]);
        end
      end
    end

    assign grant_head[b] = grant & ~take_next;
    assign grant_next[b] = grant & take_next;
    assign new_push[b]   = |grant;
    assign new_rtag[b]   = rtag;
    assign in_valid[b]   = side_push[b] || new_push[b];
    assign in_kind[b]    = side_push[b] ? (side_fill ? 2'd1 : 2'd2) : 2'd0;
    assign in_set[b]     = side_push[b] ? side_set : set;
    assign in_tag[b]     = side_push[b] ? side_tag : tag;
    assign in_op[b]      = side_push[b] ? side_op : op;
    assign in_host[b]    = side_push[b] ? side_host : host;
    assign in_port[b]    = side_push[b] ? side_port : port;
    assign in_summary[b] = side_summary;
  end

  always_comb begin
    head_pop = '0;
    next_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_pop = head_pop | grant_head[b];
      next_pop = next_pop | grant_next[b];
    end
  end

endmodule
