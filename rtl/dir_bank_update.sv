// New set words of one lookup and the snoops that go with them. The way to change is the hit way, or for a fill the
// victim that the read stage picked from free ways, the pseudo-LRU tree and parity. Ways other than that one are
// written back as read, so a way with bad tag parity keeps its bad parity.
module dir_bank_update
  import dir_pkg::*;
(
  input  logic                   fill,
  input  logic [1:0]             op,
  input  logic [HOST_W-1:0]      host,
  input  logic [1:0]             summary,
  input  logic [TAG_W-1:0]       tag,
  input  logic [127:0]           tag_words,
  input  logic [63:0]            sharer_words,
  input  logic [WAYS-1:0]        hit_way,
  input  logic [WAYS-1:0]        tag_good,
  input  logic [WAYS-1:0]        sharer_good,
  input  logic [WAYS-1:0]        victim_way,
  output logic [127:0]           new_tag_words,
  output logic [63:0]            new_sharer_words,
  output logic [HOSTS-1:0]       snoop_mask,
  output logic                   snoop_op,
  output logic                   victim_valid,
  output logic [TAG_W-1:0]       victim_tag,
  output logic [1:0]             victim_summary
);

  // all-ones coarse vector
  localparam logic [SHARER_W-1:0] ALL_COARSE = 14'h00ff;

  function automatic logic [HOSTS-1:0] host_bit(input logic [HOST_W-1:0] number);
    return HOSTS'(1) << number;
  endfunction

  function automatic logic [7:0] coarse_bit(input logic [HOST_W-2:0] pair);
    return 8'(1) << pair;
  endfunction

  function automatic logic [HOSTS-1:0] expand(input logic [7:0] coarse);
    logic [HOSTS-1:0] hosts;
    for (int i = 0; i < 8; i++) begin
      hosts[2*i]   = coarse[i];
      hosts[2*i+1] = coarse[i];
    end
    return hosts;
  endfunction

  // ways of the set
  logic [WAYS-1:0][TAG_W-1:0]    way_tag;
  logic [WAYS-1:0][1:0]          way_state;
  logic [WAYS-1:0][SHARER_W-1:0] way_field;
  logic [WAYS-1:0]               way_valid;
  logic [WAYS-1:0]               way_owned;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_tag[w]   = tag_words[32*w +: TAG_W];
      way_state[w] = tag_words[32*w+29 +: 2];
      way_field[w] = sharer_words[15*w +: SHARER_W];
      way_valid[w] = |tag_words[32*w+29 +: 2];
      way_owned[w] = tag_words[32*w+30];
    end
  end

  // request
  logic own;
  logic shared_read;
  logic evict;
  logic tag_error;
  logic summary_owned;
  logic summary_any;
  logic hit;
  logic [HOSTS-1:0] requester;
  logic [HOSTS-1:0] others;

  assign own           = op == 2'd1;
  assign shared_read   = op == 2'd0;
  assign evict         = op == 2'd2;
  assign tag_error     = ~&tag_good;
  assign summary_owned = summary[1] | tag_error;
  assign summary_any   = |summary | tag_error;
  assign hit           = |hit_way;
  assign requester     = host_bit(host);
  assign others        = ~requester;

  // hit way
  logic [1:0]          hit_state;
  logic                hit_owned;
  logic [SHARER_W-1:0] hit_raw_field;
  logic                hit_field_good;

  always_comb begin
    hit_state      = '0;
    hit_raw_field  = '0;
    hit_field_good = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      hit_state      |= {2{hit_way[w]}} & way_state[w];
      hit_raw_field  |= {SHARER_W{hit_way[w]}} & way_field[w];
      hit_field_good |= hit_way[w] & sharer_good[w];
    end
  end

  assign hit_owned = hit_state[1];

  // sharer field of the hit way
  logic [SHARER_W-1:0] field;
  logic [1:0]          count;
  logic [3:0]          pointer0;
  logic [3:0]          pointer1;
  logic [3:0]          pointer2;
  logic                coarse;
  logic [7:0]          coarse_vector;
  logic                two_or_more;
  logic                three;
  logic [HOSTS-1:0]    sharers;
  logic                match0;
  logic                match1;
  logic                match2;
  logic                present;

  assign field    = hit_field_good ? hit_raw_field : ALL_COARSE;
  assign count    = field[13:12];
  assign pointer0 = field[3:0];
  assign pointer1 = field[7:4];
  assign pointer2 = field[11:8];
  assign coarse        = count == 2'd0;
  assign coarse_vector = field[7:0];
  assign two_or_more   = count[1];
  assign three         = &count;

  always_comb begin
    if (coarse) begin
      sharers = expand(coarse_vector);
    end else begin
      sharers = host_bit(pointer0);
      if (two_or_more) begin
        sharers |= host_bit(pointer1);
      end
      if (three) begin
        sharers |= host_bit(pointer2);
      end
    end
  end

  assign match0  = !coarse && pointer0 == host;
  assign match1  = two_or_more && pointer1 == host;
  assign match2  = three && pointer2 == host;
  assign present = match0 | match1 | match2;

  // requester added
  logic [SHARER_W-1:0] added;
  logic [7:0]          requester_pair;
  logic [7:0]          pointer_pairs;

  assign requester_pair = coarse_bit(host[3:1]);
  assign pointer_pairs  = coarse_bit(pointer0[3:1]) | coarse_bit(pointer1[3:1]) | coarse_bit(pointer2[3:1]);

  always_comb begin
    if (coarse) begin
      added = {6'd0, coarse_vector | requester_pair};
    end else if (present) begin
      added = field;
    end else if (count == 2'd1) begin
      added = {2'd2, 4'd0, host, pointer0};
    end else if (count == 2'd2) begin
      added = {2'd3, host, pointer1, pointer0};
    end else begin
      added = {6'd0, pointer_pairs | requester_pair};
    end
  end

  // requester removed
  logic [SHARER_W-1:0] removed;
  logic [1:0]          remaining;

  assign remaining = count - 2'd1;
  assign removed   = {remaining, 4'd0, (match0 | match1) ? pointer2 : pointer1, match0 ? pointer1 : pointer0};

  // new state, field and snoops of the changed way
  logic [SHARER_W-1:0] owner_field;
  logic [1:0]          new_state;
  logic [SHARER_W-1:0] new_field;

  assign owner_field = {2'd1, 8'd0, host};

  always_comb begin
    new_state  = ST_SHARED;
    new_field  = added;
    snoop_mask = '0;
    if (fill) begin
      if (own) begin
        new_state = ST_OWNED;
        new_field = owner_field;
        if (summary_any) begin
          snoop_mask = others;
        end
      end else begin
        new_field = summary_any ? ALL_COARSE : owner_field;
        if (summary_owned) begin
          snoop_mask = others;
        end
      end
    end else if (own) begin
      new_state  = ST_OWNED;
      new_field  = owner_field;
      snoop_mask = {HOSTS{hit}} & sharers & others;
    end else if (evict) begin
      new_state = hit_state;
      new_field = field;
      if (present && remaining == 2'd0) begin
        new_state = ST_INVALID;
        new_field = '0;
      end else if (present) begin
        new_field = removed;
      end
    end else if (shared_read && hit_owned) begin
      snoop_mask = {HOSTS{hit}} & sharers & others;
    end
  end

  assign snoop_op = !own;

  // fill victim
  logic [2:0]      lru;
  logic [WAYS-1:0] victim;

  assign lru    = sharer_words[62:60];
  assign victim = victim_way;

  always_comb begin
    victim_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_tag |= {TAG_W{victim[w]}} & way_tag[w];
    end
  end

  assign victim_summary = |(victim & way_owned) ? SUM_OWNED : SUM_SHARED;

  assign victim_valid = fill && !hit && |(victim & way_valid);

  // written way
  logic [WAYS-1:0] target;

  always_comb begin
    if (fill) begin
      target = hit ? hit_way : victim;
    end else if (op == 2'd3) begin
      target = '0;
    end else begin
      target = hit_way;
    end
  end

  // pseudo-LRU update
  logic [2:0] pointed_lru;
  logic [2:0] new_lru;
  logic       target_high;
  logic       target_odd;

  assign target_high    = target[2] | target[3];
  assign target_odd     = target[1] | target[3];
  assign pointed_lru[0] = !target_high;
  assign pointed_lru[1] = target_high ? lru[1] : !target_odd;
  assign pointed_lru[2] = target_high ? !target_odd : lru[2];
  assign new_lru        = |target ? pointed_lru : lru;

  // set words
  logic        new_parity;
  logic [59:0] new_fields;

  assign new_parity = ^{tag, new_state};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (target[w]) begin
        new_tag_words[32*w +: 32] = {new_parity, new_state, tag};
        new_fields[15*w +: 15]    = {^new_field, new_field};
      end else begin
        new_tag_words[32*w +: 32] = tag_words[32*w +: 32];
        new_fields[15*w +: 15]    = sharer_words[15*w +: 15];
      end
    end
  end

  assign new_sharer_words = {^new_lru, new_lru, new_fields};

endmodule
