`timescale 1ns/1ps

// Four-state reset check: no control output is unknown once the resets end
module dir_xcheck_tb;

  localparam real CORE_PERIOD   = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  REQUESTS      = 4;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic [3:0]   req_valid;
  logic [59:0]  req_data [4];
  wire  [3:0]   req_ready;
  wire  [3:0]   rsp_valid;
  wire  [23:0]  rsp_data [4];
  logic [3:0]   rsp_ready;
  wire          snp_valid;
  wire  [63:0]  snp_data;
  logic         snp_ready;
  wire          mc_req_valid;
  wire  [47:0]  mc_req_data;
  logic         mc_req_credit;
  logic         mc_rsp_valid;
  logic [7:0]   mc_rsp_data;
  logic [575:0] pass_in;
  wire  [575:0] pass_out;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [16:0]  scan_out;

  dagupan_dir dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .req0_valid    (req_valid[0]),
    .req0_data     (req_data[0]),
    .req0_ready    (req_ready[0]),
    .req1_valid    (req_valid[1]),
    .req1_data     (req_data[1]),
    .req1_ready    (req_ready[1]),
    .req2_valid    (req_valid[2]),
    .req2_data     (req_data[2]),
    .req2_ready    (req_ready[2]),
    .req3_valid    (req_valid[3]),
    .req3_data     (req_data[3]),
    .req3_ready    (req_ready[3]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_data     (rsp_data[0]),
    .rsp0_ready    (rsp_ready[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_data     (rsp_data[1]),
    .rsp1_ready    (rsp_ready[1]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_data     (rsp_data[2]),
    .rsp2_ready    (rsp_ready[2]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_data     (rsp_data[3]),
    .rsp3_ready    (rsp_ready[3]),
    .snp_valid     (snp_valid),
    .snp_data      (snp_data),
    .snp_ready     (snp_ready),
    .mc_req_valid  (mc_req_valid),
    .mc_req_data   (mc_req_data),
    .mc_req_credit (mc_req_credit),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_data   (mc_rsp_data),
    .pass_in       (pass_in),
    .pass_out      (pass_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.37);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  int errors = 0;
  int core_cycles = 0;
  int responses = 0;
  bit core_checking = 0;
  bit fabric_checking = 0;

  task automatic report_unknown(input string name);
    errors++;
    if (errors <= 10)
      $display("unknown %s at %0t", name, $realtime);
  endtask

  // control outputs, sampled in the middle of each cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(req_ready))
        report_unknown("reqN_ready");
      if ($isunknown(rsp_valid))
        report_unknown("rspN_valid");
      if ($isunknown(snp_valid))
        report_unknown("snp_valid");
      if ($isunknown(mc_req_valid))
        report_unknown("mc_req_valid");
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp");
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // memory controller: one credit back per request, every answer 20 cycles later
  logic [4:0] pending_entry [$];
  int         pending_due [$];

  always @(posedge core_clk) begin
    mc_req_credit <= 1'b0;
    mc_rsp_valid  <= 1'b0;
    mc_rsp_data   <= 8'd0;
    if (core_checking && mc_req_valid === 1'b1) begin
      mc_req_credit <= 1'b1;
      pending_entry.push_back(mc_req_data[46:42]);
      pending_due.push_back(core_cycles + 20);
    end
    if (pending_due.size() > 0 && pending_due[0] <= core_cycles) begin
      mc_rsp_valid <= 1'b1;
      mc_rsp_data  <= {pending_entry[0], 2'b00, 1'b0};
      void'(pending_entry.pop_front());
      void'(pending_due.pop_front());
    end
  end

  // responses are always taken
  always @(posedge core_clk)
    for (int p = 0; p < 4; p++)
      if (rsp_valid[p] === 1'b1 && rsp_ready[p])
        responses = responses + 1;

  // one request on each port, held until taken
  task automatic send_requests();
    for (int p = 0; p < 4; p++) begin
      req_data[p]  = 60'({$urandom, $urandom});
      req_data[p][19:16] = 4'd0;
      req_data[p][15:12] = 4'(p);
      req_data[p][11:0]  = 12'(p);
    end
    #(0.2 * CORE_PERIOD);
    req_valid = 4'hf;
    while (req_valid != 4'h0) begin
      @(posedge core_clk);
      #(0.2 * CORE_PERIOD);
      for (int p = 0; p < 4; p++)
        if (req_ready[p] === 1'b1)
          req_valid[p] = 1'b0;
    end
  endtask

  // one AHB-Lite read, with the bus's ready from the slave during the data phase
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge fabric_clk);
    #(0.3 * FABRIC_PERIOD);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    @(posedge fabric_clk);
    #(0.3 * FABRIC_PERIOD);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      ahb_hready = ahb_hreadyout;
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 100);
    data = ahb_hrdata;
    if (ahb_hresp !== 1'b0 || waited >= 100) begin
      errors++;
      $display("register read of %h failed", address);
    end
    #(0.3 * FABRIC_PERIOD);
    ahb_hready = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    req_valid     = 4'h0;
    rsp_ready     = 4'hf;
    snp_ready     = 1'b1;
    mc_req_credit = 1'b0;
    mc_rsp_valid  = 1'b0;
    mc_rsp_data   = 8'd0;
    pass_in       = '0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = 12'd0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = 32'd0;
    ahb_hready    = 1'b1;
    for (int p = 0; p < 4; p++)
      req_data[p] = '0;

    // both resets for their minimum length and more, with the clocks running
    #(40 * CORE_PERIOD + 0.31);
    core_rst_n = 1'b1;
    core_checking = 1'b1;
    #(3.3 * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    fabric_checking = 1'b1;

    // idle through the clearing walk, then a few requests and register reads
    repeat (IDLE_CYCLES) @(posedge core_clk);
    if (req_ready !== 4'hf) begin
      errors++;
      $display("request ports not ready after %0d idle cycles: %b", IDLE_CYCLES, req_ready);
    end
    ahb_read(12'h000, data);
    if (data !== 32'h4449_5231) begin
      errors++;
      $display("ID reads %h", data);
    end
    ahb_read(12'h008, data);
    if (data !== 32'h1) begin
      errors++;
      $display("STATUS reads %h", data);
    end
    send_requests();
    repeat (200) @(posedge core_clk);
    if (responses != REQUESTS) begin
      errors++;
      $display("%0d responses to %0d requests", responses, REQUESTS);
    end

    if (errors == 0)
      $display("XCHECK PASS: no unknown control output in %0d core cycles after reset", core_cycles);
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
