// Merge decision of both lanes (S1 to S3). S1 reads the valid bits and
// precomputes what the two descriptors alone determine: scoreboard matches,
// lane 1 against lane 0, and the size limits less the payload lengths. S3
// takes the newest state of each context, compares and decides, with lane 1
// decided for each way lane 0 can leave a shared context and picked at the end.
module merge_verdict
  import rsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     advance,

  input  logic                     merge_enable,
  input  logic [15:0]              length_limit,
  input  logic [5:0]               segment_limit,

  input  logic [1:0]               s0_live,
  input  slice_op_t [1:0]          s0_op,

  input  logic [CONTEXTS-1:0]      context_valid,
  input  context_t [1:0]           read_data,

  // scoreboard, newest first, and the matches of the S1 operations
  input  sb_entry_t [SCOREBOARD_DEPTH-1:0] entry,
  input  logic [1:0][SCOREBOARD_DEPTH-1:0] s1_match,

  output logic [1:0]               s1_live,
  output index_t [1:0]             s1_index,
  output logic [1:0]               s2_live,
  output index_t [1:0]             s2_index,

  output lane_result_t [1:0]       result
);

  localparam int SOURCES = SCOREBOARD_DEPTH + 2;

  // The helpers take whole descriptors and contexts and read a few fields.
  /* verilator lint_off UNUSEDSIGNAL */

  // ---------------------------------------------------------------------
  // verdict table, first row that applies

  function automatic verdict_t decide(
    logic mergeable,
    logic hit,
    logic other,
    logic in_order,
    logic ordered,
    logic fits,
    logic full_after,
    logic psh
  );
    logic next;
    next = hit && in_order && ordered && fits;
    if (!mergeable && hit) return VERDICT_CLOSE_THEN_PASS;      // row 1
    if (!mergeable) return VERDICT_PASS;                         // row 2
    if (next && psh) return VERDICT_CLOSE_THEN_PASS;             // row 3
    if (next && full_after) return VERDICT_MERGE_AND_CLOSE;      // row 4
    if (next) return VERDICT_MERGE;                              // row 5
    if (hit && psh) return VERDICT_CLOSE_THEN_PASS;              // row 6
    if (hit) return VERDICT_CLOSE_THEN_OPEN;                     // row 7
    if (other && psh) return VERDICT_PASS;                       // row 8
    if (other) return VERDICT_CLOSE_THEN_OPEN;                   // row 9
    if (psh) return VERDICT_PASS;                                // row 10
    return VERDICT_OPEN;                                         // row 11
  endfunction

  function automatic logic is_merge(verdict_t verdict);
    return verdict == VERDICT_MERGE || verdict == VERDICT_MERGE_AND_CLOSE;
  endfunction

  function automatic logic is_open(verdict_t verdict);
    return verdict == VERDICT_OPEN || verdict == VERDICT_CLOSE_THEN_OPEN;
  endfunction

  // serial number compare: a is not older than b
  function automatic logic not_older(logic [31:0] a, logic [31:0] b);
    return $signed(a - b) >= 0;
  endfunction

  function automatic logic ordered_after(slice_desc_t segment, logic [31:0] ack,
                                         logic ts_present, logic [31:0] ts_val,
                                         logic [31:0] ts_ecr);
    logic ts_ok;
    ts_ok = !segment.ts_present
         || (not_older(segment.ts_val, ts_val) && not_older(segment.ts_ecr, ts_ecr));
    return not_older(segment.ack, ack) && segment.ts_present == ts_present && ts_ok;
  endfunction

  function automatic logic can_merge(slice_desc_t segment, logic enable);
    return enable
        && segment.l4_ok
        && segment.payload_len != '0
        && segment.flags[FLAG_ACK]
        && !segment.flags[FLAG_SYN]
        && !segment.flags[FLAG_FIN]
        && !segment.flags[FLAG_RST]
        && !segment.flags[FLAG_URG]
        && !segment.flags[FLAG_CWR];
  endfunction

  // context merged with one segment; the checksum is folded in S4
  function automatic context_t merge_into(context_t base, slice_desc_t segment,
                                          logic [31:0] seq_end, logic [15:0] length,
                                          logic [5:0] seg_count);
    context_t merged;
    merged = base;
    merged.seq_next = seq_end;
    merged.ack = segment.ack;
    merged.window = segment.window;
    merged.flags = base.flags | segment.flags;
    merged.ts_val = segment.ts_val;
    merged.ts_ecr = segment.ts_ecr;
    merged.length = length;
    merged.tail_handle = segment.handle;
    merged.seg_count = seg_count;
    merged.ce_seen = base.ce_seen || segment.ecn == ECN_CE;
    return merged;
  endfunction

  function automatic context_t select_context(logic [SOURCES-1:0] select,
                                              sb_entry_t [SCOREBOARD_DEPTH-1:0] entries,
                                              context_t [1:0] bank_data);
    context_t chosen;
    chosen = '0;
    for (int k = 0; k < SCOREBOARD_DEPTH; k++) begin
      chosen |= entries[k].ctx & {CTX_WIDTH{select[k]}};
    end
    for (int b = 0; b < 2; b++) begin
      chosen |= bank_data[b] & {CTX_WIDTH{select[SCOREBOARD_DEPTH + b]}};
    end
    return chosen;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------
  // S1

  logic      s1_clk;
  slice_op_t [1:0] s1_op;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op <= s0_op;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_live <= '0;
    end else if (advance) begin
      s1_live <= s0_live;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_s1_index
    assign s1_index[l] = {s1_op[l].desc.bank, s1_op[l].desc.row};
  end

  // ---------------------------------------------------------------------
  // S2 precompute

  typedef struct packed {
    logic              same_index;
    logic [1:0]        mergeable;
    logic [1:0]        valid_read;
    logic [1:0][SOURCES-1:0] select;
    logic [1:0][31:0]  seq_end;
    logic              keys_match;     // lane 1 has lane 0's key
    logic              seq_follows;    // lane 1 starts where lane 0 ends
    logic              order_follows;  // lane 1 is ordered after lane 0
    logic [1:0][16:0]  length_room;    // length_limit - payload_len
    logic [1:0][17:0]  full_room;      // length_limit - 2 x payload_len
    logic [15:0]       pair_length;    // both payload lengths
    logic [17:0]       pair_room;      // length_limit - both lengths
    logic [18:0]       pair_full_room; // pair_room - lane 1 length
    logic [5:0]        segment_limit;
    logic [5:0]        count_full;     // segment_limit - 1
    logic [5:0]        pair_count_room;
    logic [5:0]        pair_count_full;
    verdict_t          after_open;     // lane 1 behind lane 0's open
    verdict_t          after_close;    // lane 1 behind lane 0's close
    logic [1:0][15:0]  csum_pair;      // lane 0 context length even, odd
  } precompute_t;

  precompute_t early;
  logic [1:0][15:0] pair_csum;

  always_comb begin
    logic [16:0] pair_sum;
    logic [16:0] pair_limit_sum;
    logic        pair_fits;
    logic        pair_full;

    early.csum_pair = pair_csum;
    early.same_index = s1_live[0] && s1_live[1] && s1_index[0] == s1_index[1];

    for (int l = 0; l < 2; l++) begin
      logic any_match;
      early.mergeable[l] = can_merge(s1_op[l].desc, merge_enable);
      early.valid_read[l] = context_valid[s1_index[l]];
      early.seq_end[l] = s1_op[l].desc.seq + 32'(s1_op[l].desc.payload_len);
      early.length_room[l] = {1'b0, length_limit} - {1'b0, s1_op[l].desc.payload_len};
      early.full_room[l] = {2'b0, length_limit} - {1'b0, s1_op[l].desc.payload_len, 1'b0};

      // newest match first, else the bank read
      any_match = 1'b0;
      for (int k = 0; k < SCOREBOARD_DEPTH; k++) begin
        early.select[l][k] = s1_match[l][k] && !any_match;
        any_match |= s1_match[l][k];
      end
      early.select[l][SCOREBOARD_DEPTH] = !any_match && !s1_op[l].desc.bank;
      early.select[l][SCOREBOARD_DEPTH+1] = !any_match && s1_op[l].desc.bank;
    end

    early.keys_match = s1_op[1].desc.key == s1_op[0].desc.key;
    early.seq_follows = s1_op[1].desc.seq == early.seq_end[0];
    early.order_follows = ordered_after(s1_op[1].desc, s1_op[0].desc.ack, s1_op[0].desc.ts_present,
                                        s1_op[0].desc.ts_val, s1_op[0].desc.ts_ecr);

    pair_sum = {1'b0, s1_op[0].desc.payload_len} + {1'b0, s1_op[1].desc.payload_len};
    pair_limit_sum = pair_sum + {1'b0, s1_op[1].desc.payload_len};
    early.pair_length = pair_sum[15:0];
    early.pair_room = {2'b0, length_limit} - {1'b0, pair_sum};
    early.pair_full_room = {3'b0, length_limit} - {2'b0, pair_sum} - {3'b0, s1_op[1].desc.payload_len};

    early.segment_limit = segment_limit;
    early.count_full = segment_limit - 6'd1;
    early.pair_count_room = segment_limit == '0 ? 6'd0 : segment_limit - 6'd1;
    early.pair_count_full = segment_limit - 6'd2;

    // lane 0 opened the context: lane 1 meets a one-segment context of P0
    pair_fits = pair_sum <= {1'b0, length_limit} && segment_limit >= 6'd2;
    pair_full = segment_limit == 6'd2 || pair_limit_sum > {1'b0, length_limit};
    early.after_open = decide(early.mergeable[1], early.keys_match, !early.keys_match,
                              early.seq_follows, early.order_follows, pair_fits, pair_full,
                              s1_op[1].desc.flags[FLAG_PSH]);

    // lane 0 closed the context: lane 1 finds none
    early.after_close = decide(early.mergeable[1], 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
                               s1_op[1].desc.flags[FLAG_PSH]);
  end

  // both payload sums in lane order, for lane 0 context lengths even and odd
  for (genvar odd = 0; odd < 2; odd++) begin : g_pair
    logic [15:0] first;

    assign first = odd ? {s1_op[0].desc.payload_csum[7:0], s1_op[0].desc.payload_csum[15:8]}
                       : s1_op[0].desc.payload_csum;

    checksum_fold u_pair_fold (
      .base   (first),
      .addend (s1_op[1].desc.payload_csum),
      .odd    (1'(odd) ^ s1_op[0].desc.payload_len[0]),
      .sum    (pair_csum[odd])
    );
  end

  // ---------------------------------------------------------------------
  // S2

  logic            s2_clk;
  slice_op_t [1:0] s2_op;
  context_t [1:0]  s2_read;
  precompute_t     pre;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op <= s1_op;
    s2_read <= read_data;
    pre <= early;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_live <= '0;
    end else if (advance) begin
      s2_live <= s1_live;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_s2_index
    assign s2_index[l] = {s2_op[l].desc.bank, s2_op[l].desc.row};
  end

  // ---------------------------------------------------------------------
  // S3 newest state of each context

  slice_desc_t p0;
  slice_desc_t p1;
  context_t    c0;
  context_t    c1;
  logic        c0_valid;
  logic        c1_valid;

  assign p0 = s2_op[0].desc;
  assign p1 = s2_op[1].desc;

  always_comb begin
    c0 = select_context(pre.select[0], entry, s2_read);
    c1 = select_context(pre.select[1], entry, s2_read);
    c0_valid = pre.valid_read[0] && pre.select[0][SOURCES-1 -: 2] != '0;
    c1_valid = pre.valid_read[1] && pre.select[1][SOURCES-1 -: 2] != '0;
    for (int k = 0; k < SCOREBOARD_DEPTH; k++) begin
      c0_valid |= pre.select[0][k] && entry[k].valid;
      c1_valid |= pre.select[1][k] && entry[k].valid;
    end
  end

  // ---------------------------------------------------------------------
  // S3 lane 0

  logic     hit0;
  verdict_t verdict0;
  context_t merged0;

  always_comb begin
    logic fits;
    logic full_after;
    hit0 = c0_valid && c0.key == p0.key;
    fits = !pre.length_room[0][16]
        && c0.length <= pre.length_room[0][15:0]
        && c0.seg_count < pre.segment_limit;
    full_after = c0.seg_count == pre.count_full
              || pre.full_room[0][17]
              || c0.length > pre.full_room[0][15:0];
    verdict0 = decide(pre.mergeable[0], hit0, c0_valid && !hit0,
                      p0.seq == c0.seq_next,
                      ordered_after(p0, c0.ack, c0.ts_present, c0.ts_val, c0.ts_ecr),
                      fits, full_after, p0.flags[FLAG_PSH]);
    merged0 = merge_into(c0, p0, pre.seq_end[0], c0.length + p0.payload_len,
                         c0.seg_count + 6'd1);
  end

  // ---------------------------------------------------------------------
  // S3 lane 1, once for each way lane 0 can leave a shared context

  logic     hit1;
  verdict_t verdict1_own;
  verdict_t verdict1_after_merge;

  always_comb begin
    logic fits;
    logic full_after;
    logic pair_fits;
    logic pair_full;

    // lane 0 kept the context, or lane 1 has its own
    hit1 = c1_valid && c1.key == p1.key;
    fits = !pre.length_room[1][16]
        && c1.length <= pre.length_room[1][15:0]
        && c1.seg_count < pre.segment_limit;
    full_after = c1.seg_count == pre.count_full
              || pre.full_room[1][17]
              || c1.length > pre.full_room[1][15:0];
    verdict1_own = decide(pre.mergeable[1], hit1, c1_valid && !hit1,
                          p1.seq == c1.seq_next,
                          ordered_after(p1, c1.ack, c1.ts_present, c1.ts_val, c1.ts_ecr),
                          fits, full_after, p1.flags[FLAG_PSH]);

    // lane 0 merged: the context ends where P0 ends
    pair_fits = !pre.pair_room[17]
             && c0.length <= pre.pair_room[15:0]
             && c0.seg_count < pre.pair_count_room;
    pair_full = c0.seg_count == pre.pair_count_full
             || pre.pair_full_room[18]
             || c0.length > pre.pair_full_room[15:0];
    verdict1_after_merge = decide(pre.mergeable[1], pre.keys_match, !pre.keys_match,
                                  pre.seq_follows, pre.order_follows, pair_fits, pair_full,
                                  p1.flags[FLAG_PSH]);
  end

  // A flush is dropped when its context is gone or an operation with its
  // index is in flight, from S1 to the scoreboard.
  logic flush1;
  logic flush_drop;

  always_comb begin
    logic younger;
    younger = 1'b0;
    for (int l = 0; l < 2; l++) begin
      younger |= s0_live[l] && {s0_op[l].desc.bank, s0_op[l].desc.row} == s2_index[1];
      younger |= s1_live[l] && s1_index[l] == s2_index[1];
    end
    flush1 = s2_op[1].flush;
    flush_drop = pre.same_index
              || !c1_valid
              || pre.select[1][SOURCES-1 -: 2] == '0
              || younger;
  end

  // lane 0's outcome for a shared context
  logic follows_open;
  logic follows_merge;
  logic follows_close;
  logic follows_any;

  assign follows_open = pre.same_index && is_open(verdict0);
  assign follows_merge = pre.same_index && verdict0 == VERDICT_MERGE;
  assign follows_close = pre.same_index
                      && (verdict0 == VERDICT_MERGE_AND_CLOSE
                          || verdict0 == VERDICT_CLOSE_THEN_PASS);
  assign follows_any = follows_open || follows_merge;

  verdict_t verdict1;

  always_comb begin
    if (follows_open) begin
      verdict1 = pre.after_open;
    end else if (follows_merge) begin
      verdict1 = verdict1_after_merge;
    end else if (follows_close) begin
      verdict1 = pre.after_close;
    end else begin
      verdict1 = verdict1_own;
    end
  end

  // lane 1 context for each case, selected by lane 0's outcome
  context_t opened0;
  context_t ctx1;
  logic     base1_valid;
  logic     keeps1;

  assign opened0 = opened_context(p0, pre.seq_end[0]);

  always_comb begin
    context_t after_open;
    context_t after_merge;
    context_t own;
    logic     merge_open;
    logic     merge_after_merge;
    logic     merge_own;

    merge_open = is_merge(pre.after_open) && !flush1;
    merge_after_merge = is_merge(verdict1_after_merge) && !flush1;
    merge_own = is_merge(verdict1_own) && !flush1;

    after_open = merge_open
      ? merge_into(opened0, p1, pre.seq_end[1], pre.pair_length, 6'd2)
      : opened0;
    after_merge = merge_after_merge
      ? merge_into(merged0, p1, pre.seq_end[1], c0.length + pre.pair_length,
                   c0.seg_count + 6'd2)
      : merged0;
    own = merge_own
      ? merge_into(c1, p1, pre.seq_end[1], c1.length + p1.payload_len, c1.seg_count + 6'd1)
      : c1;

    if (follows_open) begin
      ctx1 = after_open;
    end else if (follows_merge) begin
      ctx1 = after_merge;
    end else begin
      ctx1 = own;
    end

    base1_valid = follows_any || (!follows_close && c1_valid);
    keeps1 = flush1 ? flush_drop : verdict1 == VERDICT_PASS;
  end

  // ---------------------------------------------------------------------
  // results

  always_comb begin
    result[0].flush = 1'b0;
    result[0].flush_close = 1'b0;
    result[0].verdict = verdict0;
    result[0].rebuild = is_open(verdict0);
    result[0].valid_after = is_open(verdict0)
                         || verdict0 == VERDICT_MERGE
                         || (verdict0 == VERDICT_PASS && c0_valid);
    result[0].same_index = 1'b0;
    result[0].follows_merge = 1'b0;
    result[0].odd = c0.length[0];
    result[0].csum_ahead = {pre.select[0][0], pre.select[0][1]};
    result[0].csum_pair = '0;
    result[0].seq_end = pre.seq_end[0];
    result[0].desc = p0;
    result[0].ctx = is_merge(verdict0) ? merged0 : c0;

    result[1].flush = flush1;
    result[1].flush_close = flush1 && !flush_drop;
    result[1].verdict = flush1 ? VERDICT_PASS : verdict1;
    result[1].rebuild = !flush1 && is_open(verdict1);
    result[1].valid_after = (!flush1 && (is_open(verdict1) || verdict1 == VERDICT_MERGE))
                         || (keeps1 && base1_valid);
    result[1].same_index = pre.same_index;
    result[1].follows_merge = follows_merge;
    if (follows_open) begin
      result[1].odd = p0.payload_len[0];
    end else if (follows_merge) begin
      result[1].odd = c0.length[0] ^ p0.payload_len[0];
    end else begin
      result[1].odd = c1.length[0];
    end
    result[1].csum_ahead = follows_any ? 2'b00 : {pre.select[1][0], pre.select[1][1]};
    result[1].csum_pair = pre.csum_pair[c0.length[0]];
    result[1].seq_end = pre.seq_end[1];
    result[1].desc = p1;
    result[1].ctx = ctx1;
  end

endmodule
