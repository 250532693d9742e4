// ============================================================================
// queue_fetch.sv : inbound queue arbiter, reads, alignment and CI
// ============================================================================

module queue_fetch
  import pqi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Doorbells
  input  logic                 iq_db_valid,
  input  logic [QUEUE_W-1:0]   iq_db_queue,
  input  logic [INDEX_W-1:0]   iq_db_index,

  // Context access from the configuration registers
  input  logic                 ctx_req_valid,
  output logic                 ctx_req_ready,
  input  logic                 ctx_req_write,
  input  logic [7:0]           ctx_req_word,
  input  logic [63:0]          ctx_req_data,
  output logic                 ctx_rsp_valid,
  output logic [63:0]          ctx_rsp_data,

  // Outbound admission and TMF hold
  input  logic [QUEUES-1:0]    oq_room,
  output logic                 admit_valid,
  output logic [QUEUE_W-1:0]   admit_queue,
  input  logic                 tmf_release_valid,
  input  logic [QUEUE_W-1:0]   tmf_release_queue,

  // Reads
  output logic                 rd_req_valid,
  input  logic                 rd_req_ready,
  output logic [63:0]          rd_req_address,
  output logic [7:0]           rd_req_len,
  input  logic                 rd_data_valid,
  input  logic [255:0]         rd_data,
  input  logic                 rd_data_error,
  // The beat masks of each IU mark its end
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 rd_data_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // CI write-back
  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [63:0]          wr_address,
  output logic [7:0]           wr_len,
  output logic                 wd_valid,
  input  logic                 wd_ready,
  output logic [255:0]         wd_data,
  output logic [31:0]          wd_strb,
  output logic                 wd_last,

  // Staging writes
  output logic                 stage_wr_valid,
  output logic [7:0]           stage_wr_row,
  output logic [255:0]         stage_wr_data,

  // IU to the parser
  output logic                 iu_valid,
  input  logic                 iu_ready,
  output logic [7:0]           iu_row,
  output logic [QUEUE_W-1:0]   iu_queue,
  output logic                 iu_error
);

  localparam int ENTRIES     = 16;
  localparam int ENTRY_W     = 4;
  localparam int BURSTS      = 5;
  localparam int BURST_W     = 3;

  // Grants are at least five cycles apart, so stages 3 and 5 keep an IU's
  // values until its last burst is pushed
  localparam int GRANT_SPACE = 5;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic logic [QUEUES-1:0] round_robin(input logic [QUEUES-1:0] request,
                                                    input logic [QUEUES-1:0] above);
    logic [QUEUES-1:0] high;
    high = request & above;
    if (|high)
      return high & (~high + 1'b1);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [QUEUE_W-1:0] encode(input logic [QUEUES-1:0] onehot);
    logic [QUEUE_W-1:0] index;
    index = '0;
    for (int q = 0; q < QUEUES; q++)
      if (onehot[q])
        index = index | QUEUE_W'(q);
    return index;
  endfunction

  function automatic logic [INDEX_W-1:0] select_index(input logic [INDEX_W-1:0] value [QUEUES],
                                                     input logic [QUEUES-1:0] onehot);
    logic [INDEX_W-1:0] result;
    result = '0;
    for (int q = 0; q < QUEUES; q++)
      result = result | (value[q] & {INDEX_W{onehot[q]}});
    return result;
  endfunction

  // min(elements x size, 4) in 16-byte chunks
  function automatic logic [2:0] chunks_of(input logic [2:0] elements, input logic [1:0] size_class,
                                           input logic [1:0] size);
    if (elements == 3'd0)
      return 3'd0;
    if (size_class[1])
      return (elements > 3'd4) ? 3'd4 : elements;
    if (size_class[0] & (elements == 3'd1))
      return {1'b0, size};
    return 3'd4;
  endfunction

  // Beat masks of one burst: chunk positions odd .. odd + length - 1
  function automatic logic [5:0] beat_masks(input logic odd, input logic [2:0] length);
    logic [5:0] mask;
    for (int position = 0; position < 6; position++)
      mask[position] = (position >= int'(odd)) && (position < int'(odd) + int'(length));
    return mask;
  endfunction

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    return (entry == ENTRY_W'(ENTRIES - 1)) ? '0 : entry + 1'b1;
  endfunction

  function automatic logic [BURST_W-1:0] next_burst(input logic [BURST_W-1:0] burst);
    return (burst == BURST_W'(BURSTS - 1)) ? '0 : burst + 1'b1;
  endfunction

  // Elements of a command and of a TMF, from the element size class
  function automatic logic [2:0] command_elements(input logic [1:0] size_class);
    return size_class[1] ? 3'd4 : (size_class[0] ? 3'd2 : 3'd1);
  endfunction

  function automatic logic [2:0] tmf_elements(input logic size_one);
    return size_one ? 3'd2 : 3'd1;
  endfunction

  // Index sum with a carry in, in two halves. The upper half is formed for
  // both carries, so that no carry ripples through all 13 bits at SS.
  function automatic logic [INDEX_W:0] index_sum(input logic [INDEX_W:0] a, input logic [INDEX_W:0] b,
                                                 input logic carry);
    logic [6:0] low;
    logic [6:0] high_zero;
    logic [6:0] high_one;
    low       = {1'b0, a[5:0]} + {1'b0, b[5:0]} + 7'(carry);
    high_zero = a[INDEX_W:6] + b[INDEX_W:6];
    high_one  = a[INDEX_W:6] + b[INDEX_W:6] + 7'd1;
    return {low[6] ? high_one : high_zero, low[5:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Per-queue state
  logic [INDEX_W-1:0]  pi [QUEUES];
  logic [INDEX_W-1:0]  ci [QUEUES];
  logic [INDEX_W-1:0]  pi_next [QUEUES];
  logic [INDEX_W-1:0]  ci_next [QUEUES];
  logic [INDEX_W-1:0]  pi_value;
  logic [INDEX_W-1:0]  ci_value;
  logic                index_clear;
  logic                release_valid;
  logic [QUEUE_W-1:0]  release_queue;
  logic [QUEUES-1:0]   cfg_block_next;
  logic [QUEUE_W-1:0]  cfg_block_queue;
  logic                doorbell_valid;
  logic [QUEUES-1:0]   doorbell_select;
  logic [INDEX_W-1:0]  doorbell_index;
  logic [QUEUES-1:0]   nonempty;
  logic [QUEUES-1:0]   enabled;
  logic [QUEUES-1:0]   held;
  logic [QUEUES-1:0]   inflight;
  logic [QUEUES-1:0]   dirty;
  logic [QUEUES-1:0]   index_reset;
  logic [QUEUES-1:0]   doorbell_hit;
  logic [QUEUES-1:0]   commit_hit;
  logic [QUEUES-1:0]   release_hit;
  logic [QUEUES-1:0]   write_back_hit;
  logic [QUEUES-1:0]   commit_onehot;
  logic [QUEUES-1:0]   pi_select;
  logic [INDEX_W-1:0]  selected_pi;
  logic [INDEX_W-1:0]  doorbell_ci;
  logic                doorbell_moves;
  logic                doorbell_meets_commit;
  logic                commit_leaves;

  // Arbiter
  logic [QUEUES-1:0]   request;
  logic [QUEUES-1:0]   rr_above;
  logic [QUEUES-1:0]   choice;
  logic                grant_allowed;
  logic [2:0]          grant_gap;
  logic [BURST_W:0]    burst_reserved;
  logic [ENTRY_W:0]    entries_used;
  logic [ENTRY_W-1:0]  alloc_pointer;

  // Fetch pipeline
  logic                grant_valid;
  logic [QUEUE_W-1:0]  grant_queue;
  logic [QUEUES-1:0]   grant_onehot;
  logic [ENTRY_W-1:0]  grant_entry;

  logic                s1_valid;
  logic [QUEUE_W-1:0]  s1_queue;
  logic [ENTRY_W-1:0]  s1_entry;
  logic [INDEX_W-1:0]  s1_pi;
  logic [INDEX_W-1:0]  s1_ci;
  logic [QUEUES-1:0]   ci_select;
  logic [INDEX_W-1:0]  selected_ci;

  logic                s2_valid;
  logic [QUEUE_W-1:0]  s2_queue;
  logic [ENTRY_W-1:0]  s2_entry;
  logic [INDEX_W:0]    s2_difference;
  logic [INDEX_W-1:0]  s2_ci;

  logic [INDEX_W-1:0]  wrapped;
  logic [3:0]          element_size;
  logic [INDEX_W-1:0]  available;
  logic [INDEX_W-1:0]  to_end_less_one;

  logic                s3_valid;
  logic [QUEUE_W-1:0]  s3_queue;
  logic [ENTRY_W-1:0]  s3_entry;
  logic [63:4]         s3_base;
  logic [2:0]          s3_available;
  logic [2:0]          s3_to_end;
  logic [15:0]         s3_offset;
  logic [1:0]          s3_size;
  logic [1:0]          s3_size_class;

  logic [1:0]          size_class;
  logic [2:0]          need_command;
  logic [2:0]          read_elements;
  logic [2:0]          first_elements;
  logic [2:0]          total_chunks;
  logic [2:0]          first_chunks;

  logic                s4_valid;
  logic [QUEUE_W-1:0]  s4_queue;
  logic [ENTRY_W-1:0]  s4_entry;
  logic [11:4]         s4_start_line;
  logic [2:0]          s4_first_chunks;
  logic [2:0]          s4_second_chunks;
  logic [2:0]          s4_read_elements;
  logic [1:0]          s4_size_class;
  logic [2:0]          s4_to_end;

  logic [8:0]          start_room;
  logic [8:0]          base_room;
  logic [2:0]          piece_length [4];

  // Pieces: bursts of one IU in read order
  logic                s5_valid;
  logic [QUEUE_W-1:0]  s5_queue;
  logic [ENTRY_W-1:0]  s5_entry;
  logic [58:0]         s5_start;
  logic [58:0]         s5_base;
  logic                s5_odd [4];
  logic [2:0]          s5_length [4];
  logic [2:0]          s5_read_elements;
  logic [1:0]          s5_size_class;
  logic [2:0]          s5_to_end;

  logic [7:0]          iu_masks;
  logic [3:0]          piece_count;

  logic [3:0]          s6_pending;
  logic                push_valid;
  logic [1:0]          push_piece;
  logic [58:0]         push_origin;
  logic [51:0]         push_line;
  logic [58:0]         push_address;
  logic [1:0]          push_len;

  // Burst queue
  logic [58:0]         burst_address [BURSTS];
  logic [1:0]          burst_len [BURSTS];
  logic [BURST_W-1:0]  burst_write;
  logic [BURST_W-1:0]  burst_read;
  logic [BURST_W:0]    burst_count;
  logic                burst_pop;

  // Entries, one IU each, owning staging rows 2e and 2e + 1
  logic [ENTRIES-1:0]  entry_described;
  logic [ENTRIES-1:0]  entry_complete;
  logic [ENTRIES-1:0]  entry_waiting;
  logic [ENTRIES-1:0]  entry_error;
  logic [QUEUE_W-1:0]  entry_queue [ENTRIES];
  logic [7:0]          entry_masks [ENTRIES];
  logic [2:0]          entry_read_elements [ENTRIES];
  logic [1:0]          entry_size_class [ENTRIES];
  logic [2:0]          entry_to_end [ENTRIES];

  // Alignment
  logic [ENTRY_W-1:0]  data_pointer;
  logic [ENTRY_W-1:0]  data_pointer_next;
  logic                load_next;
  logic                load_current;
  logic                current_valid;
  logic [QUEUE_W-1:0]  current_queue;
  logic [7:0]          current_masks;
  logic [2:0]          current_read_elements;
  logic [1:0]          current_size_class;
  logic [2:0]          need_command_current;
  logic [2:0]          need_tmf_current;
  logic                current_short_command;
  logic                current_short_tmf;
  logic [2:0]          current_to_end;
  logic                current_first;
  logic                current_command;
  logic                current_tmf;
  logic                current_error;
  logic                row_written;
  logic                pending_valid;
  logic [127:0]        pending_data;

  logic                beat;
  logic [1:0]          mask;
  logic                last_beat;
  logic                both;
  logic [127:0]        beat_low;
  logic [127:0]        beat_high;
  logic [127:0]        first_chunk;
  logic [7:0]          type_byte;
  logic                type_command;
  logic                type_tmf;
  logic                iu_failed;
  logic                flush;
  logic                row_write;

  // CI commit
  logic                c1_valid;
  logic [QUEUE_W-1:0]  c1_queue;
  logic [2:0]          c1_take;
  logic [2:0]          c1_to_end;
  logic [QUEUES-1:0]   c1_onehot;
  logic [QUEUES-1:0]   c2_onehot;
  logic                c1_tmf;
  logic                c2_valid;
  logic [QUEUE_W-1:0]  c2_queue;
  logic [INDEX_W-1:0]  c2_ci;
  logic                c2_tmf;

  // Presentation
  logic [ENTRY_W-1:0]  present_pointer;
  logic                present_release;

  // Context SRAM port
  logic                sram_enable;
  logic                sram_write;
  logic [5:0]          sram_address;
  logic [255:0]        sram_wdata;
  // Reserved bits of the row are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]        sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Context fields of the last row read
  logic [63:0]         ctx_base;
  logic [63:0]         ctx_write_back;
  logic [11:0]         ctx_last_index;
  logic [3:0]          ctx_element_size;
  logic [255:0]        ctx_row;

  // Configuration access
  typedef enum logic [2:0] {
    CFG_IDLE, CFG_WAIT, CFG_READ, CFG_HOLD, CFG_DATA, CFG_WRITE
  } cfg_state_t;
  cfg_state_t          cfg_state;
  logic                cfg_write;
  logic [QUEUE_W-1:0]  cfg_queue;
  logic [1:0]          cfg_word;
  logic [63:0]         cfg_data;
  logic                cfg_sram_read;
  logic                cfg_sram_write;
  logic [255:0]        cfg_merged;
  logic                cfg_owns_row;

  // Write-back
  typedef enum logic [2:0] {
    WB_IDLE, WB_PICK, WB_READ, WB_HOLD, WB_FORM, WB_SEND
  } wb_state_t;
  wb_state_t           wb_state;
  logic [QUEUES-1:0]   wb_above;
  logic [QUEUES-1:0]   wb_onehot;
  logic [QUEUE_W-1:0]  wb_queue;
  logic [INDEX_W-1:0]  wb_ci;
  logic                wb_sram_read;
  logic [2:0]          wb_lane;
  logic [7:0]          group_high;
  logic [7:0]          group_any;
  logic [7:0]          group_choice;
  logic [2:0]          wb_group;
  logic                wb_group_high;
  logic [7:0]          member_request;
  logic [7:0]          member_choice;

  // --------------------------------------------------------------------------
  // Per-queue indices and flags
  // --------------------------------------------------------------------------

  // Doorbells are registered at the input
  always_ff @(posedge clk) begin
    if (rst)
      doorbell_valid <= 1'b0;
    else
      doorbell_valid <= iq_db_valid;
    doorbell_select <= QUEUES'(1) << iq_db_queue;
    doorbell_index  <= iq_db_index;
  end

  // Releases are registered at the input
  always_ff @(posedge clk) begin
    if (rst)
      release_valid <= 1'b0;
    else
      release_valid <= tmf_release_valid;
    release_queue <= tmf_release_queue;
  end

  // Each index array loads one shared value. The word 2 write that clears a
  // queue's indices waits for a cycle without a doorbell or commit.
  assign index_clear = rst | (cfg_sram_write & (cfg_word == 2'd2));
  assign pi_value    = index_clear ? '0 : doorbell_index;
  assign ci_value    = index_clear ? '0 : c2_ci;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      doorbell_hit[q]   = doorbell_valid & doorbell_select[q];
      commit_onehot[q]  = c2_queue == QUEUE_W'(q);
      commit_hit[q]     = c2_valid & commit_onehot[q];
      release_hit[q]    = release_valid & (release_queue == QUEUE_W'(q));
      write_back_hit[q] = wb_sram_read & wb_onehot[q];
      index_reset[q]    = cfg_sram_write & (cfg_word == 2'd2) & (cfg_queue == QUEUE_W'(q));
      pi_next[q] = (rst | index_reset[q] | doorbell_hit[q]) ? pi_value : pi[q];
      ci_next[q] = (rst | index_reset[q] | commit_hit[q]) ? ci_value : ci[q];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      pi[q] <= pi_next[q];
      ci[q] <= ci_next[q];
    end
  end

  // Emptiness is compared only for the queues that a doorbell or a commit
  // changes. The doorbell's queue is also registered one-hot, so that its
  // CI lookup needs no decoder behind the register.
  always_comb begin
    doorbell_ci = '0;
    for (int q = 0; q < QUEUES; q++)
      doorbell_ci = doorbell_ci | (ci[q] & {INDEX_W{doorbell_select[q]}});
  end

  assign doorbell_moves        = doorbell_index != doorbell_ci;
  assign doorbell_meets_commit = doorbell_index != c2_ci;
  assign commit_leaves         = selected_pi != c2_ci;

  always_ff @(posedge clk) begin
    if (rst) begin
      nonempty <= '0;
      enabled  <= '0;
      held     <= '0;
      inflight <= '0;
      dirty    <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (index_reset[q])
          nonempty[q] <= 1'b0;
        else if (doorbell_hit[q] & commit_hit[q])
          nonempty[q] <= doorbell_meets_commit;
        else if (doorbell_hit[q])
          nonempty[q] <= doorbell_moves;
        else if (commit_hit[q])
          nonempty[q] <= commit_leaves;

        if (index_reset[q])
          enabled[q] <= cfg_data[CTX_ENABLE - 128];

        if (commit_hit[q] & c2_tmf)
          held[q] <= 1'b1;
        else if (release_hit[q] | index_reset[q])
          held[q] <= 1'b0;

        if (grant_valid & grant_onehot[q])
          inflight[q] <= 1'b1;
        else if (commit_hit[q])
          inflight[q] <= 1'b0;

        // A commit in the cycle of the sample keeps the queue dirty
        if (commit_hit[q])
          dirty[q] <= 1'b1;
        else if (write_back_hit[q] | index_reset[q])
          dirty[q] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // A grant shares the index selects with the commit, so it waits out the
  // two cycles after an IU's last beat

  // The queue's own read in flight covers the two cycles in which oq_room
  // does not yet count its admit
  // The request is registered. A queue that a grant, a commit or a context
  // access takes out of it is blocked by grant_gap, inflight or the block of
  // the accepted access in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      request <= '0;
    else
      request <= nonempty & enabled & ~held & ~inflight & oq_room & ~cfg_block_next;
  end

  assign grant_allowed = (grant_gap == 3'd0)
                       & ((cfg_state == CFG_IDLE) | (cfg_state == CFG_WAIT))
                       & (burst_reserved <= (BURST_W+1)'(BURSTS - 4))
                       & (entries_used < (ENTRY_W+1)'(ENTRIES))
                       & ~(beat & last_beat) & ~c1_valid;

  assign choice = round_robin(request, rr_above);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid  <= 1'b0;
      grant_gap    <= 3'd0;
      rr_above     <= '1;
    end else begin
      grant_valid <= grant_allowed & (|request);
      if (grant_valid)
        rr_above <= ~((grant_onehot << 1) - 1'b1);
      if (grant_allowed & (|request)) begin
        grant_gap <= 3'(GRANT_SPACE - 1);
      end else if (grant_gap != 3'd0) begin
        grant_gap <= grant_gap - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_onehot <= choice;
    grant_queue  <= encode(choice);
    grant_entry  <= alloc_pointer;
  end

  assign admit_valid = grant_valid;
  assign admit_queue = grant_queue;

  // --------------------------------------------------------------------------
  // Entries in use and burst queue reservation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer  <= '0;
      entries_used   <= '0;
      burst_reserved <= '0;
    end else begin
      if (grant_valid)
        alloc_pointer <= next_entry(alloc_pointer);
      entries_used <= entries_used + (ENTRY_W+1)'(grant_valid) - (ENTRY_W+1)'(present_release);
      burst_reserved <= burst_reserved
                      + (grant_allowed & (|request) ? (BURST_W+1)'(4) : '0)
                      - (s5_valid ? (BURST_W+1)'(4 - piece_count) : '0)
                      - (BURST_W+1)'(burst_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: indices of the granted queue, context read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= grant_valid;
      s2_valid <= s1_valid;
    end
  end

  // The commit and the write-back take the CI select in cycles without a
  // grant, and the commit takes the PI select
  assign ci_select   = c1_valid ? c1_onehot : (grant_valid ? grant_onehot : wb_onehot);
  assign selected_ci = select_index(ci, ci_select);
  assign pi_select   = c2_valid ? c2_onehot : grant_onehot;
  assign selected_pi = select_index(pi, pi_select);

  always_ff @(posedge clk) begin
    s1_queue      <= grant_queue;
    s1_entry      <= grant_entry;
    s1_pi         <= selected_pi;
    s1_ci         <= selected_ci;
    s2_queue      <= s1_queue;
    s2_entry      <= s1_entry;
    s2_difference <= {1'b0, s1_pi} - {1'b0, s1_ci};
    s2_ci         <= s1_ci;
  end

  // --------------------------------------------------------------------------
  // Context SRAM
  // --------------------------------------------------------------------------

  // The fetch owns the port in the cycle after a grant, configuration next,
  // then the write-back
  assign cfg_sram_read  = ~grant_valid & (cfg_state == CFG_READ);
  assign cfg_sram_write = ~grant_valid & ~doorbell_valid & ~c2_valid & (cfg_state == CFG_WRITE);
  assign wb_sram_read   = ~grant_valid & ~c1_valid & ((cfg_state == CFG_IDLE) | (cfg_state == CFG_WAIT))
                        & (wb_state == WB_READ);

  always_comb begin
    sram_enable  = grant_valid | cfg_sram_read | cfg_sram_write | wb_sram_read;
    sram_write   = cfg_sram_write;
    sram_address = grant_valid ? grant_queue : ((cfg_state == CFG_READ) | (cfg_state == CFG_WRITE) ? cfg_queue : wb_queue);
    sram_wdata   = cfg_merged;
  end

  sram_64x256 u_iq_ctx (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // The fields are held from the configuration read to its write, and no
  // other read is started from the configuration read on. Reserved bits are
  // not kept, so they read as zero.
  assign cfg_owns_row = (cfg_state == CFG_DATA) | (cfg_state == CFG_WRITE);

  always_ff @(posedge clk) begin
    if (~cfg_owns_row) begin
      ctx_base         <= sram_rdata[CTX_BASE +: 64];
      ctx_write_back   <= sram_rdata[CTX_WRITE_BACK +: 64];
      ctx_last_index   <= sram_rdata[CTX_LAST_INDEX +: INDEX_W];
      ctx_element_size <= sram_rdata[CTX_ELEMENT_SIZE +: 4];
    end
  end

  always_comb begin
    ctx_row = '0;
    ctx_row[CTX_BASE +: 64]               = ctx_base;
    ctx_row[CTX_WRITE_BACK +: 64]         = ctx_write_back;
    ctx_row[CTX_LAST_INDEX +: INDEX_W]    = ctx_last_index;
    ctx_row[CTX_ELEMENT_SIZE +: 4]        = ctx_element_size;
  end

  // --------------------------------------------------------------------------
  // Stage 3: available elements, elements to the ring end, element offset
  // --------------------------------------------------------------------------

  // PI - CI + last index + 1 on a wrap, and last index - CI to the ring end
  assign wrapped         = INDEX_W'(index_sum(s2_difference, {1'b0, ctx_last_index}, 1'b1));
  assign to_end_less_one = INDEX_W'(index_sum({1'b0, ctx_last_index}, ~{1'b0, s2_ci}, 1'b1));
  assign element_size = (ctx_element_size == 4'd0) ? 4'd1 : ctx_element_size;
  assign available    = s2_difference[INDEX_W] ? wrapped : s2_difference[INDEX_W-1:0];

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  // Held until the next IU, so stages 4 and 5 read them
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_queue     <= s2_queue;
      s3_entry     <= s2_entry;
      s3_base      <= ctx_base[63:4];
      s3_available <= (|available[INDEX_W-1:3]) ? 3'd7 : available[2:0];
      s3_to_end    <= ((|to_end_less_one[INDEX_W-1:3]) | (&to_end_less_one[2:0])) ? 3'd7 : to_end_less_one[2:0] + 3'd1;
      s3_offset    <= 16'(s2_ci) * 16'(element_size);
      s3_size      <= element_size[1:0];
      s3_size_class <= {element_size == 4'd1, element_size <= 4'd3};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: elements and chunks read, start line
  // --------------------------------------------------------------------------

  always_comb begin
    size_class     = s3_size_class;
    need_command   = command_elements(size_class);
    read_elements  = (s3_available < need_command) ? s3_available : need_command;
    first_elements = (s3_to_end < read_elements) ? s3_to_end : read_elements;
    total_chunks   = chunks_of(read_elements, s3_size_class, s3_size);
    first_chunks   = chunks_of(first_elements, s3_size_class, s3_size);
    if (first_chunks > total_chunks)
      first_chunks = total_chunks;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    s4_queue         <= s3_queue;
    s4_entry         <= s3_entry;
    s4_start_line    <= s3_base[11:4] + s3_offset[7:0];
    s4_first_chunks  <= first_chunks;
    s4_second_chunks <= total_chunks - first_chunks;
    s4_read_elements <= read_elements;
    s4_size_class    <= size_class;
    s4_to_end        <= s3_to_end;
  end

  // --------------------------------------------------------------------------
  // Stage 5: bursts split at the ring end and at 4 KB
  // --------------------------------------------------------------------------

  // Chunks left before the next 4 KB line
  assign start_room = 9'd256 - {1'b0, s4_start_line};
  assign base_room  = 9'd256 - {1'b0, s3_base[11:4]};

  always_comb begin
    piece_length[0] = (start_room < 9'(s4_first_chunks)) ? start_room[2:0] : s4_first_chunks;
    piece_length[1] = s4_first_chunks - piece_length[0];
    piece_length[2] = (base_room < 9'(s4_second_chunks)) ? base_room[2:0] : s4_second_chunks;
    piece_length[3] = s4_second_chunks - piece_length[2];
  end

  always_ff @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  // Held until the next IU, so the pushes read them directly
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_queue         <= s4_queue;
      s5_entry         <= s4_entry;
      s5_start         <= 59'((s3_base + 60'(s3_offset)) >> 1);
      s5_base          <= s3_base[63:5];
      s5_odd[0]        <= s4_start_line[4];
      s5_odd[1]        <= 1'b0;
      s5_odd[2]        <= s3_base[4];
      s5_odd[3]        <= 1'b0;
      for (int p = 0; p < 4; p++)
        s5_length[p] <= piece_length[p];
      s5_read_elements <= s4_read_elements;
      s5_size_class    <= s4_size_class;
      s5_to_end        <= s4_to_end;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: IU beat masks, entry description and burst queue pushes
  // --------------------------------------------------------------------------

  always_comb begin
    logic [5:0] masks;
    logic [2:0] beats;
    logic [3:0] position;
    iu_masks    = '0;
    piece_count = '0;
    position    = '0;
    for (int p = 0; p < 4; p++) begin
      masks = beat_masks(s5_odd[p], s5_length[p]);
      beats = (s5_length[p] == 3'd0) ? 3'd0 : 3'((4'(s5_odd[p]) + 4'(s5_length[p]) + 4'd1) >> 1);
      for (int b = 0; b < 3; b++)
        if (3'(b) < beats)
          for (int k = 0; k < 4; k++)
            if (position + 4'(b) == 4'(k))
              iu_masks[2*k +: 2] = masks[2*b +: 2];
      position    = position + 4'(beats);
      piece_count = piece_count + 4'(s5_length[p] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_pending <= '0;
    end else if (s5_valid) begin
      for (int p = 0; p < 4; p++)
        s6_pending[p] <= s5_length[p] != 3'd0;
    end else if (push_valid) begin
      s6_pending[push_piece] <= 1'b0;
    end
  end

  // Pieces 1 and 3 start on the 4 KB line after pieces 0 and 2
  always_comb begin
    push_valid   = |s6_pending;
    push_piece   = s6_pending[0] ? 2'd0 : (s6_pending[1] ? 2'd1 : (s6_pending[2] ? 2'd2 : 2'd3));
    push_origin  = push_piece[1] ? s5_base : s5_start;
    push_line    = push_origin[58:7] + 1'b1;
    push_address = push_piece[0] ? {push_line, 7'd0} : push_origin;
    push_len     = 2'((4'(s5_odd[push_piece]) + 4'(s5_length[push_piece]) - 4'd1) >> 1);
  end

  // --------------------------------------------------------------------------
  // Burst queue
  // --------------------------------------------------------------------------

  assign burst_pop = rd_req_valid & rd_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_write <= '0;
      burst_read  <= '0;
      burst_count <= '0;
    end else begin
      if (push_valid)
        burst_write <= next_burst(burst_write);
      if (burst_pop)
        burst_read <= next_burst(burst_read);
      burst_count <= burst_count + (BURST_W+1)'(push_valid) - (BURST_W+1)'(burst_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      burst_address[burst_write] <= push_address;
      burst_len[burst_write]     <= push_len;
    end
  end

  assign rd_req_valid   = burst_count != '0;
  assign rd_req_address = {burst_address[burst_read], 5'd0};
  assign rd_req_len     = {6'd0, burst_len[burst_read]};

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_described <= '0;
      entry_complete  <= '0;
      entry_error     <= '0;
    end else begin
      if (s5_valid)
        entry_described[s5_entry] <= 1'b1;
      if (beat & last_beat) begin
        entry_complete[data_pointer] <= 1'b1;
        entry_error[data_pointer]    <= iu_failed;
      end
      if (present_release) begin
        entry_described[present_pointer] <= 1'b0;
        entry_complete[present_pointer]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      entry_queue[s5_entry]         <= s5_queue;
      entry_masks[s5_entry]         <= iu_masks;
      entry_read_elements[s5_entry] <= s5_read_elements;
      entry_size_class[s5_entry]    <= s5_size_class;
      entry_to_end[s5_entry]        <= s5_to_end;
    end
  end

  // --------------------------------------------------------------------------
  // Alignment into staging rows
  // --------------------------------------------------------------------------

  // The next IU's description is loaded at the edge of the last beat, so
  // that its first beat may follow at once
  assign beat      = rd_data_valid & current_valid;
  assign mask      = current_masks[1:0];
  assign last_beat = current_masks[3:2] == 2'b00;
  assign both      = mask == 2'b11;
  assign beat_low  = rd_data[127:0];
  assign beat_high = rd_data[255:128];

  assign first_chunk  = mask[0] ? beat_low : beat_high;
  assign type_byte    = mask[0] ? rd_data[7:0] : rd_data[135:128];
  assign type_command = current_first ? (type_byte == IU_COMMAND) : current_command;
  assign type_tmf     = current_first ? (type_byte == IU_TMF) : current_tmf;
  assign iu_failed    = (current_error & ~current_first) | rd_data_error
                      | (type_command & current_short_command) | (type_tmf & current_short_tmf);

  // A single chunk on the last beat before any row is written is row 0 alone
  assign flush     = last_beat & ~row_written & ~pending_valid & ~both;
  assign row_write = pending_valid | both | flush;

  // With every entry in use the data pointer reaches an entry that is
  // complete but not yet presented. It waits there until the entry is freed
  // and described again, so the old description never takes the new data.
  assign entry_waiting     = entry_described & ~entry_complete;

  assign data_pointer_next = next_entry(data_pointer);
  assign load_next         = beat & last_beat;
  assign load_current      = (beat & last_beat) | ~current_valid;

  assign need_command_current  = command_elements(current_size_class);
  assign need_tmf_current      = tmf_elements(current_size_class[1]);
  assign current_short_command = current_read_elements < need_command_current;
  assign current_short_tmf     = current_read_elements < need_tmf_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_pointer   <= '0;
      current_valid  <= 1'b0;
      stage_wr_valid <= 1'b0;
      pending_valid  <= 1'b0;
      row_written    <= 1'b0;
      current_first  <= 1'b1;
    end else begin
      stage_wr_valid <= beat & row_write;

      if (beat & last_beat)
        data_pointer <= data_pointer_next;
      if (load_current)
        current_valid <= load_next ? entry_waiting[data_pointer_next] : entry_waiting[data_pointer];

      if (beat) begin
        pending_valid <= ~last_beat & (pending_valid ^ ~both);
        row_written   <= ~last_beat & (row_written | row_write);
        current_first <= last_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      current_queue         <= load_next ? entry_queue[data_pointer_next] : entry_queue[data_pointer];
      current_masks         <= load_next ? entry_masks[data_pointer_next] : entry_masks[data_pointer];
      current_read_elements <= load_next ? entry_read_elements[data_pointer_next] : entry_read_elements[data_pointer];
      current_size_class    <= load_next ? entry_size_class[data_pointer_next] : entry_size_class[data_pointer];
      current_to_end        <= load_next ? entry_to_end[data_pointer_next] : entry_to_end[data_pointer];
    end else if (beat) begin
      current_masks <= {2'b00, current_masks[7:2]};
    end

    if (beat) begin
      current_command <= type_command;
      current_tmf     <= type_tmf;
      current_error   <= iu_failed;
    end

    if (beat & ~both)
      pending_data <= mask[1] ? beat_high : beat_low;
    else if (beat)
      pending_data <= beat_high;

    stage_wr_row  <= {3'b000, data_pointer, row_written};
    stage_wr_data <= {pending_valid ? (mask[0] ? beat_low : beat_high) : beat_high,
                      pending_valid ? pending_data : first_chunk};
  end

  // --------------------------------------------------------------------------
  // CI commit, after the IU's last beat
  // --------------------------------------------------------------------------

  // A TMF with a read error is dropped by the parser, so it never holds its
  // queue

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      c1_valid <= beat & last_beat;
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat & last_beat) begin
      c1_queue  <= current_queue;
      for (int q = 0; q < QUEUES; q++)
        c1_onehot[q] <= current_queue == QUEUE_W'(q);
      c1_take   <= type_command ? (current_short_command ? current_read_elements : need_command_current)
                 : (type_tmf ? (current_short_tmf ? current_read_elements : need_tmf_current) : 3'd1);
      c1_to_end <= current_to_end;
      c1_tmf    <= type_tmf & ~iu_failed;
    end
  end

  always_ff @(posedge clk) begin
    c2_queue <= c1_queue;
    c2_onehot <= c1_onehot;
    c2_tmf   <= c1_tmf;
    c2_ci    <= (c1_take >= c1_to_end) ? INDEX_W'(c1_take - c1_to_end) : selected_ci + INDEX_W'(c1_take);
  end

  // --------------------------------------------------------------------------
  // Presentation to the parser, in fetch order
  // --------------------------------------------------------------------------

  assign present_release = iu_valid & iu_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      iu_valid        <= 1'b0;
      present_pointer <= '0;
    end else if (present_release) begin
      iu_valid        <= 1'b0;
      present_pointer <= next_entry(present_pointer);
    end else if (~iu_valid & entry_complete[present_pointer]) begin
      iu_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~iu_valid) begin
      iu_row   <= {3'b000, present_pointer, 1'b0};
      iu_queue <= entry_queue[present_pointer];
      iu_error <= entry_error[present_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------

  // A word 2 write waits for the queue's read in flight, so that its commit
  // never lands on the reset indices
  assign ctx_req_ready = cfg_state == CFG_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_state     <= CFG_IDLE;
      ctx_rsp_valid <= 1'b0;
    end else begin
      ctx_rsp_valid <= 1'b0;
      case (cfg_state)
        CFG_IDLE:  if (ctx_req_valid) cfg_state <= CFG_WAIT;
        CFG_WAIT:  if (~inflight[cfg_queue]) cfg_state <= CFG_READ;
        CFG_READ:  if (cfg_sram_read) cfg_state <= CFG_HOLD;
        CFG_HOLD:  cfg_state <= CFG_DATA;
        CFG_DATA: begin
          if (cfg_write) begin
            cfg_state <= CFG_WRITE;
          end else begin
            cfg_state     <= CFG_IDLE;
            ctx_rsp_valid <= 1'b1;
          end
        end
        CFG_WRITE: if (cfg_sram_write) cfg_state <= CFG_IDLE;
        default:   cfg_state <= CFG_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_req_valid & ctx_req_ready) begin
      cfg_write <= ctx_req_write;
      cfg_queue <= ctx_req_word[7:2];
      cfg_word  <= ctx_req_word[1:0];
      cfg_data  <= ctx_req_data;
    end
  end

  // The fields are still held in the cycle of the response
  always_comb begin
    ctx_rsp_data = ctx_row[64*cfg_word +: 64];
    if (cfg_word == 2'd2)
      ctx_rsp_data[CTX_ENABLE - 128] = enabled[cfg_queue];
  end

  always_comb begin
    for (int w = 0; w < 4; w++)
      cfg_merged[64*w +: 64] = (cfg_word == 2'(w)) ? cfg_data : ctx_row[64*w +: 64];
  end

  assign cfg_block_queue = (cfg_state == CFG_IDLE) ? ctx_req_word[7:2] : cfg_queue;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      cfg_block_next[q] = ((cfg_state != CFG_IDLE) | ctx_req_valid) & (cfg_block_queue == QUEUE_W'(q));
  end

  // --------------------------------------------------------------------------
  // CI write-back, coalesced per queue
  // --------------------------------------------------------------------------

  // Round-robin over the dirty queues in two steps: the group of eight, then
  // the queue within it
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_high[g] = |(dirty[8*g +: 8] & wb_above[8*g +: 8]);
      group_any[g]  = |dirty[8*g +: 8];
    end
    group_choice = (|group_high) ? (group_high & (~group_high + 1'b1)) : (group_any & (~group_any + 1'b1));
    member_request = dirty[8*wb_group +: 8] & (wb_group_high ? wb_above[8*wb_group +: 8] : 8'hFF);
    member_choice  = member_request & (~member_request + 1'b1);
  end

  // The queue's CI is sampled and its dirty flag cleared when its context is
  // read, so a later commit raises the flag again
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_state <= WB_IDLE;
      wb_above <= '1;
      wr_valid <= 1'b0;
      wd_valid <= 1'b0;
    end else begin
      case (wb_state)
        WB_IDLE: begin
          if (|dirty) begin
            wb_group      <= 3'(encode(QUEUES'(group_choice)));
            wb_group_high <= |group_high;
            wb_state      <= WB_PICK;
          end
        end
        WB_PICK: begin
          wb_queue <= {wb_group, 3'(encode(QUEUES'(member_choice)))};
          for (int q = 0; q < QUEUES; q++)
            wb_onehot[q] <= (q / 8 == int'(wb_group)) & member_choice[q % 8];
          wb_state <= (|member_request) ? WB_READ : WB_IDLE;
        end
        WB_READ: begin
          wb_above <= ~((wb_onehot << 1) - 1'b1);
          if (wb_sram_read)
            wb_state <= WB_HOLD;
        end
        WB_HOLD: wb_state <= WB_FORM;
        WB_FORM: begin
          wr_valid <= 1'b1;
          wd_valid <= 1'b1;
          wb_state <= WB_SEND;
        end
        WB_SEND: begin
          if (wr_ready)
            wr_valid <= 1'b0;
          if (wd_ready)
            wd_valid <= 1'b0;
          if ((~wr_valid | wr_ready) & (~wd_valid | wd_ready))
            wb_state <= WB_IDLE;
        end
        default: wb_state <= WB_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (wb_sram_read)
      wb_ci <= selected_ci;
    if (wb_state == WB_FORM) begin
      wr_address <= {ctx_write_back[63:5], 5'd0};
      wb_lane    <= ctx_write_back[4:2];
    end
  end

  assign wr_len  = 8'd0;
  assign wd_last = 1'b1;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      wd_data[32*lane +: 32] = (wb_lane == 3'(lane)) ? {20'd0, wb_ci} : 32'd0;
      wd_strb[4*lane +: 4]   = (wb_lane == 3'(lane)) ? 4'hF : 4'h0;
    end
  end

endmodule
