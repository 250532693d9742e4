// ============================================================================
// resp_poster.sv : completion intake and response posting
// ============================================================================

module resp_poster
  import pqi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // FTL completion link
  input  logic                   ftl_cpl_valid,
  output logic                   ftl_cpl_ready,
  input  logic [127:0]           ftl_cpl_data,

  // Completion lookup in the banks
  output logic                   cpl_lookup_valid,
  output logic [TAG_W-1:0]       cpl_lookup_tag,
  output logic                   cpl_lookup_committed,
  input  logic                   cpl_body_valid,
  input  logic [BODY_DATA_W-1:0] cpl_body_data,
  input  logic                   cpl_body_uncorrectable,
  input  logic                   cpl_body_abort,
  input  logic                   cpl_body_busy,

  // Configuration packets
  output logic                   cfg_valid,
  input  logic                   cfg_ready,
  output logic                   cfg_write,
  output logic [15:0]            cfg_address,
  output logic [15:0]            cfg_tag,
  output logic [63:0]            cfg_data,

  // Outbound queue context access
  input  logic                   ctx_req_valid,
  output logic                   ctx_req_ready,
  input  logic                   ctx_req_write,
  input  logic [7:0]             ctx_req_word,
  input  logic [63:0]            ctx_req_data,
  output logic                   ctx_rsp_valid,
  output logic [63:0]            ctx_rsp_data,

  // Doorbells and admission
  input  logic                   oq_db_valid,
  input  logic [QUEUE_W-1:0]     oq_db_queue,
  input  logic [INDEX_W-1:0]     oq_db_index,
  output logic [QUEUES-1:0]      oq_room,
  input  logic                   admit_valid,
  input  logic [QUEUE_W-1:0]     admit_queue,
  input  logic                   iu_drop_valid,
  input  logic [QUEUE_W-1:0]     iu_drop_queue,

  // TMF response request
  input  logic                   tmf_resp_valid,
  output logic                   tmf_resp_ready,
  input  logic [QUEUE_W-1:0]     tmf_resp_queue,
  input  logic [REQUEST_W-1:0]   tmf_resp_request_id,
  input  logic [7:0]             tmf_resp_function,
  input  logic [11:0]            tmf_resp_aborted,
  input  logic [11:0]            tmf_resp_committed,

  // Writes to the AXI master
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [63:0]            wr_address,
  output logic [7:0]             wr_len,
  output logic                   wd_valid,
  input  logic                   wd_ready,
  output logic [255:0]           wd_data,
  output logic [31:0]            wd_strb,
  output logic                   wd_last,
  output logic                   wr_track,
  output logic [QUEUE_W+23:0]    wr_user,
  input  logic                   b_valid,
  input  logic [QUEUE_W+23:0]    b_user,

  // Interrupts
  output logic                   irq_valid,
  input  logic                   irq_ready,
  output logic [QUEUE_W-1:0]     irq_vector,

  output logic                   stray_completion
);

  localparam int SLOTS_STAGED = 32;
  localparam int SLOT_BITS    = $clog2(SLOTS_STAGED);

  localparam logic [1:0] KIND_STAGE = 2'd0;
  localparam logic [1:0] KIND_TMF   = 2'd1;
  localparam logic [1:0] KIND_INDEX = 2'd2;

  localparam int CTX_NEXT_ADDRESS = 192;

  function automatic logic [2:0] elements(input logic [3:0] size);
    if (size <= 4'd1)
      return 3'd4;
    else if (size <= 4'd3)
      return 3'd2;
    else
      return 3'd1;
  endfunction

  // ==========================================================================
  // Completion intake
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  logic         pin_valid;
  logic [127:0] pin_data;
  logic [1:0]   sense_left;
  logic [1:0]   sense_left_next;
  logic         pin_sense;
  logic         pin_task;
  logic         pin_config;
  logic         pin_consumed;
  logic         counts_pending;
  logic         config_taken;
  logic         accept;
  logic         header_write;
  logic         next_header_write;
  logic         slots_low;
  logic         next_config;
  logic [SLOT_BITS-1:0] task_slot;

  assign pin_sense    = pin_valid & (sense_left != 2'd0);
  assign pin_task     = pin_valid & (sense_left == 2'd0) & (pin_data[3:0] == CPL_TASK);
  assign pin_config   = pin_valid & (sense_left == 2'd0) &
                        ((pin_data[3:0] == CPL_CONFIG_WRITE) | (pin_data[3:0] == CPL_CONFIG_READ));
  assign config_taken = cfg_valid & cfg_ready;
  assign pin_consumed = pin_valid & ~(pin_config & ~config_taken) & ~(pin_sense & header_write);
  assign accept       = ftl_cpl_valid & ftl_cpl_ready;

  always_comb begin
    sense_left_next = sense_left;
    if (pin_task & pin_data[25])
      sense_left_next = 2'd2;
    else if (pin_sense & pin_consumed)
      sense_left_next = sense_left - 2'd1;
  end

  // Ready is registered, so it drops a cycle ahead of any beat that could
  // not move on: a sense beat meeting a header write, a configuration packet
  // that may wait for the registers or for the counts of the completions
  // ahead of it, or a task with fewer than three slots.
  assign next_config = (accept & (sense_left_next == 2'd0) &
                        ((ftl_cpl_data[3:0] == CPL_CONFIG_WRITE) |
                         (ftl_cpl_data[3:0] == CPL_CONFIG_READ))) |
                       (pin_config & ~config_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid     <= 1'b0;
      sense_left    <= '0;
      ftl_cpl_ready <= 1'b0;
    end else begin
      pin_valid     <= accept | (pin_valid & ~pin_consumed);
      sense_left    <= sense_left_next;
      ftl_cpl_ready <= ~next_config & ~slots_low &
                       ~((sense_left_next != 2'd0) & next_header_write);
    end
  end

  // The pin register loads in every cycle with ready high, valid or not, so
  // the valid input drives no enable tree. Ready is low in every cycle in
  // which the register holds a beat that stays, and nothing reads the
  // register without pin_valid.
  always_ff @(posedge clk) begin
    if (ftl_cpl_ready)
      pin_data <= ftl_cpl_data;
  end

  // Lookup and configuration straight from the pin register
  assign cpl_lookup_valid     = pin_task;
  assign cpl_lookup_tag       = pin_data[15:4];
  assign cpl_lookup_committed = pin_data[24];

  assign cfg_valid   = pin_config & ~counts_pending;
  assign cfg_write   = pin_data[3:0] == CPL_CONFIG_WRITE;
  assign cfg_address = pin_data[19:4];
  assign cfg_tag     = pin_data[35:20];
  assign cfg_data    = pin_data[127:64];

  // --------------------------------------------------------------------------
  // Task pipeline, edges 1 to 3
  // --------------------------------------------------------------------------

  logic [2:0]           task_valid;
  logic [SLOT_BITS-1:0] task_slot_stage     [3];
  logic [7:0]           task_status_stage   [3];
  logic [2:0]           task_sense_stage;
  logic [31:0]          task_residual_stage [3];
  logic [SLOT_BITS-1:0] sense_slot;

  always_ff @(posedge clk) begin
    if (rst)
      task_valid <= '0;
    else
      task_valid <= {task_valid[1:0], pin_task};
  end

  always_ff @(posedge clk) begin
    task_slot_stage[0]     <= task_slot;
    task_status_stage[0]   <= pin_data[23:16];
    task_sense_stage[0]    <= pin_data[25];
    task_residual_stage[0] <= pin_data[63:32];
    for (int s = 1; s < 3; s++) begin
      task_slot_stage[s]     <= task_slot_stage[s-1];
      task_status_stage[s]   <= task_status_stage[s-1];
      task_sense_stage[s]    <= task_sense_stage[s-1];
      task_residual_stage[s] <= task_residual_stage[s-1];
    end
    if (pin_task)
      sense_slot <= task_slot;
  end

  // A configuration packet waits in the pin register until the counts of
  // every task completion ahead of it have reached the registers. The last
  // to land is a stray completion, counted 6 cycles after its pin cycle.
  logic [1:0] task_trail;

  always_ff @(posedge clk) begin
    if (rst)
      task_trail <= '0;
    else
      task_trail <= {task_trail[0], task_valid[2]};
  end

  assign counts_pending = (|task_valid) | (|task_trail);

  assign next_header_write = task_valid[1];
  assign header_write      = task_valid[2];

  // --------------------------------------------------------------------------
  // Body join, edge 3 to 4
  // --------------------------------------------------------------------------

  // Revision A reports every abort-pending task as aborted. Revision B will
  // add the committed flag here.
  logic               report_aborted;
  logic               respond;
  logic               task_ends;
  logic [QUEUE_W-1:0] body_queue;
  logic [127:0]       header_row;

  // Sense beats may lag their task, and the response waits for them
  logic filling;

  assign filling        = (sense_left != 2'd0) & (sense_slot == task_slot_stage[2]);
  assign report_aborted = cpl_body_abort;
  assign respond        = header_write & cpl_body_valid & cpl_body_busy & ~cpl_body_uncorrectable;
  assign task_ends      = header_write & ~respond;
  assign body_queue     = cpl_body_data[BODY_QUEUE +: QUEUE_W];

  // Only the request ID and queue of the body are needed here
  logic unused_body;
  assign unused_body = ^{cpl_body_data[BODY_DATA_W-1:BODY_QUEUE+QUEUE_W],
                         cpl_body_data[BODY_REQUEST-1:0]};

  always_comb begin
    header_row         = '0;
    header_row[7:0]    = IU_RESPONSE;
    header_row[31:16]  = 16'(IU_RESPONSE_BYTES - 4);
    header_row[47:32]  = cpl_body_data[BODY_REQUEST +: REQUEST_W];
    header_row[55:48]  = 8'(body_queue);
    header_row[56]     = task_sense_stage[2];
    header_row[57]     = report_aborted;
    header_row[71:64]  = report_aborted ? STATUS_TASK_ABORTED : task_status_stage[2];
    header_row[127:96] = task_residual_stage[2];
  end

  always_ff @(posedge clk) begin
    if (rst)
      stray_completion <= 1'b0;
    else
      stray_completion <= header_write & cpl_body_valid & ~cpl_body_busy;
  end

  // ==========================================================================
  // Staging
  // ==========================================================================

  // Slot s holds rows 4s (header), 4s+1 and 4s+2 (sense). Writes come from
  // fixed pipeline points and always take the port; reads fill the gaps.
  logic         stage_read;
  logic [7:0]   stage_read_row;
  logic         stage_write;
  logic [7:0]   stage_row;
  logic [127:0] stage_wdata;
  logic [127:0] stage_rdata;
  logic         sense_write;

  assign sense_write = pin_sense & ~header_write;
  assign stage_write = header_write | sense_write;

  // Write port use of the next cycle, for the registered read
  logic pin_valid_next;
  logic stage_write_next;

  assign pin_valid_next   = accept | (pin_valid & ~pin_consumed);
  assign stage_write_next = next_header_write | (pin_valid_next & (sense_left_next != 2'd0));

  always_comb begin
    if (header_write) begin
      stage_row   = 8'({task_slot_stage[2], 2'd0});
      stage_wdata = header_row;
    end else if (sense_write) begin
      stage_row   = 8'({sense_slot, (sense_left == 2'd2) ? 2'd1 : 2'd2});
      stage_wdata = pin_data;
    end else begin
      stage_row   = stage_read_row;
      stage_wdata = pin_data;
    end
  end

  sram_256x64 u_stage_low (
    .clk   (clk),
    .ce    (stage_write | stage_read),
    .we    (stage_write),
    .addr  (stage_row),
    .wdata (stage_wdata[63:0]),
    .rdata (stage_rdata[63:0])
  );

  sram_256x64 u_stage_high (
    .clk   (clk),
    .ce    (stage_write | stage_read),
    .we    (stage_write),
    .addr  (stage_row),
    .wdata (stage_wdata[127:64]),
    .rdata (stage_rdata[127:64])
  );

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  logic [SLOTS_STAGED-1:0] slot_free;
  logic [SLOTS_STAGED-1:0] slot_pending;
  logic [SLOTS_STAGED-1:0] slot_waiting;
  logic [SLOTS_STAGED-1:0] slot_sense;
  logic [QUEUE_W-1:0]      slot_queue [SLOTS_STAGED];
  logic [6:0]              free_count;
  logic [SLOT_BITS-1:0]    next_free;
  logic                    release_valid;
  logic [SLOT_BITS-1:0]    release_slot;
  logic                    fast_start;
  logic                    pending_start;
  logic                    park;
  logic [SLOT_BITS-1:0]    park_slot;
  logic                    kick_valid;
  logic [QUEUE_W-1:0]      kick_queue;
  logic [SLOT_BITS-1:0]    pending_pick;

  assign task_slot = next_free;
  assign slots_low = free_count < 7'd3;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_STAGED; s++) begin
      if (rst) begin
        slot_free[s]    <= 1'b1;
        slot_pending[s] <= 1'b0;
        slot_waiting[s] <= 1'b0;
      end else begin
        if (pin_task & (task_slot == SLOT_BITS'(s)))
          slot_free[s] <= 1'b0;
        else if ((task_ends & (task_slot_stage[2] == SLOT_BITS'(s))) |
                 (release_valid & (release_slot == SLOT_BITS'(s))))
          slot_free[s] <= 1'b1;

        if (respond & ~fast_start & (task_slot_stage[2] == SLOT_BITS'(s)))
          slot_pending[s] <= 1'b1;
        else if (park & kicked_park & (park_slot == SLOT_BITS'(s)))
          slot_pending[s] <= 1'b1;
        else if (kick_valid & slot_waiting[s] & (slot_queue[s] == kick_queue))
          slot_pending[s] <= 1'b1;
        else if (pending_start & (pending_pick == SLOT_BITS'(s)))
          slot_pending[s] <= 1'b0;

        if (park & ~kicked_park & (park_slot == SLOT_BITS'(s)))
          slot_waiting[s] <= 1'b1;
        else if (kick_valid & (slot_queue[s] == kick_queue))
          slot_waiting[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_task)
      slot_sense[task_slot] <= pin_data[25];
    if (respond)
      slot_queue[task_slot_stage[2]] <= body_queue;
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_count <= 7'(SLOTS_STAGED);
    else
      free_count <= free_count - {6'b0, pin_task} + {6'b0, task_ends} + {6'b0, release_valid};
  end

  // Next free slot, one cycle ahead of its use
  logic [SLOTS_STAGED-1:0] free_after_take;

  always_comb begin
    free_after_take = slot_free;
    if (pin_task)
      free_after_take[task_slot] = 1'b0;
  end

  // The lowest free slot: an OR over the slots below each one, built as a
  // tree of log2(SLOTS_STAGED) rows, then the slot's number from its one-hot
  // flag. Written as a search from the top it was built as a chain of 32
  // links behind the take.
  function automatic logic [SLOT_BITS-1:0] lowest_one(input logic [SLOTS_STAGED-1:0] flags);
    logic [SLOTS_STAGED-1:0] below;
    logic [SLOTS_STAGED-1:0] first;
    logic [SLOT_BITS-1:0]    index;
    below = {flags[SLOTS_STAGED-2:0], 1'b0};
    for (int span = 1; span < SLOTS_STAGED; span *= 2)
      below = below | (below << span);
    first = flags & ~below;
    index = '0;
    for (int s = 0; s < SLOTS_STAGED; s++)
      index = index | (SLOT_BITS'(s) & {SLOT_BITS{first[s]}});
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      next_free <= '0;
    end else if (|free_after_take) begin
      next_free <= lowest_one(free_after_take);
    end
  end

  // Pending choice, one cycle ahead and round-robin. The choice made in a
  // start cycle may name the slot that starts, so it is not marked ready;
  // the engine stays busy in the cycles after a start anyway.
  logic [SLOTS_STAGED-1:0] pending_left;
  logic [SLOTS_STAGED-1:0] pending_above;
  logic [SLOTS_STAGED-1:0] pending_upper;
  logic [SLOTS_STAGED-1:0] lowest_any;
  logic [SLOTS_STAGED-1:0] lowest_upper;
  logic [SLOTS_STAGED-1:0] pending_choice;
  logic                    pending_found;
  logic [SLOT_BITS-1:0]    choice_slot;
  logic [QUEUE_W-1:0]      choice_queue;
  logic                    pending_ready;
  logic [QUEUE_W-1:0]      pending_queue;

  always_comb begin
    pending_left = slot_pending;
    if (sense_left != 2'd0)
      pending_left[sense_slot] = 1'b0;
  end

  assign pending_upper = pending_left & pending_above;
  assign pending_found = |pending_left;

  // Lowest pending slot above the last start, else the lowest of all
  always_comb begin
    for (int s = 0; s < SLOTS_STAGED; s++) begin
      lowest_any[s]   = pending_left[s] & ~|(pending_left & SLOTS_STAGED'((64'd1 << s) - 64'd1));
      lowest_upper[s] = pending_upper[s] & ~|(pending_upper & SLOTS_STAGED'((64'd1 << s) - 64'd1));
    end
  end

  assign pending_choice = (|pending_upper) ? lowest_upper : lowest_any;

  always_comb begin
    choice_slot  = '0;
    choice_queue = '0;
    for (int s = 0; s < SLOTS_STAGED; s++) begin
      choice_slot  = choice_slot | (SLOT_BITS'(s) & {SLOT_BITS{pending_choice[s]}});
      choice_queue = choice_queue | (slot_queue[s] & {QUEUE_W{pending_choice[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_ready <= 1'b0;
      pending_pick  <= '0;
      for (int s = 0; s < SLOTS_STAGED; s++)
        pending_above[s] <= s > 0;
    end else begin
      pending_ready <= pending_found & ~pending_start;
      pending_pick  <= choice_slot;
      if (pending_start)
        for (int s = 0; s < SLOTS_STAGED; s++)
          pending_above[s] <= SLOT_BITS'(s) > pending_pick;
    end
  end

  always_ff @(posedge clk) begin
    pending_queue <= choice_queue;
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [INDEX_W-1:0] producer    [QUEUES];
  logic [INDEX_W-1:0] consumer    [QUEUES];
  logic [INDEX_W-1:0] last_index  [QUEUES];
  logic [QUEUES*4-1:0] element_size;
  logic [QUEUES-1:0]  queue_enable;

  logic               clear_valid;
  logic [QUEUE_W-1:0] clear_queue;
  logic [QUEUES-1:0]  clear_select;
  logic [63:0]        clear_word;
  logic               index_valid;
  logic [QUEUE_W-1:0] index_queue;
  logic [INDEX_W-1:0] index_value;

  // --------------------------------------------------------------------------
  // Doorbells
  // --------------------------------------------------------------------------

  logic               db_valid;
  logic [QUEUE_W-1:0] db_queue;
  logic [QUEUES-1:0]  db_select;
  logic [INDEX_W-1:0] db_index;
  logic [INDEX_W-1:0] db_delta;
  logic               consume_valid;
  logic [QUEUE_W-1:0] consume_queue;
  logic [INDEX_W-1:0] consume_count;

  always_ff @(posedge clk) begin
    if (rst)
      db_valid <= 1'b0;
    else
      db_valid <= oq_db_valid;
  end

  // The queue is also registered one-hot, so that the index lookups and
  // updates below need no decoder behind the register
  always_ff @(posedge clk) begin
    db_queue  <= oq_db_queue;
    db_select <= QUEUES'(1) << oq_db_queue;
    db_index  <= oq_db_index;
  end

  // Elements consumed by the host: (new CI - old CI) mod size, one stage
  // for the queue lookup and one for the sum
  logic               delta_valid;
  logic [QUEUE_W-1:0] delta_queue;
  logic [INDEX_W-1:0] delta_new;
  logic [INDEX_W-1:0] delta_old;
  logic [INDEX_W-1:0] delta_last;
  logic [INDEX_W-1:0] db_consumer;
  logic [INDEX_W-1:0] db_last;

  always_ff @(posedge clk) begin
    if (rst)
      delta_valid <= 1'b0;
    else
      delta_valid <= db_valid & ~(clear_valid & (clear_queue == db_queue));
  end

  always_ff @(posedge clk) begin
    delta_queue <= db_queue;
    delta_new   <= db_index;
  end

  always_comb begin
    db_consumer = '0;
    db_last     = '0;
    for (int q = 0; q < QUEUES; q++) begin
      db_consumer = db_consumer | (consumer[q] & {INDEX_W{db_select[q]}});
      db_last     = db_last | (last_index[q] & {INDEX_W{db_select[q]}});
    end
  end

  always_ff @(posedge clk) begin
    delta_old  <= db_consumer;
    delta_last <= db_last;
  end

  // Both differences are made apart from the compare and chosen after it:
  // built as one sum behind the compare they made a ripple of full adders.
  (* keep *) logic [INDEX_W-1:0] delta_ahead;
  (* keep *) logic [INDEX_W-1:0] delta_wrap;

  assign delta_ahead = delta_new - delta_old;
  assign delta_wrap  = delta_new - delta_old + delta_last + 12'd1;
  assign db_delta    = (delta_new >= delta_old) ? delta_ahead : delta_wrap;

  always_ff @(posedge clk) begin
    if (rst)
      consume_valid <= 1'b0;
    else
      consume_valid <= delta_valid & ~(clear_valid & (clear_queue == delta_queue));
  end

  always_ff @(posedge clk) begin
    consume_queue <= delta_queue;
    consume_count <= db_delta;
  end

  assign kick_valid = clear_valid | db_valid;
  assign kick_queue = clear_valid ? clear_queue : db_queue;

  // --------------------------------------------------------------------------
  // Indices and configuration copies
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        producer[q]            <= '0;
        consumer[q]            <= '0;
        last_index[q]          <= '0;
        element_size[q*4 +: 4] <= '0;
        queue_enable[q]        <= 1'b0;
      end else if (clear_select[q]) begin
        producer[q]            <= '0;
        consumer[q]            <= '0;
        last_index[q]          <= clear_word[CTX_LAST_INDEX - 128 +: INDEX_W];
        element_size[q*4 +: 4] <= clear_word[CTX_ELEMENT_SIZE - 128 +: 4];
        queue_enable[q]        <= clear_word[CTX_ENABLE - 128];
      end else begin
        if (index_valid & (index_queue == QUEUE_W'(q)))
          producer[q] <= index_value;
        if (db_valid & db_select[q])
          consumer[q] <= db_index;
      end
    end
  end

  resp_poster_room u_room (
    .clk           (clk),
    .rst           (rst),
    .admit_valid   (admit_valid),
    .admit_queue   (admit_queue),
    .drop_valid    (iu_drop_valid),
    .drop_queue    (iu_drop_queue),
    .consume_valid (consume_valid),
    .consume_queue (consume_queue),
    .consume_count (consume_count),
    .clear_valid   (clear_valid),
    .clear_select  (clear_select),
    .clear_queue   (clear_queue),
    .clear_last    (clear_word[CTX_LAST_INDEX - 128 +: INDEX_W]),
    .element_size  (element_size),
    .enable        (queue_enable),
    .oq_room       (oq_room)
  );

  // ==========================================================================
  // Posting engine
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    REQUEST,
    STEP,
    WRITE_BACK,
    CONTEXT_READ,
    CONTEXT_DONE
  } engine_t;

  engine_t engine;

  // --------------------------------------------------------------------------
  // Start, edge 3 to 4: the context SRAM samples the queue
  // --------------------------------------------------------------------------

  logic                 engine_idle;
  logic                 context_start;
  logic                 tmf_start;
  logic                 start;
  logic [QUEUE_W-1:0]   start_queue;
  logic [SLOT_BITS-1:0] start_slot;
  logic                 tmf_blocked;
  logic                 tmf_busy;

  assign engine_idle   = engine == IDLE;
  assign fast_start    = engine_idle & respond & ~filling;
  // The other sources give way to any task at the body join, so the queue
  // select does not wait for the body flags
  assign context_start = engine_idle & ~header_write & ctx_req_valid;
  assign tmf_start     = engine_idle & ~header_write & ~ctx_req_valid &
                         tmf_resp_valid & ~tmf_blocked & ~tmf_busy;
  assign pending_start = engine_idle & ~header_write & ~ctx_req_valid & ~tmf_start &
                         pending_ready;
  assign start         = fast_start | tmf_start | pending_start;
  assign ctx_req_ready = context_start;

  // The choice leaves out the engine state, which only enables the start
  always_comb begin
    if (header_write) begin
      start_queue = body_queue;
      start_slot  = task_slot_stage[2];
    end else if (ctx_req_valid) begin
      start_queue = ctx_req_word[7:2];
      start_slot  = pending_pick;
    end else if (tmf_resp_valid & ~tmf_blocked & ~tmf_busy) begin
      start_queue = tmf_resp_queue;
      start_slot  = pending_pick;
    end else begin
      start_queue = pending_queue;
      start_slot  = pending_pick;
    end
  end

  // --------------------------------------------------------------------------
  // Context SRAM
  // --------------------------------------------------------------------------

  logic         context_write;
  logic [5:0]   context_row;
  logic [255:0] context_wdata;
  logic [255:0] context_rdata;
  logic [255:0] queue_context;
  logic         context_load;
  logic         op_write;
  logic [1:0]   op_word;
  logic [63:0]  op_data;
  logic [QUEUE_W-1:0] op_queue;

  logic         config_write;
  logic [59:0]  next_address;
  logic         wb_taken;
  logic [QUEUE_W-1:0] post_queue;

  // Word 3 holds the element address at PI, kept by the engine, so that a
  // response needs no sum before its write request. A restart sets it to the
  // base, and every write-back request to the address of the new PI. Host
  // writes to word 3 are ignored.
  assign config_write  = (engine == CONTEXT_DONE) & op_write;
  assign context_write = config_write | wb_taken;
  assign context_row   = config_write ? op_queue : wb_taken ? post_queue : start_queue;

  // Bits [255:252] hold no field. Every write clears them, since the rest of
  // the row is carried over from its read.
  always_comb begin
    context_wdata          = queue_context;
    context_wdata[255:252] = '0;
    if (wb_taken) begin
      context_wdata[CTX_NEXT_ADDRESS +: 60] = next_address;
    end else begin
      // Word 3 is skipped. Constant slices are used because a variable slice
      // on the left becomes a negative-offset shift in the netlist, which
      // the simulator reads as zero.
      for (int word = 0; word < 3; word++)
        if (op_word == 2'(word))
          context_wdata[word*64 +: 64] = op_data;
      if (op_word == 2'd2)
        context_wdata[CTX_NEXT_ADDRESS +: 60] = queue_context[CTX_BASE + 4 +: 60];
    end
  end

  sram_64x256 u_oq_ctx (
    .clk   (clk),
    .ce    (start | context_start | context_write),
    .we    (context_write),
    .addr  (context_row),
    .wdata (context_wdata),
    .rdata (context_rdata)
  );

  always_ff @(posedge clk) begin
    context_load <= ~rst & (start | context_start);
    if (context_load)
      queue_context <= context_rdata;
  end

  always_ff @(posedge clk) begin
    if (context_start) begin
      op_write <= ctx_req_write;
      op_word  <= ctx_req_word[1:0];
      op_data  <= ctx_req_data;
      op_queue <= ctx_req_word[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ctx_rsp_valid <= 1'b0;
    else
      ctx_rsp_valid <= (engine == CONTEXT_DONE) & ~op_write;
  end

  // The enable reads back from its flop, which a reset clears, as the fetch
  // does for the IQ; the SRAM copy outlives the reset.
  always_ff @(posedge clk) begin
    if (engine == CONTEXT_DONE) begin
      ctx_rsp_data <= queue_context[op_word*64 +: 64];
      if (op_word == 2'd2)
        ctx_rsp_data[CTX_ENABLE - 128] <= queue_enable[op_queue];
    end
  end

  // A write to word 2 restarts the queue. The copies restart while the
  // engine waits for the read, from a decoded register, ahead of the
  // SRAM write.
  always_ff @(posedge clk) begin
    if (rst)
      clear_select <= '0;
    else if (context_start & ctx_req_write & (ctx_req_word[1:0] == 2'd2))
      clear_select <= QUEUES'(1) << ctx_req_word[7:2];
    else
      clear_select <= '0;
  end

  assign clear_valid = (engine == CONTEXT_READ) & op_write & (op_word == 2'd2);
  assign clear_queue = op_queue;
  assign clear_word  = op_data;

  // --------------------------------------------------------------------------
  // Queue state, registered at edge 4
  // --------------------------------------------------------------------------

  logic                 post_tmf;
  logic [SLOT_BITS-1:0] post_slot;
  logic [INDEX_W-1:0]   post_producer;
  logic [INDEX_W-1:0]   post_consumer;
  logic [INDEX_W-1:0]   post_last;
  logic [3:0]           post_size;
  logic                 post_enable;
  logic                 post_sense;

  // The registers load in every idle cycle, from a queue select that leaves
  // out the context access, which never starts a response. A start takes
  // the same queue as start_queue, and nothing reads the registers before
  // the engine leaves IDLE, so neither the late start nor the context
  // request reaches the 64-way selects below.
  logic [QUEUE_W-1:0] post_source;

  assign post_source = header_write ? body_queue
                     : (tmf_resp_valid & ~tmf_blocked & ~tmf_busy) ? tmf_resp_queue
                     : pending_queue;

  always_ff @(posedge clk) begin
    if (engine_idle) begin
      post_tmf      <= tmf_start;
      post_slot     <= start_slot;
      post_queue    <= post_source;
      post_producer <= producer[post_source];
      post_consumer <= consumer[post_source];
      post_last     <= last_index[post_source];
      post_size     <= element_size[post_source*4 +: 4];
      post_enable   <= queue_enable[post_source];
      post_sense    <= header_write ? task_sense_stage[2] : slot_sense[start_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Offset, space and wrap, edge 4 to 5
  // --------------------------------------------------------------------------

  logic [2:0]         n_elements;
  logic               short_next;
  logic               room_next;
  logic               wraps;
  logic [2:0]         first_run;
  logic [INDEX_W-1:0] producer_next;

  // The space test, short and room, is the package function space_flags;
  // make retime-check proves it equal to the sums as written.
  logic [1:0]         space_flags_next;

  assign n_elements       = elements(post_size);
  assign space_flags_next = space_flags(post_producer, post_consumer, post_last, n_elements);
  assign short_next       = space_flags_next[1];
  assign room_next        = space_flags_next[0];

  // Elements to the end of the ring, post_last - post_producer, are
  // compared with the response's elements by space_parts, as the free
  // count is (bits 1 to 0 of that difference give the first run). Both
  // next producer indices are made apart and chosen after the compare: as
  // one sum behind it they made a ripple of full adders. make retime-check
  // proves these forms equal to the sums.
  logic [3:0]                    end_parts;
  logic                          end_short;
  (* keep *) logic [INDEX_W-1:0] index_wrap;
  (* keep *) logic [INDEX_W-1:0] index_ahead;

  assign end_parts        = space_parts(post_last, ~post_producer, 1'b1);
  assign end_short        = end_parts[3] & (end_parts[2:0] < n_elements);
  assign wraps            = end_parts[3] & (end_parts[2:0] < n_elements - 3'd1);
  assign first_run        = (post_size <= 4'd1) ? 3'(end_parts[1:0]) + 3'd1 : {1'b0, post_size[1:0]};
  assign index_wrap       = INDEX_W'(n_elements) - 12'd1 - post_last + post_producer;
  assign index_ahead      = post_producer + INDEX_W'(n_elements);
  assign producer_next    = end_short ? index_wrap : index_ahead;

  logic               space_short;
  logic [2:0]         run_end;
  logic [INDEX_W-1:0] index_next;
  logic               seg_sense;
  logic               seg_enable;

  // Set for a TMF response, or where a normal response leaves two elements
  // free. Revision A does not read it: revision B's outbound reserve joins
  // it to the space check with one spare gate, so it is kept.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic    reserve_room;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (engine == PREPARE) begin
      space_short  <= short_next;
      reserve_room <= post_tmf | room_next;
      index_next   <= producer_next;
      seg_sense    <= post_sense;
      seg_enable   <= post_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Write requests, edge 5 to 6 for the first
  // --------------------------------------------------------------------------

  // Revision A: a response is written when free >= n. Revision B adds
  // reserve_room here.
  logic        space_ok;
  logic        first_segment;
  logic [59:0] base;
  logic [59:0] first_address;
  logic [59:0] seg_address;
  logic [59:0] address;
  logic [2:0]  seg_chunk;
  logic [2:0]  remaining;
  logic [2:0]  span;
  logic        near_4k;
  logic [2:0]  to_4k;
  logic [2:0]  chunk_end;
  logic [1:0]  beat_span;
  logic [7:0]  beats_less_one;
  logic        request_valid;
  logic        request_taken;
  logic        job_space;
  logic        park_valid;

  assign space_ok      = seg_enable & ~space_short;
  assign base          = queue_context[CTX_BASE + 4 +: 60];
  assign first_address = queue_context[CTX_NEXT_ADDRESS +: 60];
  assign address       = first_segment ? first_address : seg_address;
  assign remaining     = run_end - seg_chunk;
  assign near_4k       = (&address[7:2]) & (|address[1:0]);
  assign to_4k         = {1'b0, ~address[1:0]} + 3'd1;
  assign span          = (near_4k & (to_4k < remaining)) ? to_4k : remaining;
  assign chunk_end     = seg_chunk + span;
  assign beat_span      = 2'(({2'b0, address[0]} + span - 3'd1) >> 1);
  assign beats_less_one = {6'b0, beat_span};

  assign park_valid  = (engine == REQUEST) & first_segment & ~space_ok;
  assign request_valid = (engine == REQUEST) & (~first_segment | space_ok) & job_space;
  assign request_taken = request_valid & wr_ready;
  assign wb_taken    = (engine == WRITE_BACK) & job_space & wr_ready;

  // A doorbell of the queue from the start on may have brought the space that
  // the check missed, so such a response is tried again instead of parked.
  // The park also counts a doorbell in its own cycle. It leaves out the start
  // term of the register's next value, because a park never meets a start.
  logic kicked;
  logic kicked_park;

  assign kicked_park = kicked | (kick_valid & (kick_queue == post_queue));

  always_ff @(posedge clk) begin
    if (start)
      kicked <= kick_valid & (kick_queue == start_queue);
    else
      kicked <= kicked_park;
  end

  assign park      = park_valid & ~post_tmf;
  assign park_slot = post_slot;

  always_comb begin
    wr_valid   = request_valid | ((engine == WRITE_BACK) & job_space);
    wr_address = (engine == WRITE_BACK) ? {queue_context[CTX_WRITE_BACK + 5 +: 59], 5'b0}
                                        : {address[59:1], 5'b0};
    wr_len     = (engine == WRITE_BACK) ? 8'd0 : beats_less_one;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= IDLE;
    end else begin
      case (engine)
        IDLE:
          if (start)
            engine <= PREPARE;
          else if (context_start)
            engine <= CONTEXT_READ;
        PREPARE:
          engine <= REQUEST;
        REQUEST:
          if (park_valid)
            engine <= IDLE;
          else if (request_taken)
            engine <= (chunk_end == 3'd4) ? WRITE_BACK
                    : (chunk_end == run_end) ? REQUEST
                    : STEP;
        STEP:
          engine <= REQUEST;
        WRITE_BACK:
          if (wb_taken)
            engine <= IDLE;
        CONTEXT_READ:
          engine <= CONTEXT_DONE;
        CONTEXT_DONE:
          engine <= IDLE;
        default:
          engine <= IDLE;
      endcase
    end
  end

  // Later segments: after the ring end, or after a 4 KB boundary
  logic [2:0] seg_span;

  always_ff @(posedge clk) begin
    if (engine == PREPARE) begin
      first_segment <= 1'b1;
      seg_chunk     <= '0;
      run_end       <= wraps ? first_run : 3'd4;
    end else if (request_taken) begin
      first_segment <= 1'b0;
      seg_chunk     <= chunk_end;
      seg_span      <= span;
      if (chunk_end == run_end) begin
        seg_address <= base;
        run_end     <= 3'd4;
      end else begin
        seg_address <= address;
      end
    end else if (engine == STEP) begin
      seg_address <= seg_address + {57'b0, seg_span};
    end
  end

  // Element address of the new PI, in 16-byte units
  always_ff @(posedge clk) begin
    if (engine == REQUEST)
      next_address <= base + {44'b0, index_next * {12'b0, post_size}};
  end

  // Index update and write-back at the write-back request
  assign index_valid = wb_taken;
  assign index_queue = post_queue;
  assign index_value = index_next;

  // --------------------------------------------------------------------------
  // TMF request state
  // --------------------------------------------------------------------------

  logic tmf_taken;

  assign tmf_resp_ready = tmf_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      tmf_blocked <= 1'b0;
      tmf_busy    <= 1'b0;
    end else begin
      if (park_valid & post_tmf & ~kicked_park)
        tmf_blocked <= 1'b1;
      else if (kick_valid & (kick_queue == tmf_resp_queue))
        tmf_blocked <= 1'b0;
      if (request_taken & post_tmf & first_segment)
        tmf_busy <= 1'b1;
      else if (tmf_taken)
        tmf_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Data beats
  // --------------------------------------------------------------------------

  logic       job_valid;
  logic [1:0] job_kind;

  assign job_valid = request_taken | wb_taken;
  assign job_kind  = (engine == WRITE_BACK) ? KIND_INDEX : post_tmf ? KIND_TMF : KIND_STAGE;

  resp_poster_wdata #(
    .SLOT_BITS (SLOT_BITS)
  ) u_wdata (
    .clk             (clk),
    .rst             (rst),
    .job_valid       (job_valid),
    .job_space       (job_space),
    .job_kind        (job_kind),
    .job_slot        (post_slot),
    .job_sense       (seg_sense),
    .job_first       (seg_chunk[1:0]),
    .job_chunks      ((engine == WRITE_BACK) ? 3'd1 : span),
    .job_lane        ((engine == WRITE_BACK) ? queue_context[CTX_WRITE_BACK + 4] : address[0]),
    .job_final       (chunk_end == 3'd4),
    .job_index       (index_next),
    .job_word        (queue_context[CTX_WRITE_BACK + 2 +: 2]),
    .stage_read      (stage_read),
    .stage_row       (stage_read_row),
    .stage_port_free (~stage_write_next),
    .stage_data      (stage_rdata),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .tmf_queue       (tmf_resp_queue),
    .tmf_request_id  (tmf_resp_request_id),
    .tmf_function    (tmf_resp_function),
    .tmf_aborted     (tmf_resp_aborted),
    .tmf_committed   (tmf_resp_committed),
    .tmf_taken       (tmf_taken),
    .wd_valid        (wd_valid),
    .wd_ready        (wd_ready),
    .wd_data         (wd_data),
    .wd_strb         (wd_strb),
    .wd_last         (wd_last)
  );

  // --------------------------------------------------------------------------
  // Interrupt coalescing
  // --------------------------------------------------------------------------

  // A PI write-back of a queue with interrupts on is tracked by the AXI
  // master and counted at its write response, so that no interrupt reaches
  // the sideband ahead of the PI that it announces.
  assign wr_track = (engine == WRITE_BACK) & queue_context[CTX_IRQ_ENABLE];
  always_comb begin
    wr_user = '0;
    if (wr_track)
      wr_user = {post_queue, queue_context[CTX_COALESCE_TMO +: 16], queue_context[CTX_COALESCE_CNT +: 8]};
  end

  resp_poster_coalesce u_coalesce (
    .clk             (clk),
    .rst             (rst),
    .post_valid      (b_valid),
    .post_queue      (b_user[24 +: QUEUE_W]),
    .post_irq_enable (1'b1),
    .post_threshold  (b_user[7:0]),
    .post_timeout    (b_user[23:8]),
    .clear_select    (clear_select),
    .irq_valid       (irq_valid),
    .irq_ready       (irq_ready),
    .irq_vector      (irq_vector)
  );

endmodule
