// Field layouts, parameters and codes shared by both levels
package rsc_pkg;

  // The package serves both levels, so each level leaves some names unused.
  /* verilator lint_off UNUSEDPARAM */

  // sizes
  localparam int SLICES = 8;
  localparam int LANES = 2;
  localparam int PD_WIDTH = 512;
  localparam int CD_WIDTH = 256;
  localparam int ROWS = 128;
  localparam int ROW_BITS = 7;
  localparam int INDEX_BITS = 8;
  localparam int MACROS_PER_BANK = 8;
  localparam int MACRO_BITS = 64;
  localparam int CONTEXT_BITS = MACROS_PER_BANK * MACRO_BITS;
  localparam int SCAN_CHAINS_SLICE = 8;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS = SLICES * SCAN_CHAINS_SLICE + SCAN_CHAINS_TOP;

  // pipeline
  // Entries live from S3 capture to two advances after the write-back edge,
  // so the scoreboard holds 2 x (5 - 3 + 2) = 8 entries.
  localparam int S3_EDGE = 3;
  localparam int WRITE_EDGE = 5;
  localparam int SCOREBOARD_ADVANCES = WRITE_EDGE - S3_EDGE + 2;
  localparam int SCOREBOARD_DEPTH = LANES * SCOREBOARD_ADVANCES;
  localparam int QUEUE_DEPTH = 10;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  // parser descriptor (pd*_data at the top)
  typedef struct packed {
    logic [155:0] reserved;       // 511:356
    logic         l4_ok;          // 355
    logic [31:0]  rss_hash;       // 354:323
    logic [31:0]  handle;         // 322:291
    logic [15:0]  payload_csum;   // 290:275
    logic [15:0]  payload_len;    // 274:259
    logic [31:0]  ts_ecr;         // 258:227
    logic [31:0]  ts_val;         // 226:195
    logic         ts_present;     // 194
    logic [1:0]   ecn;            // 193:192
    logic [7:0]   flags;          // 191:184
    logic [15:0]  window;         // 183:168
    logic [31:0]  ack;            // 167:136
    logic [31:0]  seq;            // 135:104
    logic [7:0]   protocol;       // 103:96
    logic [15:0]  dst_port;       // 95:80
    logic [15:0]  src_port;       // 79:64
    logic [31:0]  dst_ip;         // 63:32
    logic [31:0]  src_ip;         // 31:0
  } parser_desc_t;

  // TCP flag bits
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;
  localparam int FLAG_ECE = 6;
  localparam int FLAG_CWR = 7;

  localparam logic [1:0] ECN_CE = 2'b11;

  // slice descriptor (broadcast from the top to every slice)
  typedef struct packed {
    logic              bank;           // 331      rss_hash[3]
    logic [6:0]        row;            // 330:324  rss_hash[10:4]
    logic              l4_ok;          // 323
    logic [31:0]       handle;         // 322:291
    logic [15:0]       payload_csum;   // 290:275
    logic [15:0]       payload_len;    // 274:259
    logic [31:0]       ts_ecr;         // 258:227
    logic [31:0]       ts_val;         // 226:195
    logic              ts_present;     // 194
    logic [1:0]        ecn;            // 193:192
    logic [7:0]        flags;          // 191:184
    logic [15:0]       window;         // 183:168
    logic [31:0]       ack;            // 167:136
    logic [31:0]       seq;            // 135:104
    logic [103:0]      key;            // 103:0    five-tuple
  } slice_desc_t;

  localparam int SD_WIDTH = $bits(slice_desc_t);

  // flow context, one row across a bank
  typedef struct packed {
    logic              ce_seen;        // 393
    logic [5:0]        seg_count;      // 392:387
    logic [31:0]       seq_first;      // 386:355
    logic [31:0]       tail_handle;    // 354:323
    logic [31:0]       head_handle;    // 322:291
    logic [15:0]       checksum;       // 290:275
    logic [15:0]       length;         // 274:259
    logic [31:0]       ts_ecr;         // 258:227
    logic [31:0]       ts_val;         // 226:195
    logic              ts_present;     // 194
    logic [1:0]        ecn_head;       // 193:192
    logic [7:0]        flags;          // 191:184
    logic [15:0]       window;         // 183:168
    logic [31:0]       ack;            // 167:136
    logic [31:0]       seq_next;       // 135:104
    logic [103:0]      key;            // 103:0
  } context_t;

  localparam int CTX_WIDTH = $bits(context_t);

  // close reasons in the coalesced descriptor
  typedef enum logic [2:0] {
    REASON_PASS    = 3'd0,
    REASON_LIMIT   = 3'd1,
    REASON_REPLACE = 3'd2,
    REASON_CLOSE   = 3'd3,
    REASON_EXPIRY  = 3'd4
  } reason_t;

  // coalesced descriptor at the slice port; the top adds the slice number
  // (bits 198:196) and zero bits 255:199
  typedef struct packed {
    reason_t           reason;         // 195:193
    logic              ce_seen;        // 192
    logic [1:0]        ecn_head;       // 191:190
    logic [7:0]        flags;          // 189:182
    logic [5:0]        seg_count;      // 181:176
    logic [15:0]       checksum;       // 175:160
    logic [15:0]       length;         // 159:144
    logic [15:0]       window;         // 143:128
    logic [31:0]       ack;            // 127:96
    logic [31:0]       seq_first;      // 95:64
    logic [31:0]       tail_handle;    // 63:32
    logic [31:0]       head_handle;    // 31:0
  } coalesced_desc_t;

  localparam int SCD_WIDTH = $bits(coalesced_desc_t);
  localparam int SLICE_FIELD_LSB = SCD_WIDTH;

  // merge verdicts
  typedef enum logic [2:0] {
    VERDICT_OPEN            = 3'd0,
    VERDICT_MERGE           = 3'd1,
    VERDICT_MERGE_AND_CLOSE = 3'd2,
    VERDICT_CLOSE_THEN_OPEN = 3'd3,
    VERDICT_CLOSE_THEN_PASS = 3'd4,
    VERDICT_PASS            = 3'd5
  } verdict_t;

  // slice register offsets (cfg_addr, word address)
  localparam logic [9:0] CFG_CONTROL = 10'h000;
  localparam logic [9:0] CFG_LIMITS = 10'h001;
  localparam logic [9:0] CFG_EXPIRY = 10'h002;
  localparam logic [9:0] CFG_FLUSH_WAIT = 10'h003;
  localparam logic [9:0] CFG_MERGED = 10'h004;
  localparam logic [9:0] CFG_EMITTED = 10'h005;
  localparam logic [9:0] CFG_EXPIRED = 10'h006;

  // register reset values
  localparam logic [15:0] LENGTH_LIMIT_RESET = 16'd65000;
  localparam logic [5:0] SEGMENT_LIMIT_RESET = 6'd44;
  localparam logic [23:0] EPOCH_CYCLES_RESET = 24'd65536;
  localparam logic [7:0] FLUSH_WAIT_RESET = 8'd32;

  // slice pipeline
  localparam int EGRESS_ROWS = 2;
  localparam int ROW_SLOTS = 4;
  localparam int CONTEXTS = 2 * ROWS;

  typedef logic [INDEX_BITS-1:0] index_t;

  // operation in one lane of the slice pipeline; a flush uses only the index
  typedef struct packed {
    logic              flush;
    slice_desc_t       desc;
  } slice_op_t;

  // state that an operation leaves in its context, as the scoreboard holds it
  typedef struct packed {
    logic              valid;
    index_t            index;
    context_t          ctx;
  } sb_entry_t;

  // S3 result of one lane; ctx is the context that is merged or closed
  typedef struct packed {
    logic              flush;
    logic              flush_close;
    verdict_t          verdict;
    logic              rebuild;        // the context is opened from desc
    logic              valid_after;
    logic              same_index;     // lane 1 shares lane 0's context
    logic              follows_merge;  // lane 1 merges behind lane 0's merge
    logic              odd;            // context length before the merge is odd
    logic [1:0]        csum_ahead;     // checksum from S4 lane 1 or lane 0
    logic [15:0]       csum_pair;      // both payload sums, folded in order
    logic [31:0]       seq_end;
    slice_desc_t       desc;
    context_t          ctx;
  } lane_result_t;

  // what a segment gives a descriptor or an opened context, besides key and timestamps
  typedef struct packed {
    logic [31:0]       handle;
    logic [15:0]       payload_csum;
    logic [15:0]       payload_len;
    logic [1:0]        ecn;
    logic [7:0]        flags;
    logic [15:0]       window;
    logic [31:0]       ack;
    logic [31:0]       seq;
  } segment_fields_t;

  // context fields that the next segment of the flow is compared against
  typedef struct packed {
    logic [31:0]       ts_ecr;
    logic [31:0]       ts_val;
    logic              ts_present;
    logic [31:0]       ack;
    logic [31:0]       seq_next;
    logic [103:0]      key;
  } compare_fields_t;

  // context fields that a merge keeps or a closed context puts out
  typedef struct packed {
    logic              ce_seen;
    logic [5:0]        seg_count;
    logic [31:0]       seq_first;
    logic [31:0]       head_handle;
    logic [31:0]       tail_handle;
    logic [15:0]       checksum;
    logic [15:0]       length;
    logic [1:0]        ecn_head;
    logic [7:0]        flags;
    logic [15:0]       window;
    logic [31:0]       ack;
  } kept_fields_t;

  // lengths and counts that an S3 record can leave, so that the next advance
  // can compare against all of them before the record is known
  localparam int LENGTH_SOURCES = 8;

  // S3 and S4 record of one lane. state holds the compare fields as the
  // operation leaves the context, state_length and state_seg_count its size.
  // ctx holds the context that the operation merged or closed, merged in
  // length and seg_count; merged_record adds the segment's flags and ce_seen,
  // and S4 its ack, window and tail_handle. Lane 1 behind lane 0 takes the
  // rest of its context from lane 0's record (lane1_resolved).
  typedef struct packed {
    logic              flush;
    logic              flush_close;
    verdict_t          verdict;
    logic              rebuild;        // the context is opened from the segment
    logic              takes_segment;  // ack, window and tail_handle are the segment's
    logic              valid_after;
    logic              same_index;     // lane 1 shares lane 0's context
    logic              follows_open;   // lane 1 sees lane 0's opened context
    logic              follows_merge;  // lane 1 sees lane 0's merge
    logic              odd;            // context length before the merge is odd
    logic [1:0]        csum_ahead;     // checksum from S4 lane 1 or lane 0
    logic [15:0]       csum_pair;      // both payload sums, folded in order
    logic              csum_carry;     // end-around carry not yet added to ctx.checksum
    logic [LENGTH_SOURCES-1:0] length_source;
    index_t            index;
    logic [15:0]       state_length;
    logic [5:0]        state_seg_count;
    compare_fields_t   state;
    segment_fields_t   segment;
    kept_fields_t      ctx;
  } lane_record_t;

  /* verilator lint_on UNUSEDPARAM */

  // context opened from one segment; the index and l4_ok are not part of it
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic context_t opened_context(slice_desc_t segment, logic [31:0] seq_end);
    context_t opened;
    opened.key = segment.key;
    opened.seq_next = seq_end;
    opened.ack = segment.ack;
    opened.window = segment.window;
    opened.flags = segment.flags;
    opened.ecn_head = segment.ecn;
    opened.ts_present = segment.ts_present;
    opened.ts_val = segment.ts_val;
    opened.ts_ecr = segment.ts_ecr;
    opened.length = segment.payload_len;
    opened.checksum = segment.payload_csum;
    opened.head_handle = segment.handle;
    opened.tail_handle = segment.handle;
    opened.seq_first = segment.seq;
    opened.seg_count = 6'd1;
    opened.ce_seen = segment.ecn == ECN_CE;
    return opened;
  endfunction

  function automatic segment_fields_t segment_fields(slice_desc_t segment);
    segment_fields_t fields;
    fields.handle = segment.handle;
    fields.payload_csum = segment.payload_csum;
    fields.payload_len = segment.payload_len;
    fields.ecn = segment.ecn;
    fields.flags = segment.flags;
    fields.window = segment.window;
    fields.ack = segment.ack;
    fields.seq = segment.seq;
    return fields;
  endfunction

  // context as a lane record leaves it
  function automatic context_t record_state(lane_record_t record);
    context_t state;
    state.key = record.state.key;
    state.seq_next = record.state.seq_next;
    state.ack = record.state.ack;
    state.ts_present = record.state.ts_present;
    state.ts_val = record.state.ts_val;
    state.ts_ecr = record.state.ts_ecr;
    state.window = record.takes_segment ? record.segment.window : record.ctx.window;
    state.tail_handle = record.takes_segment ? record.segment.handle : record.ctx.tail_handle;
    state.length = record.state_length;
    state.seg_count = record.state_seg_count;
    if (record.rebuild) begin
      state.flags = record.segment.flags;
      state.ecn_head = record.segment.ecn;
      state.ce_seen = record.segment.ecn == ECN_CE;
      state.seq_first = record.segment.seq;
      state.head_handle = record.segment.handle;
      state.checksum = record.segment.payload_csum;
    end else begin
      state.flags = record.ctx.flags;
      state.ecn_head = record.ctx.ecn_head;
      state.ce_seen = record.ctx.ce_seen;
      state.seq_first = record.ctx.seq_first;
      state.head_handle = record.ctx.head_handle;
      state.checksum = record.ctx.checksum + 16'(record.csum_carry);
    end
    return state;
  endfunction

  // lane 1's record completed from lane 0's where lane 1 follows lane 0's
  // open or merge; the checksum of a merge is settled by the S4 fold
  function automatic lane_record_t lane1_resolved(lane_record_t lane1, lane_record_t lane0);
    lane_record_t resolved;
    resolved = lane1;
    if (lane1.follows_open) begin
      resolved.ctx.seq_first = lane0.segment.seq;
      resolved.ctx.head_handle = lane0.segment.handle;
      resolved.ctx.ecn_head = lane0.segment.ecn;
      resolved.ctx.checksum = lane0.segment.payload_csum;
      resolved.ctx.flags = lane0.segment.flags;
      resolved.ctx.ce_seen = lane0.segment.ecn == ECN_CE;
    end
    if (lane1.follows_merge) begin
      resolved.ctx.flags |= lane0.segment.flags;
      resolved.ctx.ce_seen |= lane0.segment.ecn == ECN_CE;
    end
    if (lane1.follows_open || lane1.follows_merge) begin
      resolved.ctx.tail_handle = lane0.segment.handle;
      resolved.ctx.ack = lane0.segment.ack;
      resolved.ctx.window = lane0.segment.window;
    end
    return resolved;
  endfunction

  // the segment's flags and CE mark added to a context it merged into
  function automatic lane_record_t merged_record(lane_record_t record);
    lane_record_t merged;
    merged = record;
    if (!record.flush
        && (record.verdict == VERDICT_MERGE || record.verdict == VERDICT_MERGE_AND_CLOSE)) begin
      merged.ctx.flags |= record.segment.flags;
      merged.ctx.ce_seen |= record.segment.ecn == ECN_CE;
    end
    return merged;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
