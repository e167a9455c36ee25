// Reference model of the Dagupan-DIR directory function
package dir_ref_pkg;

  localparam logic [3:0] READ_SHARED = 4'd0;
  localparam logic [3:0] READ_OWN    = 4'd1;
  localparam logic [3:0] EVICT       = 4'd2;

  localparam logic [3:0] INVALIDATE = 4'd0;
  localparam logic [3:0] DOWNGRADE  = 4'd1;

  localparam logic [1:0] GRANT_SHARED = 2'd0;
  localparam logic [1:0] GRANT_OWN    = 2'd1;
  localparam logic [1:0] GRANT_EVICT  = 2'd2;
  localparam logic [1:0] GRANT_REJECT = 2'd3;

  localparam logic [1:0] SUMMARY_NONE   = 2'd0;
  localparam logic [1:0] SUMMARY_SHARED = 2'd1;
  localparam logic [1:0] SUMMARY_OWNED  = 2'd2;

  // One directory way. The sharer field is kept as the set of hosts that it names, with the coarse flag for
  // the vector form, so the model follows what the ports show rather than the pointer order in the word.
  typedef struct {
    bit          valid;
    bit          owned;
    bit          coarse;
    logic [15:0] hosts;
    logic [28:0] tag;
    bit          tag_bad;
    bit          sharer_bad;
  } way_t;

  typedef struct {
    bit          answered;
    logic [3:0]  status;
    bit          error_unsure;
    logic [15:0] snoop_mask;
    logic [3:0]  snoop_op;
    bit          write_valid;
    logic [39:0] write_line;
    logic [1:0]  write_summary;
    bit          parity_seen;
  } result_t;

  // address hash
  function automatic logic [2:0] fold_of(input logic [39:0] line);
    // bit i of line[39:3] lands in fold bit i mod 3
    return {^(line & 40'h4924924920), ^(line & 40'h2492492490), ^(line & 40'h9249249248)};
  endfunction

  function automatic logic [2:0] bank_of(input logic [39:0] line);
    return line[2:0] ^ fold_of(line);
  endfunction

  function automatic logic [7:0] set_of(input logic [39:0] line);
    return line[10:3];
  endfunction

  function automatic logic [28:0] tag_of(input logic [39:0] line);
    return line[39:11];
  endfunction

  function automatic logic [39:0] line_of(input logic [2:0] bank, input logic [7:0] set, input logic [28:0] tag);
    logic [39:0] upper;
    upper = {tag, set, 3'b000};
    return {tag, set, bank ^ fold_of(upper)};
  endfunction

  function automatic logic [15:0] expand_coarse(input logic [7:0] vector);
    logic [15:0] hosts;
    for (int i = 0; i < 8; i++) begin
      hosts[2*i]   = vector[i];
      hosts[2*i+1] = vector[i];
    end
    return hosts;
  endfunction

  function automatic logic [7:0] coarse_of(input logic [15:0] hosts);
    logic [7:0] vector;
    for (int i = 0; i < 8; i++)
      vector[i] = hosts[2*i] | hosts[2*i+1];
    return vector;
  endfunction

  function automatic int count_ones(input logic [15:0] mask);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++)
      n += int'(mask[i]);
    return n;
  endfunction

  function automatic way_t empty_way();
    way_t w;
    w.valid = 0;
    w.owned = 0;
    w.coarse = 0;
    w.hosts = '0;
    w.tag = '0;
    w.tag_bad = 0;
    w.sharer_bad = 0;
    return w;
  endfunction

  function automatic result_t empty_result();
    result_t r;
    r.answered = 1;
    r.status = 4'd0;
    r.error_unsure = 0;
    r.snoop_mask = '0;
    r.snoop_op = INVALIDATE;
    r.write_valid = 0;
    r.write_line = '0;
    r.write_summary = SUMMARY_NONE;
    r.parity_seen = 0;
    return r;
  endfunction

  function automatic logic [1:0] summary_of(input way_t w);
    return w.owned ? SUMMARY_OWNED : SUMMARY_SHARED;
  endfunction

  // sharer set after adding hosts: pointers until three, then the coarse vector
  function automatic void add_sharers(inout way_t w, input logic [15:0] mask);
    if (w.coarse) begin
      w.hosts = expand_coarse(coarse_of(w.hosts | mask));
    end else if (count_ones(w.hosts | mask) > 3) begin
      w.coarse = 1;
      w.hosts = expand_coarse(coarse_of(w.hosts | mask));
    end else begin
      w.hosts = w.hosts | mask;
    end
  endfunction

  function automatic result_t rejected();
    result_t r;
    r = empty_result();
    r.status = {GRANT_REJECT, 2'b00};
    return r;
  endfunction

  // a request that finds its line in a valid way with good tag parity
  function automatic result_t hit_update(inout way_t w, input logic [3:0] op, input logic [3:0] host);
    result_t r;
    logic [15:0] self;
    self = 16'd1 << host;
    r = empty_result();
    if (op > EVICT)
      return rejected();

    // a sharer field with bad parity is taken as the all-ones coarse vector
    if (w.sharer_bad) begin
      w.coarse = 1;
      w.hosts = 16'hffff;
      w.sharer_bad = 0;
      r.status[0] = 1;
      r.parity_seen = 1;
    end

    case (op)
      READ_SHARED: begin
        r.status[3:2] = GRANT_SHARED;
        r.snoop_op = DOWNGRADE;
        if (w.owned && w.coarse) begin
          r.snoop_mask = w.hosts & ~self;
          w.owned = 0;
          add_sharers(w, self);
        end else if (w.owned) begin
          r.snoop_mask = w.hosts & ~self;
          w.owned = 0;
          add_sharers(w, self);
        end else begin
          add_sharers(w, self);
        end
      end
      READ_OWN: begin
        r.status[3:2] = GRANT_OWN;
        r.snoop_op = INVALIDATE;
        r.snoop_mask = w.hosts & ~self;
        w.owned = 1;
        w.coarse = 0;
        w.hosts = self;
      end
      default: begin
        r.status[3:2] = GRANT_EVICT;
        if (!w.coarse && (w.hosts & self) != 0) begin
          w.hosts = w.hosts & ~self;
          if (w.hosts == 0) begin
            w.valid = 0;
            w.owned = 0;
          end
        end
      end
    endcase
    return r;
  endfunction

  // The summary after the forcing rules: owned on a memory error, a bad tag in the set, or hosts not clean.
  function automatic logic [1:0] forced_summary(input logic [1:0] summary, input bit memory_error,
                                                input bit bad_set, input bit hosts_clean);
    if (summary == 2'd3 || memory_error || bad_set || !hosts_clean)
      return SUMMARY_OWNED;
    return summary;
  endfunction

  // the way that a fill installs, and what it answers
  function automatic result_t fill_update(inout way_t w, input logic [28:0] tag, input logic [3:0] op,
                                          input logic [3:0] host, input logic [1:0] summary, input bit error);
    result_t r;
    logic [15:0] self;
    self = 16'd1 << host;
    r = empty_result();
    r.status = {(op == READ_OWN) ? GRANT_OWN : GRANT_SHARED, 1'b1, error};
    r.snoop_op = (op == READ_OWN) ? INVALIDATE : DOWNGRADE;
    if (summary == SUMMARY_OWNED || (summary == SUMMARY_SHARED && op == READ_OWN))
      r.snoop_mask = ~self;
    w = empty_way();
    w.valid = 1;
    w.tag = tag;
    if (op == READ_OWN) begin
      w.owned = 1;
      w.hosts = self;
    end else if (summary == SUMMARY_NONE) begin
      w.hosts = self;
    end else begin
      w.coarse = 1;
      w.hosts = 16'hffff;
    end
    return r;
  endfunction

  // One slice's on-die directory, exact as long as each set sees its lookups in the order the bench feeds them.
  class dir_ref;
    way_t        ways [8][256][4];
    logic [2:0]  lru  [8][256];
    bit          hosts_clean;
    int          lookups;
    int          hits;
    int          misses;
    int          evictions;
    int          snoops;

    function new();
      clear();
    endfunction

    // core reset: the clearing walk leaves every way invalid with good parity
    function void clear();
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 256; s++) begin
          lru[b][s] = 3'b000;
          for (int w = 0; w < 4; w++)
            ways[b][s][w] = empty_way();
        end
      hosts_clean = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      lookups = 0;
      hits = 0;
      misses = 0;
      evictions = 0;
      snoops = 0;
    endfunction

    function int find_way(input logic [39:0] line);
      logic [2:0] b;
      logic [7:0] s;
      b = bank_of(line);
      s = set_of(line);
      for (int w = 0; w < 4; w++)
        if (ways[b][s][w].valid && !ways[b][s][w].tag_bad && ways[b][s][w].tag == tag_of(line))
          return w;
      return -1;
    endfunction

    function bit set_has_bad_tag(input logic [2:0] b, input logic [7:0] s);
      for (int w = 0; w < 4; w++)
        if (ways[b][s][w].tag_bad)
          return 1;
      return 0;
    endfunction

    function void touch(input logic [2:0] b, input logic [7:0] s, input int w);
      case (w)
        0: begin lru[b][s][0] = 1; lru[b][s][1] = 1; end
        1: begin lru[b][s][0] = 1; lru[b][s][1] = 0; end
        2: begin lru[b][s][0] = 0; lru[b][s][2] = 1; end
        default: begin lru[b][s][0] = 0; lru[b][s][2] = 0; end
      endcase
    endfunction

    function int victim_of(input logic [2:0] b, input logic [7:0] s);
      int named;
      for (int w = 0; w < 4; w++)
        if (!ways[b][s][w].valid && !ways[b][s][w].tag_bad)
          return w;
      named = lru[b][s][0] ? (lru[b][s][2] ? 3 : 2) : (lru[b][s][1] ? 1 : 0);
      if (!ways[b][s][named].tag_bad)
        return named;
      for (int w = 0; w < 4; w++)
        if (!ways[b][s][w].tag_bad)
          return w;
      return -1;
    endfunction

    // The line that the next fill of this set would evict, or all ones when the victim way is invalid.
    function logic [39:0] next_victim(input logic [2:0] b, input logic [7:0] s);
      int w;
      w = victim_of(b, s);
      if (w < 0 || !ways[b][s][w].valid)
        return '1;
      return line_of(b, s, ways[b][s][w].tag);
    endfunction

    // A lookup from the queue or a replay. A read that misses is not answered and changes nothing.
    function result_t lookup(input logic [39:0] line, input logic [3:0] op, input logic [3:0] host);
      result_t r;
      logic [2:0] b;
      logic [7:0] s;
      int w;
      b = bank_of(line);
      s = set_of(line);
      lookups++;
      if (op > EVICT) begin
        r = rejected();
        r.parity_seen = set_has_bad_tag(b, s);
        return r;
      end
      w = find_way(line);
      if (w < 0) begin
        r = empty_result();
        r.parity_seen = set_has_bad_tag(b, s);
        if (op == EVICT) begin
          r.status = {GRANT_EVICT, 2'b00};
          return r;
        end
        r.answered = 0;
        misses++;
        return r;
      end
      hits++;
      r = hit_update(ways[b][s][w], op, host);
      r.parity_seen = r.parity_seen || set_has_bad_tag(b, s);
      r.error_unsure = set_has_bad_tag(b, s);
      touch(b, s, w);
      snoops += count_ones(r.snoop_mask);
      return r;
    endfunction

    // The fill of a read that missed, with the directory bits and error bit of its memory response.
    function result_t fill(input logic [39:0] line, input logic [3:0] op, input logic [3:0] host,
                           input logic [1:0] summary_in, input bit memory_error);
      result_t r;
      logic [2:0] b;
      logic [7:0] s;
      int w;
      bit bad_set;
      logic [1:0] summary;
      logic [39:0] victim_line;
      logic [1:0] victim_summary;
      bit victim_valid;
      b = bank_of(line);
      s = set_of(line);
      lookups++;
      bad_set = set_has_bad_tag(b, s);
      summary = forced_summary(summary_in, memory_error, bad_set, hosts_clean);
      w = victim_of(b, s);

      // no way with good parity: nothing installed, answered as owned, owned written for the line itself
      if (w < 0) begin
        r = empty_result();
        r.status = {(op == READ_OWN) ? GRANT_OWN : GRANT_SHARED, 1'b1, 1'b1};
        r.snoop_op = (op == READ_OWN) ? INVALIDATE : DOWNGRADE;
        r.snoop_mask = ~(16'd1 << host);
        r.write_valid = 1;
        r.write_line = line;
        r.write_summary = SUMMARY_OWNED;
        r.parity_seen = 1;
        evictions++;
        snoops += count_ones(r.snoop_mask);
        return r;
      end

      victim_valid = ways[b][s][w].valid;
      victim_line = line_of(b, s, ways[b][s][w].tag);
      victim_summary = summary_of(ways[b][s][w]);
      r = fill_update(ways[b][s][w], tag_of(line), op, host, summary, memory_error || bad_set);
      r.parity_seen = bad_set;
      if (victim_valid) begin
        r.write_valid = 1;
        r.write_line = victim_line;
        r.write_summary = victim_summary;
        evictions++;
      end
      touch(b, s, w);
      snoops += count_ones(r.snoop_mask);
      return r;
    endfunction

    // what a parity fault injected at a macro does to the model
    function void mark_tag_bad(input logic [39:0] line, input bit all_ways);
      int w;
      w = find_way(line);
      if (w < 0)
        return;
      if (all_ways) begin
        for (int i = 0; i < 4; i++)
          ways[bank_of(line)][set_of(line)][i].tag_bad = 1;
      end else begin
        ways[bank_of(line)][set_of(line)][w].tag_bad = 1;
      end
    endfunction

    function void mark_sharer_bad(input logic [39:0] line);
      int w;
      w = find_way(line);
      if (w >= 0)
        ways[bank_of(line)][set_of(line)][w].sharer_bad = 1;
    endfunction

    function bit holds_line(input logic [39:0] line);
      return find_way(line) >= 0;
    endfunction

    function int used_ways(input logic [2:0] b, input logic [7:0] s);
      int n;
      n = 0;
      for (int w = 0; w < 4; w++)
        n += int'(ways[b][s][w].valid || ways[b][s][w].tag_bad);
      return n;
    endfunction
  endclass

endpackage
