// Request port with a two-entry skid buffer. The bank number is computed on
// the incoming request and stored with it. req_ready comes from a flop that
// is set from the room the buffer will have in the next cycle, so it never
// depends on req_valid in the same cycle.
module dir_ingress
  import dir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic             req_valid,
  input  logic [REQ_W-1:0] req_data,
  input  logic             head_pop,
  output logic             req_ready,
  output logic             head_valid,
  output logic [2:0]       head_bank,
  output logic [REQ_W-1:0] head_data
);

  logic             pushed;
  logic             load_head;
  logic [2:0]       req_bank;
  logic             spare_valid;
  logic [2:0]       spare_bank;
  logic [REQ_W-1:0] spare_data;

  assign req_bank  = bank_of(req_data[REQ_W-1 -: LINE_W]);
  assign pushed    = req_valid & req_ready;
  assign load_head = !head_valid | head_pop;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready   <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (load_head) begin
        head_valid <= spare_valid | pushed;
      end
      spare_valid <= !load_head & (spare_valid | pushed);
      req_ready   <= accept & (load_head | (!spare_valid & !pushed));
    end
  end

  // head entry
  always_ff @(posedge clk) begin
    if (load_head) begin
      head_bank <= spare_valid ? spare_bank : req_bank;
      head_data <= spare_valid ? spare_data : req_data;
    end
  end

  // spare entry, loaded while it is empty
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_bank <= req_bank;
      spare_data <= req_data;
    end
  end

endmodule
