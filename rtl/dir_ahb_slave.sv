// AHB-Lite slave of the register file. Each transfer is held in its data
// phase while it crosses to the core clock by a four-phase request and
// acknowledge handshake. A transfer that finds the core domain in reset, or
// that is not a word transfer, ends with the two-cycle ERROR response, and a
// read ended so returns 0.
module dir_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error,
  input  logic        core_reset_active,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [9:0]  bridge_address,
  output logic [31:0] bridge_write_data
);

  typedef enum logic [1:0] {
    READY,
    LAUNCH,
    ACCESS,
    ERROR_FIRST
  } state_t;

  // Synthesis keeps this encoding, so that the netlist's state flops can be proved against these
  (* fsm_encoding = "none" *)
  state_t      state;
  state_t      state_next;
  logic        take;
  logic [9:0]  address;
  logic        write;
  logic        unsupported;
  logic        acknowledge_seen;
  logic        core_down;
  logic        reset_wait;

  // Neither synchronizer is cleared by the fabric reset, so the slave sees
  // the true acknowledge and core reset level as soon as its own reset
  // releases. A handshake cut by a fabric reset is then closed safely.
  dir_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bridge_acknowledge),
    .q     (acknowledge_seen)
  );

  dir_sync u_core_down_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset_active),
    .q     (core_down)
  );

  // address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (take) begin
      address     <= ahb_haddr[11:2];
      write       <= ahb_hwrite;
      unsupported <= (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
    end
  end

  // data phase
  always_comb begin
    state_next = state;
    case (state)
      READY: begin
        if (take) begin
          state_next = LAUNCH;
        end
      end
      LAUNCH: begin
        if (core_down | unsupported) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_seen) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (core_down) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_seen & bridge_error) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_seen) begin
          state_next = READY;
        end
      end
      default: begin
        state_next = READY;
      end
    endcase
  end

  // The address phase is also taken while the synchronized reset is low,
  // and the transfer gets one wait state (reset_wait low). At the next edge
  // the synchronized reset holds the pin as the synchronizer's first stage
  // took it at the edge that took the address phase: if it still reads low,
  // the transfer ends OKAY with no effect; if high, it is served as usual.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (take) begin
        state      <= LAUNCH;
        reset_wait <= 1'b0;
      end else if (state == LAUNCH & ~reset_wait) begin
        state      <= LAUNCH;
        reset_wait <= 1'b1;
      end else begin
        state      <= READY;
        reset_wait <= 1'b0;
      end
      ahb_hresp      <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      state          <= state_next;
      reset_wait     <= 1'b0;
      ahb_hresp      <= (state_next == ERROR_FIRST) | (state == ERROR_FIRST);
      bridge_request <= (state_next == ACCESS);
    end
  end

  assign ahb_hreadyout = (state == READY) | ((state == LAUNCH) & ~rst_n & reset_wait);

  // bridge fields, held while the request is high
  always_ff @(posedge clk) begin
    if (state == LAUNCH) begin
      bridge_write      <= write;
      bridge_address    <= address;
      bridge_write_data <= ahb_hwdata;
    end
  end

  // read data, cleared for an ERROR response
  always_ff @(posedge clk) begin
    if ((state_next == ERROR_FIRST) & (state != ERROR_FIRST)) begin
      ahb_hrdata <= '0;
    end else if (state == ACCESS & acknowledge_seen) begin
      ahb_hrdata <= bridge_read_data;
    end
  end

endmodule
