// Core half of the register handshake and the registers themselves. A rising
// request from the fabric clock is synchronized and served once. The access
// takes one cycle, and the acknowledge, read data and error then stay until
// the request has been seen low. The events of each cycle are summed into
// registered increments first, so the counters lag them by one cycle.
module dir_regfile
  import dir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bridge_request,
  input  logic                   bridge_write,
  input  logic [9:0]             bridge_address,
  // only the three CONTROL bits are writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            bridge_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   init_done,
  input  logic [4:0]             pt_occupancy,
  input  logic [BANKS-1:0]       event_lookup,
  input  logic [BANKS-1:0]       event_hit,
  input  logic [BANKS-1:0]       event_miss,
  input  logic [BANKS-1:0]       event_hold,
  input  logic [BANKS-1:0]       event_retry,
  input  logic [BANKS-1:0]       event_eviction,
  input  logic                   event_snoop,
  input  logic [BANKS-1:0]       event_parity,
  input  logic                   log_parity_valid,
  input  logic                   log_parity_sharer,
  input  logic [2:0]             log_parity_bank,
  input  logic [SET_W-1:0]       log_parity_set,
  input  logic                   event_memory_error,
  input  logic                   log_memory_unexpected,
  input  logic [4:0]             log_memory_entry,
  output logic                   bridge_acknowledge,
  output logic [31:0]            bridge_read_data,
  output logic                   bridge_error,
  output logic                   enable,
  output logic                   hosts_clean
);

  localparam logic [31:0] BLOCK_ID = 32'h4449_5231;

  // word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_PT_OCCUPANCY = 10'h003;
  localparam logic [9:0] ADDR_LOOKUPS      = 10'h004;
  localparam logic [9:0] ADDR_HITS         = 10'h005;
  localparam logic [9:0] ADDR_MISSES       = 10'h006;
  localparam logic [9:0] ADDR_HOLDS        = 10'h007;
  localparam logic [9:0] ADDR_RETRIES      = 10'h008;
  localparam logic [9:0] ADDR_EVICTIONS    = 10'h009;
  localparam logic [9:0] ADDR_SNOOPS       = 10'h00A;
  localparam logic [9:0] ADDR_PARITY_LOG   = 10'h00C;
  localparam logic [9:0] ADDR_PARITY_COUNT = 10'h00D;
  localparam logic [9:0] ADDR_MEMORY_LOG   = 10'h00E;
  localparam logic [9:0] ADDR_MEMORY_COUNT = 10'h00F;

  // counter numbers
  localparam int LOOKUPS      = 0;
  localparam int HITS         = 1;
  localparam int MISSES       = 2;
  localparam int HOLDS        = 3;
  localparam int RETRIES      = 4;
  localparam int EVICTIONS    = 5;
  localparam int SNOOPS       = 6;
  localparam int PARITY_COUNT = 7;
  localparam int MEMORY_COUNT = 8;
  localparam int COUNTERS     = 9;

  function automatic logic [3:0] ones(input logic [BANKS-1:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < BANKS; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  logic                           request_seen;
  logic                           access;
  logic                           write_access;
  logic                           mapped;
  logic [31:0]                    read_word;
  logic [COUNTERS-1:0][3:0]       increment;
  logic [COUNTERS-1:0]            clear;
  logic [COUNTERS-1:0][31:0]      counter;
  logic                           parity_log_clear;
  logic                           parity_log_valid;
  logic                           parity_log_sharer;
  logic [2:0]                     parity_log_bank;
  logic [SET_W-1:0]               parity_log_set;
  logic                           memory_log_clear;
  logic                           memory_log_valid;
  logic                           memory_log_unexpected;
  logic [4:0]                     memory_log_entry;
  logic [31:0]                    parity_log_word;
  logic [31:0]                    memory_log_word;
  logic                           control_write;
  logic                           enable_next;
  logic                           halt_on_error;
  logic                           halt_next;
  logic                           error_counted;

  // request from the fabric clock
  dir_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_request),
    .q     (request_seen)
  );

  assign access       = request_seen & !bridge_acknowledge;
  assign write_access = access & bridge_write;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
    end else if (access) begin
      bridge_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      bridge_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      bridge_read_data <= read_word;
      bridge_error     <= !mapped;
    end
  end

  // event counts of each cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[LOOKUPS]      <= ones(event_lookup);
      increment[HITS]         <= ones(event_hit);
      increment[MISSES]       <= ones(event_miss);
      increment[HOLDS]        <= ones(event_hold);
      increment[RETRIES]      <= ones(event_retry);
      increment[EVICTIONS]    <= ones(event_eviction);
      increment[SNOOPS]       <= {3'd0, event_snoop};
      increment[PARITY_COUNT] <= ones(event_parity);
      increment[MEMORY_COUNT] <= {3'd0, event_memory_error};
    end
  end

  // counters
  assign clear[LOOKUPS]      = write_access & (bridge_address == ADDR_LOOKUPS);
  assign clear[HITS]         = write_access & (bridge_address == ADDR_HITS);
  assign clear[MISSES]       = write_access & (bridge_address == ADDR_MISSES);
  assign clear[HOLDS]        = write_access & (bridge_address == ADDR_HOLDS);
  assign clear[RETRIES]      = write_access & (bridge_address == ADDR_RETRIES);
  assign clear[EVICTIONS]    = write_access & (bridge_address == ADDR_EVICTIONS);
  assign clear[SNOOPS]       = write_access & (bridge_address == ADDR_SNOOPS);
  assign clear[PARITY_COUNT] = write_access & (bridge_address == ADDR_PARITY_COUNT);
  assign clear[MEMORY_COUNT] = write_access & (bridge_address == ADDR_MEMORY_COUNT);

  // A clearing write drops the old count but keeps the increment of its
  // cycle. The clear selects after the adder, to keep the address decode off
  // the carry path.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (clear[i]) begin
        counter[i] <= {28'd0, increment[i]};
      end else begin
        counter[i] <= counter[i] + {28'd0, increment[i]};
      end
    end
  end

  // Error logs keep the first error after a clear. Their fields are read as
  // zero while the log is empty, so they need no reset.
  assign parity_log_clear = write_access & (bridge_address == ADDR_PARITY_LOG);
  assign memory_log_clear = write_access & (bridge_address == ADDR_MEMORY_LOG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_log_valid <= 1'b0;
    end else if (parity_log_clear | !parity_log_valid) begin
      parity_log_valid <= log_parity_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((parity_log_clear | !parity_log_valid) & log_parity_valid) begin
      parity_log_sharer <= log_parity_sharer;
      parity_log_bank   <= log_parity_bank;
      parity_log_set    <= log_parity_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_log_valid <= 1'b0;
    end else if (memory_log_clear | !memory_log_valid) begin
      memory_log_valid <= event_memory_error;
    end
  end

  always_ff @(posedge clk) begin
    if ((memory_log_clear | !memory_log_valid) & event_memory_error) begin
      memory_log_unexpected <= log_memory_unexpected;
      memory_log_entry      <= log_memory_entry;
    end
  end

  // control
  assign control_write = write_access & (bridge_address == ADDR_CONTROL);
  assign enable_next   = control_write ? bridge_write_data[0] : enable;
  assign halt_next     = control_write ? bridge_write_data[2] : halt_on_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hosts_clean <= 1'b0;
    end else if (control_write) begin
      hosts_clean <= bridge_write_data[1];
    end
  end

  // Halt on error. A counted error clears enable at the edge at which its
  // counter takes it. A CONTROL write at that edge goes first and its halt
  // bit decides, as a clearing write keeps the increment of its cycle.
  assign error_counted = |increment[PARITY_COUNT] | increment[MEMORY_COUNT][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b1;
      halt_on_error <= 1'b0;
    end else begin
      enable        <= enable_next & !(halt_next & error_counted);
      halt_on_error <= halt_next;
    end
  end

  // read
  assign parity_log_word = parity_log_valid ? {1'b1, parity_log_sharer, 19'd0, parity_log_bank, parity_log_set} : 32'd0;
  assign memory_log_word = memory_log_valid ? {1'b1, 22'd0, memory_log_unexpected, 3'd0, memory_log_entry} : 32'd0;

  always_comb begin
    mapped    = 1'b1;
    read_word = 32'd0;
    case (bridge_address)
      ADDR_ID:           read_word = BLOCK_ID;
      ADDR_CONTROL:      read_word = {29'd0, halt_on_error, hosts_clean, enable};
      ADDR_STATUS:       read_word = {31'd0, init_done};
      ADDR_PT_OCCUPANCY: read_word = {27'd0, pt_occupancy};
      ADDR_LOOKUPS:      read_word = counter[LOOKUPS];
      ADDR_HITS:         read_word = counter[HITS];
      ADDR_MISSES:       read_word = counter[MISSES];
      ADDR_HOLDS:        read_word = counter[HOLDS];
      ADDR_RETRIES:      read_word = counter[RETRIES];
      ADDR_EVICTIONS:    read_word = counter[EVICTIONS];
      ADDR_SNOOPS:       read_word = counter[SNOOPS];
      ADDR_PARITY_LOG:   read_word = parity_log_word;
      ADDR_PARITY_COUNT: read_word = counter[PARITY_COUNT];
      ADDR_MEMORY_LOG:   read_word = memory_log_word;
      ADDR_MEMORY_COUNT: read_word = counter[MEMORY_COUNT];
      default:           mapped = 1'b0;
    endcase
  end

endmodule
