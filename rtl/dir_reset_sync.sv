// Reset synchronizer, bypassed from the pin in scan mode
module dir_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Plain flops, because the scan flops of the kit have no asynchronous
  // reset. Assertion therefore also needs the clock to run.
  always_ff @(posedge clk) begin
    first_stage  <= reset_pin_n;
    second_stage <= first_stage;
  end

  assign rst_n = scan_mode ? reset_pin_n : second_stage;

endmodule
