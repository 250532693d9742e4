// ============================================================================
// resp_poster_wdata.sv : response and write-back data beats
// ============================================================================

module resp_poster_wdata
  import pqi_pkg::*;
#(
  parameter int SLOT_BITS = 5
)
(
  input  logic                 clk,
  input  logic                 rst,

  // One job per accepted write request
  input  logic                 job_valid,
  output logic                 job_space,
  input  logic [1:0]           job_kind,
  input  logic [SLOT_BITS-1:0] job_slot,
  input  logic                 job_sense,
  input  logic [1:0]           job_first,
  input  logic [2:0]           job_chunks,
  input  logic                 job_lane,
  input  logic                 job_final,
  input  logic [INDEX_W-1:0]   job_index,
  input  logic [1:0]           job_word,

  // Staging reads, registered; the port is free in the next cycle when no
  // write takes it then
  output logic                 stage_read,
  output logic [7:0]           stage_row,
  input  logic                 stage_port_free,
  input  logic [127:0]         stage_data,

  // Staging slot released after its last read
  output logic                 release_valid,
  output logic [SLOT_BITS-1:0] release_slot,

  // TMF response fields, held until taken
  input  logic [QUEUE_W-1:0]   tmf_queue,
  input  logic [REQUEST_W-1:0] tmf_request_id,
  input  logic [7:0]           tmf_function,
  input  logic [11:0]          tmf_aborted,
  input  logic [11:0]          tmf_committed,
  output logic                 tmf_taken,

  // Beats to the AXI master
  output logic                 wd_valid,
  input  logic                 wd_ready,
  output logic [255:0]         wd_data,
  output logic [31:0]          wd_strb,
  output logic                 wd_last
);

  localparam logic [1:0] KIND_STAGE = 2'd0;
  localparam logic [1:0] KIND_TMF   = 2'd1;
  localparam logic [1:0] KIND_INDEX = 2'd2;

  localparam int JOBS   = 8;
  localparam int CHUNKS = 4;

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]         kind;
    logic [SLOT_BITS-1:0] slot;
    logic               sense;
    logic [1:0]         first;
    logic [2:0]         chunks;
    logic               lane;
    logic               final_job;
    logic [INDEX_W-1:0] index;
    logic [1:0]         word;
  } job_t;

  job_t       jobs [JOBS];
  logic [2:0] job_head;
  logic [2:0] job_tail;
  logic [3:0] job_count;
  logic       job_pop;
  job_t       job;

  (* keep *) logic [3:0] job_count_up;
  (* keep *) logic [3:0] job_count_down;

  assign job_space      = job_count < 4'(JOBS);
  assign job_count_up   = job_count + 4'd1;
  assign job_count_down = job_count - 4'd1;
  assign job            = jobs[job_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_head  <= '0;
      job_tail  <= '0;
      job_count <= '0;
    end else begin
      if (job_valid)
        job_tail <= job_tail + 3'd1;
      if (job_pop)
        job_head <= job_head + 3'd1;
      // A choice between counts made ahead, since job_valid comes late
      // from the completion port
      if (job_valid & ~job_pop)
        job_count <= job_count_up;
      else if (job_pop & ~job_valid)
        job_count <= job_count_down;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid)
      jobs[job_tail] <= '{kind:      job_kind,
                          slot:      job_slot,
                          sense:     job_sense,
                          first:     job_first,
                          chunks:    job_chunks,
                          lane:      job_lane,
                          final_job: job_final,
                          index:     job_index,
                          word:      job_word};
  end

  // --------------------------------------------------------------------------
  // Chunk launch
  // --------------------------------------------------------------------------

  // Chunk c of a response is 16 bytes: 0 header, 1 and 2 sense, 3 zero.
  // Header and sense rows are read from staging, the rest is made here.
  typedef struct packed {
    logic [1:0]         kind;
    logic               read;
    logic               lane;
    logic               beat_end;
    logic               last;
    logic               header;
    logic [INDEX_W-1:0] index;
    logic [1:0]         word;
  } chunk_t;

  logic [1:0] step;
  logic [1:0] chunk;
  logic       chunk_read;
  logic       chunk_last;
  logic       credit;
  logic       launch;
  chunk_t     launched;
  logic       c0_valid;
  chunk_t     c0;
  logic       c1_valid;
  chunk_t     c1;
  logic       c2_valid;
  chunk_t     c2;
  logic [2:0] fifo_count;

  assign chunk      = job.first + step;
  assign chunk_last = {1'b0, step} == job.chunks - 3'd1;
  assign chunk_read = (job.kind == KIND_STAGE) &
                      ((chunk == 2'd0) | (job.sense & (chunk != 2'd3)));
  assign credit     = ({2'b0, c0_valid} + {2'b0, c1_valid} + {2'b0, c2_valid} + fifo_count) <
                      3'(CHUNKS);
  assign launch     = (job_count != 4'd0) & credit & (~chunk_read | stage_port_free);
  assign job_pop    = launch & chunk_last;

  // The read is decided a cycle ahead so that the macro enable comes
  // straight from a register
  always_ff @(posedge clk) begin
    if (rst)
      stage_read <= 1'b0;
    else
      stage_read <= launch & chunk_read;
  end

  always_ff @(posedge clk) begin
    stage_row <= 8'({job.slot, chunk});
  end

  // The slot is released in the cycle of its last read
  always_ff @(posedge clk) begin
    if (rst)
      release_valid <= 1'b0;
    else
      release_valid <= job_pop & (job.kind == KIND_STAGE) & job.final_job;
  end

  always_ff @(posedge clk) begin
    release_slot <= job.slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      step <= '0;
    else if (launch)
      step <= chunk_last ? 2'd0 : step + 2'd1;
  end

  always_comb begin
    launched.kind     = job.kind;
    launched.read     = chunk_read;
    launched.lane     = job.lane ^ step[0];
    launched.beat_end = (job.lane ^ step[0]) | chunk_last;
    launched.last     = chunk_last;
    launched.header   = chunk == 2'd0;
    launched.index    = job.index;
    launched.word     = job.word;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic [127:0] c2_data;
  logic [15:0]  c2_strb;
  logic [127:0] tmf_header;

  always_comb begin
    tmf_header          = '0;
    tmf_header[7:0]     = IU_TMF_RESPONSE;
    tmf_header[31:16]   = 16'(IU_RESPONSE_BYTES - 4);
    tmf_header[47:32]   = tmf_request_id;
    tmf_header[55:48]   = 8'(tmf_queue);
    tmf_header[63:56]   = tmf_function;
    tmf_header[111:96]  = 16'(tmf_aborted);
    tmf_header[127:112] = 16'(tmf_committed);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      c0_valid <= launch;
      c1_valid <= c0_valid;
      c2_valid <= c1_valid;
    end
  end

  // c0 is only looked at with c0_valid, so it loads every cycle
  always_ff @(posedge clk) begin
    c0 <= launched;
    if (c0_valid)
      c1 <= c0;
    if (c1_valid)
      c2 <= c1;
  end

  // Data is registered beside the staging macros
  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_strb <= '1;
      if (c1.read)
        c2_data <= stage_data;
      else if ((c1.kind == KIND_TMF) & c1.header)
        c2_data <= tmf_header;
      else if (c1.kind == KIND_INDEX) begin
        c2_data <= {96'b0, 20'b0, c1.index} << (32 * c1.word);
        c2_strb <= 16'h000F << (4 * c1.word);
      end else
        c2_data <= '0;
    end
  end

  assign tmf_taken = c1_valid & (c1.kind == KIND_TMF) & c1.header;

  // --------------------------------------------------------------------------
  // Chunk queue and beat assembly
  // --------------------------------------------------------------------------

  logic [127:0] fifo_data [CHUNKS];
  logic [15:0]  fifo_strb [CHUNKS];
  chunk_t       fifo_meta [CHUNKS];
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic [1:0]   head_next;
  logic         single;
  logic         beat_ready;
  logic [2:0]   consume;

  assign head_next  = fifo_head + 2'd1;
  assign single     = fifo_meta[fifo_head].lane | fifo_meta[fifo_head].beat_end;
  assign beat_ready = single ? (fifo_count != 3'd0) : (fifo_count >= 3'd2);
  assign consume    = (wd_valid & wd_ready) ? (single ? 3'd1 : 3'd2) : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (c2_valid)
        fifo_tail <= fifo_tail + 2'd1;
      fifo_head  <= fifo_head + consume[1:0];
      fifo_count <= fifo_count + {2'b0, c2_valid} - consume;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      fifo_data[fifo_tail] <= c2_data;
      fifo_strb[fifo_tail] <= c2_strb;
      fifo_meta[fifo_tail] <= c2;
    end
  end

  always_comb begin
    wd_valid = beat_ready;
    if (fifo_meta[fifo_head].lane) begin
      wd_data = {fifo_data[fifo_head], 128'b0};
      wd_strb = {fifo_strb[fifo_head], 16'b0};
      wd_last = fifo_meta[fifo_head].last;
    end else if (fifo_meta[fifo_head].beat_end) begin
      wd_data = {128'b0, fifo_data[fifo_head]};
      wd_strb = {16'b0, fifo_strb[fifo_head]};
      wd_last = fifo_meta[fifo_head].last;
    end else begin
      wd_data = {fifo_data[head_next], fifo_data[fifo_head]};
      wd_strb = {fifo_strb[head_next], fifo_strb[fifo_head]};
      wd_last = fifo_meta[head_next].last;
    end
  end

endmodule
