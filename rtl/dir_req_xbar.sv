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

  // port fields
  logic [PORTS-1:0][SET_W-1:0]  port_set;
  logic [PORTS-1:0][TAG_W-1:0]  port_tag;
  logic [PORTS-1:0][1:0]        port_op;
  logic [PORTS-1:0][HOST_W-1:0] port_host;
  logic [PORTS-1:0][RTAG_W-1:0] port_rtag;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [3:0] opcode;

    assign opcode       = head_data[p][19:16];
    assign port_set[p]  = head_data[p][30:23];
    assign port_tag[p]  = head_data[p][59:31];
    assign port_host[p] = head_data[p][15:12];
    assign port_rtag[p] = head_data[p][11:0];

    // Unknown opcodes travel as op 3 and are answered as rejected.
    assign port_op[p] = (opcode == OP_READ_SHARED || opcode == OP_READ_OWN || opcode == OP_EVICT) ?
                        opcode[1:0] : 2'd3;
  end

  // per-bank arbiter and mux
  logic [BANKS-1:0][PORTS-1:0] grant_all;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              open;
    logic [PORTS-1:0]  request;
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
      for (int p = 0; p < PORTS; p++) begin
        request[p] = head_valid[p] && head_bank[p] == 3'(b) && open;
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
          set  = set | port_set[p];
          tag  = tag | port_tag[p];
          op   = op | port_op[p];
          host = host | port_host[p];
          port = port | 2'(p);
          rtag = rtag | port_rtag[p];
        end
      end
    end

    assign grant_all[b]  = grant;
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
    for (int b = 0; b < BANKS; b++) begin
      head_pop = head_pop | grant_all[b];
    end
  end

endmodule
