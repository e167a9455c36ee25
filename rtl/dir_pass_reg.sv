// Passing-bus register stage
module dir_pass_reg
  import dir_pkg::*;
(
  input  logic              clk,
  input  logic [PASS_W-1:0] pass_in,
  output logic [PASS_W-1:0] pass_out
);

  always_ff @(posedge clk) begin
    pass_out <= pass_in;
  end

endmodule
