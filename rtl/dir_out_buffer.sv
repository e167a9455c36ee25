// Two-entry output buffer with a registered space flag
module dir_out_buffer #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             out_ready,
  output logic             space,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             load_out;
  logic [WIDTH-1:0] spare_data;

  // A push without space is ignored, because the spare entry loads only
  // while it is empty and the output entry then takes the spare.
  assign load_out = !out_valid | out_ready;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      space     <= 1'b1;
    end else begin
      if (load_out) begin
        out_valid <= !space | push;
      end
      space <= load_out | (space & !push);
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= space ? push_data : spare_data;
    end
    if (space) begin
      spare_data <= push_data;
    end
  end

endmodule
