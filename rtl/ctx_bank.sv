// ============================================================================
// ctx_bank.sv : one context bank of 256 task slots
// ============================================================================

module ctx_bank
  import pqi_pkg::*;
#(
  parameter int BANKS = 12
)(
  input  logic                  clk,
  input  logic                  rst,

  // Allocation
  input  logic                  alloc_new,
  input  logic                  alloc_write,
  input  logic [SLOT_W-1:0]     alloc_slot,
  input  logic [BODY_W-1:0]     alloc_body,

  // Key write queue push
  input  logic                  push_valid,
  input  logic [SLOT_W-1:0]     push_slot,
  input  logic [KEY_W-1:0]      push_key,

  // Completion lookup
  input  logic                  lookup_hit,
  input  logic [SLOT_W-1:0]     lookup_slot,
  output logic                  lookup_busy,
  output logic                  lookup_abort,
  output logic [BODY_DATA_W-1:0] body_word,
  output logic [BODY_HAMMING_W-1:0] body_syndrome,
  output logic                  body_parity,

  // Scan
  input  logic                  scan_start,
  input  logic [QUEUE_W-1:0]    scan_queue,
  input  logic [REQUEST_W-1:0]  scan_request_id,
  input  logic [LUN_W-1:0]      scan_lun,
  input  logic                  scan_use_queue,
  input  logic                  scan_use_request,
  output logic                  scan_mark,
  output logic                  scan_last,
  output logic                  key_corrected,
  output logic                  key_uncorrectable,

  // Status
  output logic                  free_valid,
  output logic [SLOT_W-1:0]     free_slot,
  output logic                  key_full,
  output logic                  key_room,
  output logic                  key_empty
);

  // Round-robin choice puts up to 6 key writes of one scan into a bank below
  // 8 banks. Allocations beyond that wait in the crossbar's spill queue.
  localparam int DEPTH   = (BANKS >= 8) ? 4 : 8;
  localparam int DEPTH_W = $clog2(DEPTH);

  logic                      scan_first;
  logic [QUEUE_W-1:0]        criteria_queue;
  logic [REQUEST_W-1:0]      criteria_request_id;
  logic [LUN_W-1:0]          criteria_lun;
  logic                      criteria_use_queue;
  logic                      criteria_use_request;


  logic [SLOTS-1:0]          busy;
  logic [SLOTS-1:0]          abort_pending;
  logic [SLOTS-1:0]          scan_eligible;
  logic [SLOTS-1:0]          alloc_onehot;
  logic [SLOTS-1:0]          commit_onehot;
  logic [SLOTS-1:0]          mark_onehot;

  logic                      scanning;
  logic [SLOT_W-1:0]         scan_pointer;
  logic [SLOT_W-1:0]         scan_following;
  logic [SLOT_W-1:0]         following_next;
  logic [15:0]               eligible_column;
  logic                      following_commit;
  logic                      next_eligible;
  logic [15:0]               lookup_busy_column;
  logic [15:0]               lookup_abort_column;
  logic [15:0]               lookup_row;
  logic                      scan_active;
  logic [SLOT_W-1:0]         read_slot;
  logic                      read_eligible;
  logic                      read_now;
  logic                      read1_valid;
  logic                      read1_position;
  logic [SLOT_W-1:0]         read1_slot;
  logic                      read2_valid;
  logic                      read2_position;
  logic [SLOT_W-1:0]         read2_slot;
  logic [KEY_DATA_W-1:0]     key_word;
  logic                      match_valid;
  logic                      match_position;
  logic [SLOT_W-1:0]         match_slot;

  logic [KEY_DATA_W-1:0]     key_data;
  logic [KEY_HAMMING_W-1:0]  key_check;
  logic [KEY_HAMMING_W-1:0]  key_syndrome;
  logic                      key_parity;
  logic [KEY_DATA_W-1:0]     key_flip;
  logic [KEY_DATA_W-1:0]     key_fixed;
  logic                      key_single;
  logic                      key_double;
  logic                      key_match;

  logic [SLOT_W+KEY_W-1:0]   queue_entry [DEPTH];
  logic [DEPTH_W-1:0]        queue_head;
  logic [DEPTH_W-1:0]        queue_tail;
  logic [DEPTH_W:0]          queue_count;
  logic                      key_write;
  logic [SLOT_W-1:0]         head_slot;
  logic [KEY_W-1:0]          head_key;
  logic [KEY_W-1:0]          key_rdata;

  logic                      body_write;
  logic [BODY_W-1:0]         body_rdata;
  logic [BODY_HAMMING_W-1:0] body_check;

  logic [SLOTS-1:0]          free_vector;
  logic [15:0]               group_free;
  logic [15:0][3:0]          group_first;
  logic [15:0]               group_free_q;
  logic [15:0][3:0]          group_first_q;
  logic [3:0]                first_group;
  logic [15:0]               ahead_rows;
  logic [15:0]               ahead_free;
  logic [3:0]                ahead_group;

  // --------------------------------------------------------------------------
  // Slot decoders
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      alloc_onehot[i]  = alloc_new & (alloc_slot == SLOT_W'(i));
      commit_onehot[i] = lookup_hit & (lookup_slot == SLOT_W'(i));
      mark_onehot[i]   = match_valid & (match_slot == SLOT_W'(i));
    end
  end

  // --------------------------------------------------------------------------
  // Slot flops
  // --------------------------------------------------------------------------

  // An allocated slot is free, so its abort_pending and scan_eligible are
  // already clear. A mark that meets a commit of its slot is dropped by the
  // commit term.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= '0;
      abort_pending <= '0;
    end else begin
      busy          <= alloc_onehot | (busy & ~commit_onehot);
      abort_pending <= (abort_pending | mark_onehot) & ~commit_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_first)
      scan_eligible <= busy & ~commit_onehot;
    else
      scan_eligible <= scan_eligible & ~commit_onehot;
  end

  // The 256-way lookup is split at its register: the low slot bits pick a
  // column of each row here, and the registered row select finishes it on
  // the way to the crossbar.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      lookup_busy_column[g]  <= busy[g*16 + int'(lookup_slot[3:0])];
      lookup_abort_column[g] <= abort_pending[g*16 + int'(lookup_slot[3:0])];
      lookup_row[g]          <= lookup_hit & (lookup_slot[7:4] == 4'(g));
    end
  end

  assign lookup_busy  = |(lookup_busy_column & lookup_row);
  assign lookup_abort = |(lookup_abort_column & lookup_row);

  // --------------------------------------------------------------------------
  // Scan start and criteria
  // --------------------------------------------------------------------------

  // Registered in every bank, so that no wire across the die reaches the
  // key port or the compare in the cycle it is read
  always_ff @(posedge clk) begin
    if (rst)
      scan_first <= 1'b0;
    else
      scan_first <= scan_start;
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      criteria_queue       <= scan_queue;
      criteria_request_id  <= scan_request_id;
      criteria_lun         <= scan_lun;
      criteria_use_queue   <= scan_use_queue;
      criteria_use_request <= scan_use_request;
    end
  end

  // --------------------------------------------------------------------------
  // Scan pointer and key port
  // --------------------------------------------------------------------------

  // Slots that are not eligible are not read, and their cycles go to queued
  // key writes. The eligibility of the next slot is registered a cycle ahead
  // to keep the 256-way select off the key port. Slot 0 is read in the start
  // cycle and slot 1 is looked up then, before scan_eligible is loaded, so
  // both are decided on busy.
  assign scan_active   = scan_first | scanning;
  assign read_slot     = scan_first ? '0 : scan_pointer;
  assign read_eligible = scan_first ? busy[0] : next_eligible;
  assign read_now      = scan_active & read_eligible;
  assign key_write     = ~read_now & (queue_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning       <= 1'b0;
      scan_pointer   <= '0;
      scan_following <= '0;
    end else if (scan_first) begin
      scanning       <= 1'b1;
      scan_pointer   <= SLOT_W'(1);
      scan_following <= SLOT_W'(2);
    end else if (scanning) begin
      scanning       <= scan_pointer != '1;
      scan_pointer   <= scan_pointer + 1'b1;
      scan_following <= scan_following + 1'b1;
    end
  end

  // The 256-way select of the following slot is split the same way. A
  // cycle ahead, each row's column is taken from the value that
  // scan_eligible will hold, and a commit to the following slot in that
  // cycle is kept aside. A scan start always follows with slot 2, so its
  // columns need no select. following_next, the slot after scan_following
  // while scanning, is registered from the values that both take at the edge.
  always_ff @(posedge clk) begin
    if (rst)
      following_next <= '0;
    else if (scan_first)
      following_next <= SLOT_W'(3);
    else if (scanning)
      following_next <= (scan_pointer != '1) ? scan_following + SLOT_W'(2) : scan_following + SLOT_W'(1);
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++)
      eligible_column[g] <= scan_first ? busy[g*16 + 2] : scan_eligible[g*16 + int'(following_next[3:0])];
    following_commit <= lookup_hit & (scan_first ? lookup_slot == SLOT_W'(2) : lookup_slot == following_next);
  end

  always_ff @(posedge clk) begin
    if (scan_first)
      next_eligible <= busy[1] & ~(lookup_hit & (lookup_slot == SLOT_W'(1)));
    else
      next_eligible <= eligible_column[scan_following[7:4]] & ~following_commit &
                       ~(lookup_hit & (lookup_slot == scan_following));
  end

  // The head entry is registered from the entry that the head will point to,
  // or from the push that fills it in the same cycle, to keep the queue's
  // select off the key port
  logic [DEPTH_W-1:0]      head_next;
  logic [SLOT_W+KEY_W-1:0] head_entry;

  assign head_next = queue_head + DEPTH_W'(key_write);

  always_ff @(posedge clk) begin
    if (push_valid & (queue_tail == head_next))
      head_entry <= {push_slot, push_key};
    else
      head_entry <= queue_entry[head_next];
  end

  assign head_slot = head_entry[SLOT_W+KEY_W-1:KEY_W];
  assign head_key  = head_entry[KEY_W-1:0];

  sram_256x34 u_key (
    .clk   (clk),
    .ce    (read_now | key_write),
    .we    (key_write),
    .addr  (read_now ? read_slot : head_slot),
    .wdata (head_key),
    .rdata (key_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan pipeline
  // --------------------------------------------------------------------------

  // Each stage drops its slot when a commit clears it, so a slot reaches the
  // mark only while it is still eligible.
  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid    <= 1'b0;
      read1_position <= 1'b0;
      read2_valid    <= 1'b0;
      read2_position <= 1'b0;
      match_valid    <= 1'b0;
      match_position <= 1'b0;
    end else begin
      read1_valid    <= read_now & ~(lookup_hit & (lookup_slot == read_slot));
      read1_position <= scan_active;
      read2_valid    <= read1_valid & ~(lookup_hit & (lookup_slot == read1_slot));
      read2_position <= read1_position;
      match_valid    <= read2_valid & key_match & ~(lookup_hit & (lookup_slot == read2_slot));
      match_position <= read2_position;
    end
  end

  // Key SEC-DED, with the syndrome formed ahead of the read register
  always_comb begin
    for (int j = 0; j < KEY_HAMMING_W; j++)
      key_check[j] = ^(key_rdata[KEY_DATA_W-1:0] & KEY_CHECK_MASK[j]) ^ key_rdata[KEY_DATA_W+j];
  end

  always_ff @(posedge clk) begin
    read1_slot   <= read_slot;
    read2_slot   <= read1_slot;
    key_word     <= key_rdata[KEY_DATA_W-1:0];
    key_syndrome <= key_check;
    key_parity   <= ^key_rdata;
    match_slot   <= read2_slot;
  end

  assign key_data = key_word;

  always_comb begin
    for (int i = 0; i < KEY_DATA_W; i++) begin
      logic [KEY_HAMMING_W-1:0] column;
      for (int j = 0; j < KEY_HAMMING_W; j++)
        column[j] = KEY_CHECK_MASK[j][i];
      key_flip[i] = key_parity & (key_syndrome == column);
    end
  end

  // Odd parity with a syndrome that names no position is three or more bad
  // bits, and is treated as uncorrectable.
  always_comb begin
    logic known;
    known = (key_syndrome == '0) | (|key_flip);
    for (int j = 0; j < KEY_HAMMING_W; j++)
      known = known | (key_syndrome == KEY_HAMMING_W'(1 << j));
    key_single = key_parity & known;
    key_double = (key_syndrome != '0) & ~key_single;
  end

  assign key_fixed = key_data ^ key_flip;

  // An uncorrectable key matches every scan
  assign key_match = key_double |
                     ((key_fixed[KEY_LUN +: LUN_W] == criteria_lun) &
                      (~criteria_use_queue | (key_fixed[KEY_QUEUE +: QUEUE_W] == criteria_queue)) &
                      (~criteria_use_request | (key_fixed[KEY_REQUEST +: REQUEST_W] == criteria_request_id)));

  always_ff @(posedge clk) begin
    if (rst) begin
      key_corrected     <= 1'b0;
      key_uncorrectable <= 1'b0;
      scan_mark         <= 1'b0;
      scan_last         <= 1'b0;
    end else begin
      key_corrected     <= read2_valid & key_single & ~(lookup_hit & (lookup_slot == read2_slot));
      key_uncorrectable <= read2_valid & key_double & ~(lookup_hit & (lookup_slot == read2_slot));
      scan_mark         <= match_valid & ~(lookup_hit & (lookup_slot == match_slot));
      scan_last         <= match_position & (match_slot == '1);
    end
  end

  // --------------------------------------------------------------------------
  // Key write queue
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid)
        queue_tail <= queue_tail + 1'b1;
      if (key_write)
        queue_head <= queue_head + 1'b1;
      if (push_valid && !key_write)
        queue_count <= queue_count + 1'b1;
      else if (!push_valid && key_write)
        queue_count <= queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid)
      queue_entry[queue_tail] <= {push_slot, push_key};
  end

  // key_room leaves space for a push already on its way
  assign key_full  = queue_count == (DEPTH_W+1)'(DEPTH);
  assign key_room  = queue_count < (DEPTH_W+1)'(DEPTH - 1);
  assign key_empty = queue_count == '0;

  // --------------------------------------------------------------------------
  // Body port
  // --------------------------------------------------------------------------

  // A completion read takes the port, and the allocation body write waits
  assign body_write = alloc_write & ~lookup_hit;

  sram_256x128 u_body (
    .clk   (clk),
    .ce    (lookup_hit | body_write),
    .we    (body_write),
    .addr  (lookup_hit ? lookup_slot : alloc_slot),
    .wdata (alloc_body),
    .rdata (body_rdata)
  );

  // The check is formed from the read data and registered with it beside
  // the SRAM, whose read path has the slack, so that only the syndrome
  // crosses the die to the gather.
  always_comb begin
    for (int j = 0; j < BODY_HAMMING_W; j++)
      body_check[j] = ^(body_rdata[BODY_DATA_W-1:0] & BODY_CHECK_MASK[j]) ^ body_rdata[BODY_DATA_W+j];
  end

  always_ff @(posedge clk) begin
    body_word     <= body_rdata[BODY_DATA_W-1:0];
    body_syndrome <= body_check;
    body_parity   <= ^body_rdata;
  end

  // --------------------------------------------------------------------------
  // Free slot finder
  // --------------------------------------------------------------------------

  assign free_vector = ~busy;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g]  = |free_vector[g*16 +: 16];
      group_first[g] = '0;
      for (int i = 15; i >= 0; i--)
        if (free_vector[g*16 + i])
          group_first[g] = 4'(i);
    end
  end

  // Each row's first free slot is registered here, and the first row is
  // chosen on the way to the crossbar's register.
  always_ff @(posedge clk) begin
    if (rst)
      free_valid <= 1'b0;
    else
      free_valid <= |group_free;
  end

  always_ff @(posedge clk) begin
    group_free_q  <= group_free;
    group_first_q <= group_first;
  end

  // While a scan runs, a free slot two rows or more ahead of the scan
  // pointer is offered first. The scan passes that slot later without a
  // read, so its key write finds a cycle in this scan and adds nothing to
  // the queue at the scan end.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++)
      ahead_rows[g] <= scanning & (5'(g) > 5'(scan_pointer[7:4]) + 5'd1);
  end

  assign ahead_free = group_free_q & ahead_rows;

  always_comb begin
    first_group = '0;
    ahead_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free_q[g])
        first_group = 4'(g);
      if (ahead_free[g])
        ahead_group = 4'(g);
    end
  end

  assign free_slot = (|ahead_free) ? {ahead_group, group_first_q[ahead_group]} :
                                     {first_group, group_first_q[first_group]};

endmodule
