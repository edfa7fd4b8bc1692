// New context state from S3 to the write-back. S3 registers the verdicts and
// the merged or closed contexts. S4 folds the checksums, taking the newest
// checksum of the context from the operation ahead when that one was still
// folding at S3, and builds the descriptors. At the S5 edge the macros, the
// valid bits and the age stamps are written; two operations on one context
// give one write with lane 1's state.
module context_update
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic [1:0]            s2_live,
  input  lane_result_t [1:0]    result,
  input  logic [1:0]            epoch,

  output logic [1:0]            s3_live,
  output sb_entry_t [1:0]       s3_entry,
  output logic [1:0]            s4_live,
  output sb_entry_t [1:0]       s4_entry,

  output logic [CONTEXTS-1:0]   context_valid,
  output logic [CONTEXTS-1:0][1:0] context_age,

  output logic [1:0]            write_enable,
  output logic [1:0][ROW_BITS-1:0] write_row,
  output context_t [1:0]        write_data,

  output logic [ROW_SLOTS-1:0]  emit_valid,
  output coalesced_desc_t [ROW_SLOTS-1:0] emit_desc,
  output logic [1:0]            merged_events,
  output logic                  expired_event
);

  function automatic logic is_merge(verdict_t verdict);
    return verdict == VERDICT_MERGE || verdict == VERDICT_MERGE_AND_CLOSE;
  endfunction

  function automatic logic closes(verdict_t verdict);
    return verdict == VERDICT_MERGE_AND_CLOSE
        || verdict == VERDICT_CLOSE_THEN_OPEN
        || verdict == VERDICT_CLOSE_THEN_PASS;
  endfunction

  function automatic logic passes(verdict_t verdict);
    return verdict == VERDICT_CLOSE_THEN_PASS || verdict == VERDICT_PASS;
  endfunction

  function automatic reason_t close_reason(verdict_t verdict);
    case (verdict)
      VERDICT_MERGE_AND_CLOSE: return REASON_LIMIT;
      VERDICT_CLOSE_THEN_OPEN: return REASON_REPLACE;
      default: return REASON_CLOSE;
    endcase
  endfunction

  // a descriptor carries part of its context
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic coalesced_desc_t descriptor(context_t ctx, reason_t reason);
    coalesced_desc_t closed;
    closed.reason = reason;
    closed.ce_seen = ctx.ce_seen;
    closed.ecn_head = ctx.ecn_head;
    closed.flags = ctx.flags;
    closed.seg_count = ctx.seg_count;
    closed.checksum = ctx.checksum;
    closed.length = ctx.length;
    closed.window = ctx.window;
    closed.ack = ctx.ack;
    closed.seq_first = ctx.seq_first;
    closed.tail_handle = ctx.tail_handle;
    closed.head_handle = ctx.head_handle;
    return closed;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // S4 keeps what the write-back and the descriptors need
  typedef struct packed {
    logic              flush;
    logic              flush_close;
    verdict_t          verdict;
    logic              rebuild;
    logic              valid_after;
    logic              same_index;
    logic [31:0]       seq_end;
    slice_desc_t       desc;
    context_t          ctx;
  } settled_t;

  // ---------------------------------------------------------------------
  // S3

  logic                 s3_clk;
  lane_result_t [1:0]   s3;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3 <= result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_live <= '0;
    end else if (advance) begin
      s3_live <= s2_live;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_s3_entry
    assign s3_entry[l].valid = s3[l].valid_after;
    assign s3_entry[l].index = {s3[l].desc.bank, s3[l].desc.row};
    assign s3_entry[l].ctx = s3[l].rebuild ? opened_context(s3[l].desc, s3[l].seq_end)
                                           : s3[l].ctx;
  end

  // ---------------------------------------------------------------------
  // S4 checksum fold

  settled_t [1:0]   s4;
  logic [1:0][15:0] settled_csum;
  logic [15:0]      base0;
  logic [15:0]      base1;
  logic [15:0]      merged0;
  logic [15:0]      merged1;
  logic [15:0]      csum0;
  logic [15:0]      csum1;

  for (genvar l = 0; l < 2; l++) begin : g_settled_csum
    assign settled_csum[l] = s4_entry[l].ctx.checksum;
  end

  always_comb begin
    base0 = s3[0].ctx.checksum;
    base1 = s3[1].ctx.checksum;
    for (int l = 0; l < 2; l++) begin
      if (s3[0].csum_ahead[l]) begin
        base0 = settled_csum[l];
      end
      if (s3[1].csum_ahead[l]) begin
        base1 = settled_csum[l];
      end
    end
  end

  logic [15:0] merged1_own;
  logic [15:0] merged1_pair;

  checksum_fold u_fold0 (
    .base   (base0),
    .addend (s3[0].desc.payload_csum),
    .odd    (s3[0].odd),
    .sum    (merged0)
  );

  checksum_fold u_fold1 (
    .base   (base1),
    .addend (s3[1].desc.payload_csum),
    .odd    (s3[1].odd),
    .sum    (merged1_own)
  );

  // Behind lane 0's merge, lane 1 adds the precomputed sum of both payloads
  // to lane 0's base, so the two folds are not chained.
  checksum_fold u_fold_pair (
    .base   (base0),
    .addend (s3[1].csum_pair),
    .odd    (1'b0),
    .sum    (merged1_pair)
  );

  assign merged1 = s3[1].follows_merge ? merged1_pair : merged1_own;

  assign csum0 = is_merge(s3[0].verdict) ? merged0 : base0;

  always_comb begin
    if (is_merge(s3[1].verdict) && !s3[1].flush) begin
      csum1 = merged1;
    end else if (s3[1].follows_merge) begin
      csum1 = merged0;
    end else begin
      csum1 = base1;
    end
  end

  // ---------------------------------------------------------------------
  // S4

  logic     s4_clk;
  settled_t [1:0] settling;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      settling[l].flush = s3[l].flush;
      settling[l].flush_close = s3[l].flush_close;
      settling[l].verdict = s3[l].verdict;
      settling[l].rebuild = s3[l].rebuild;
      settling[l].valid_after = s3[l].valid_after;
      settling[l].same_index = s3[l].same_index;
      settling[l].seq_end = s3[l].seq_end;
      settling[l].desc = s3[l].desc;
      settling[l].ctx = s3[l].ctx;
    end
    settling[0].ctx.checksum = csum0;
    settling[1].ctx.checksum = csum1;
  end

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4 <= settling;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_live <= '0;
    end else if (advance) begin
      s4_live <= s3_live;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_s4_entry
    assign s4_entry[l].valid = s4[l].valid_after;
    assign s4_entry[l].index = {s4[l].desc.bank, s4[l].desc.row};
    assign s4_entry[l].ctx = s4[l].rebuild ? opened_context(s4[l].desc, s4[l].seq_end)
                                           : s4[l].ctx;
  end

  // ---------------------------------------------------------------------
  // write-back at the S5 edge

  logic [1:0] changes;
  logic [1:0] writes_back;
  logic [1:0] writes_macro;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      changes[l] = s4_live[l] && (s4[l].flush ? s4[l].flush_close
                                               : s4[l].verdict != VERDICT_PASS);
    end
    // lane 1 carries the final state of a shared context
    writes_back[0] = changes[0] && !s4[1].same_index;
    writes_back[1] = changes[1] || (changes[0] && s4[1].same_index);
    for (int l = 0; l < 2; l++) begin
      writes_macro[l] = writes_back[l] && s4[l].valid_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (advance) begin
      for (int l = 0; l < 2; l++) begin
        if (writes_back[l]) begin
          context_valid[s4_entry[l].index] <= s4[l].valid_after;
        end
      end
    end
  end

  // stamps are read only beside a valid bit
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int l = 0; l < 2; l++) begin
        if (writes_macro[l]) begin
          context_age[s4_entry[l].index] <= epoch;
        end
      end
    end
  end

  // one write per bank; S0 never pairs two rows of one bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic lane1_here;
      lane1_here = writes_macro[1] && s4[1].desc.bank == 1'(b);
      write_enable[b] = advance
                     && (lane1_here || (writes_macro[0] && s4[0].desc.bank == 1'(b)));
      write_row[b] = lane1_here ? s4[1].desc.row : s4[0].desc.row;
      write_data[b] = lane1_here ? s4_entry[1].ctx : s4_entry[0].ctx;
    end
  end

  // ---------------------------------------------------------------------
  // descriptors of this advance, in order

  always_comb begin
    emit_valid[0] = s4_live[0] && closes(s4[0].verdict);
    emit_valid[1] = s4_live[0] && passes(s4[0].verdict);
    emit_valid[2] = s4_live[1] && (s4[1].flush ? s4[1].flush_close : closes(s4[1].verdict));
    emit_valid[3] = s4_live[1] && !s4[1].flush && passes(s4[1].verdict);

    emit_desc[0] = descriptor(s4[0].ctx, close_reason(s4[0].verdict));
    emit_desc[1] = descriptor(opened_context(s4[0].desc, s4[0].seq_end), REASON_PASS);
    emit_desc[2] = descriptor(s4[1].ctx, s4[1].flush ? REASON_EXPIRY
                                                     : close_reason(s4[1].verdict));
    emit_desc[3] = descriptor(opened_context(s4[1].desc, s4[1].seq_end), REASON_PASS);
  end

  // events counted as they leave for the egress
  always_comb begin
    merged_events = '0;
    for (int l = 0; l < 2; l++) begin
      merged_events += 2'(advance && s4_live[l] && !s4[l].flush && is_merge(s4[l].verdict));
    end
    expired_event = advance && s4_live[1] && s4[1].flush_close;
  end

endmodule
