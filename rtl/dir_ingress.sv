// Request port with a two-entry buffer. The bank number is computed on the incoming request and stored with it.
// The crossbar sees both entries, so a request whose bank is busy does not block the younger one behind it when
// that one names another bank. Requests to one bank leave in order, which keeps the order of every line.
// req_ready comes from a flop set from the room the buffer will have in the next cycle, so it never depends on
// req_valid in the same cycle.
module dir_ingress
  import dir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic             req_valid,
  input  logic [REQ_W-1:0] req_data,
  input  logic             head_pop,
  input  logic             next_pop,
  output logic             req_ready,
  output logic             head_valid,
  output logic [2:0]       head_bank,
  output logic [REQ_W-1:0] head_data,
  output logic             next_valid,
  output logic [2:0]       next_bank,
  output logic [REQ_W-1:0] next_data
);

  logic       pushed;
  logic       keep_head;
  logic       keep_next;
  logic [2:0] req_bank;
  logic [1:0] count_next;

  assign req_bank   = bank_of(req_data[REQ_W-1 -: LINE_W]);
  assign pushed     = req_valid & req_ready;
  assign keep_head  = head_valid & !head_pop;
  assign keep_next  = next_valid & !next_pop;
  assign count_next = 2'(keep_head) + 2'(keep_next) + 2'(pushed);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready  <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= keep_head | keep_next | pushed;
      next_valid <= (keep_head & keep_next) | ((keep_head | keep_next) & pushed);
      req_ready  <= accept & (count_next < 2'd2);
    end
  end

  // older entry
  always_ff @(posedge clk) begin
    if (!keep_head) begin
      head_bank <= keep_next ? next_bank : req_bank;
      head_data <= keep_next ? next_data : req_data;
    end
  end

  // younger entry
  always_ff @(posedge clk) begin
    if (!(keep_head & keep_next)) begin
      next_bank <= req_bank;
      next_data <= req_data;
    end
  end

endmodule
