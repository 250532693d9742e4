// ============================================================================
// tmf_engine.sv : open-TMF table, fence, scan control and counts
// ============================================================================

module tmf_engine
  import pqi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // TMF from the parser
  input  logic                  tmf_valid,
  output logic                  tmf_ready,
  input  logic [QUEUE_W-1:0]    tmf_queue,
  input  logic [REQUEST_W-1:0]  tmf_request_id,
  input  logic [LUN_W-1:0]      tmf_lun,
  input  logic [7:0]            tmf_function,
  input  logic [REQUEST_W-1:0]  tmf_target_id,

  // Fence
  input  logic                  cmd_valid,
  output logic                  fence,
  input  logic                  alloc_idle,
  output logic                  tmf_release_valid,
  output logic [QUEUE_W-1:0]    tmf_release_queue,

  // Scan
  output logic                  scan_start,
  output logic [QUEUE_W-1:0]    scan_queue,
  output logic [REQUEST_W-1:0]  scan_request_id,
  output logic [LUN_W-1:0]      scan_lun,
  output logic                  scan_use_queue,
  output logic                  scan_use_request,
  input  logic                  scan_done,
  input  logic [4:0]            scan_marks,
  input  logic                  abort_commit_valid,
  input  logic                  abort_commit_committed,

  // Abort descriptors
  output logic                  abort_desc_valid,
  input  logic                  abort_desc_ready,
  output logic [255:0]          abort_desc_data,

  // TMF response request
  output logic                  tmf_resp_valid,
  input  logic                  tmf_resp_ready,
  output logic [QUEUE_W-1:0]    tmf_resp_queue,
  output logic [REQUEST_W-1:0]  tmf_resp_request_id,
  output logic [7:0]            tmf_resp_function,
  output logic [11:0]           tmf_resp_aborted,
  output logic [11:0]           tmf_resp_committed,

  // Status
  output logic                  tmf_active,
  output logic [5:0]            tmf_occupancy
);

  localparam int ENTRIES = 32;
  localparam int ENTRY_W = 46;

  // Function codes held in the table
  localparam logic [1:0] CODE_ABORT_TASK     = 2'd0;
  localparam logic [1:0] CODE_ABORT_TASK_SET = 2'd1;
  localparam logic [1:0] CODE_CLEAR_TASK_SET = 2'd2;
  localparam logic [1:0] CODE_LUN_RESET      = 2'd3;

  typedef struct packed {
    logic [REQUEST_W-1:0] target;
    logic [1:0]           code;
    logic [LUN_W-1:0]     lun;
    logic [REQUEST_W-1:0] request;
    logic [QUEUE_W-1:0]   iq;
  } entry_t;

  entry_t               incoming;
  logic                 accept;
  logic                 direct;
  logic                 table_write;
  logic                 table_read;
  logic [4:0]           write_pointer;
  logic [4:0]           read_pointer;
  logic [5:0]           stored;
  logic                 read_pending;
  // The top bit of the table word is spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_W-1:0]   table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 head_valid;
  entry_t               head;
  logic [4:0]           head_index;
  logic                 head_free;

  logic                 start;
  entry_t               current;
  logic [4:0]           current_index;
  logic                 start_pending;
  logic                 end_pending;
  logic                 end_now;
  logic                 ended;
  logic [11:0]          count;
  logic [11:0]          count_next;
  logic [11:0]          end_count;
  logic                 respond;

  logic [7:0]           current_function;
  logic [255:0]         start_desc;
  logic [255:0]         end_desc;

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  always_comb begin
    incoming         = '0;
    incoming.iq      = tmf_queue;
    incoming.request = tmf_request_id;
    incoming.lun     = tmf_lun;
    incoming.target  = tmf_target_id;
    case (tmf_function)
      TMF_ABORT_TASK:     incoming.code = CODE_ABORT_TASK;
      TMF_ABORT_TASK_SET: incoming.code = CODE_ABORT_TASK_SET;
      TMF_LUN_RESET:      incoming.code = CODE_LUN_RESET;
      default:            incoming.code = CODE_CLEAR_TASK_SET;
    endcase
  end

  // A TMF goes straight to the head register when nothing older waits, so
  // that its scan can start in the cycle after its hand-over.
  assign accept      = tmf_valid & tmf_ready;
  assign head_free   = ~head_valid | start;
  assign direct      = accept & head_free & (stored == '0) & ~read_pending;
  assign table_write = accept & ~direct;
  assign table_read  = head_free & (stored != '0) & ~read_pending & ~table_write;

  sram_32x46 u_table (
    .clk   (clk),
    .ce    (table_write | table_read),
    .we    (table_write),
    .addr  (table_write ? write_pointer : read_pointer),
    .wdata ({1'b0, incoming}),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 1'b1;
      if (direct || table_read)
        read_pointer <= read_pointer + 1'b1;
      if (table_write && !table_read)
        stored <= stored + 1'b1;
      else if (table_read && !table_write)
        stored <= stored - 1'b1;
      read_pending <= table_read;
      if (direct || read_pending)
        head_valid <= 1'b1;
      else if (start)
        head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      head       <= incoming;
      head_index <= read_pointer;
    end else if (read_pending) begin
      head       <= table_rdata[ENTRY_W-2:0];
      head_index <= read_pointer - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      tmf_occupancy <= '0;
    else if (accept != (tmf_resp_valid && tmf_resp_ready))
      tmf_occupancy <= accept ? tmf_occupancy + 1'b1 : tmf_occupancy - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tmf_ready <= 1'b0;
    else
      tmf_ready <= (tmf_occupancy + 6'(accept)) < 6'(ENTRIES);
  end

  // --------------------------------------------------------------------------
  // Fence and scan start
  // --------------------------------------------------------------------------

  assign start = fence & head_valid & ~tmf_active & ~cmd_valid & alloc_idle;

  always_ff @(posedge clk) begin
    if (rst)
      fence <= 1'b0;
    else
      fence <= ((head_valid & ~start) | direct | read_pending) & ~((tmf_active & ~respond) | start);
  end

  assign scan_start       = start;
  assign scan_queue       = head.iq;
  assign scan_request_id  = head.target;
  assign scan_lun         = head.lun;
  assign scan_use_queue   = (head.code == CODE_ABORT_TASK) | (head.code == CODE_ABORT_TASK_SET);
  assign scan_use_request = head.code == CODE_ABORT_TASK;

  always_ff @(posedge clk) begin
    if (rst)
      tmf_release_valid <= 1'b0;
    else
      tmf_release_valid <= start;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tmf_release_queue <= head.iq;
      current           <= head;
      current_index     <= head_index;
    end
  end

  // --------------------------------------------------------------------------
  // Active TMF
  // --------------------------------------------------------------------------

  // The count takes the marks and abort-pending commits of the cycle, so the
  // abort-end descriptor leaves with it in the cycle of scan_done.
  assign count_next = count + 12'(scan_marks) - 12'(abort_commit_valid);

  assign end_now = scan_done & ~start_pending;
  assign respond = tmf_resp_valid & tmf_resp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      tmf_active    <= 1'b0;
      start_pending <= 1'b0;
      end_pending   <= 1'b0;
      ended         <= 1'b0;
    end else begin
      if (start)
        tmf_active <= 1'b1;
      else if (respond)
        tmf_active <= 1'b0;

      if (start)
        start_pending <= 1'b1;
      else if (abort_desc_ready)
        start_pending <= 1'b0;

      if (scan_done && (start_pending || !abort_desc_ready))
        end_pending <= 1'b1;
      else if (end_pending && abort_desc_ready && !start_pending)
        end_pending <= 1'b0;

      if (start)
        ended <= 1'b0;
      else if (scan_done)
        ended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_done)
      end_count <= count_next;
  end

  // Counts of abort-pending commits, split by the data-committed flag
  always_ff @(posedge clk) begin
    if (rst || start) begin
      count              <= '0;
      tmf_resp_aborted   <= '0;
      tmf_resp_committed <= '0;
    end else begin
      count <= count_next;
      if (abort_commit_valid && !abort_commit_committed)
        tmf_resp_aborted <= tmf_resp_aborted + 1'b1;
      if (abort_commit_valid && abort_commit_committed)
        tmf_resp_committed <= tmf_resp_committed + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Abort descriptors
  // --------------------------------------------------------------------------

  always_comb begin
    case (current.code)
      CODE_ABORT_TASK:     current_function = TMF_ABORT_TASK;
      CODE_ABORT_TASK_SET: current_function = TMF_ABORT_TASK_SET;
      CODE_LUN_RESET:      current_function = TMF_LUN_RESET;
      default:             current_function = TMF_CLEAR_TASK_SET;
    endcase
  end

  always_comb begin
    start_desc          = '0;
    start_desc[3:0]     = DESC_ABORT_START;
    start_desc[8:4]     = current_index;
    start_desc[23:16]   = current_function;
    start_desc[28:24]   = current.lun;
    start_desc[34:29]   = current.iq;
    start_desc[50:35]   = (current.code == CODE_ABORT_TASK) ? current.target : '0;
  end

  always_comb begin
    end_desc            = '0;
    end_desc[3:0]       = DESC_ABORT_END;
    end_desc[8:4]       = current_index;
    end_desc[23:16]     = current_function;
    end_desc[43:32]     = end_pending ? end_count : count_next;
  end

  assign abort_desc_valid = start_pending | end_pending | end_now;
  assign abort_desc_data  = start_pending ? start_desc : end_desc;

  // --------------------------------------------------------------------------
  // TMF response request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      tmf_resp_valid <= 1'b0;
    else if (respond)
      tmf_resp_valid <= 1'b0;
    else
      tmf_resp_valid <= tmf_active & ended & ~end_pending & (count == '0);
  end

  assign tmf_resp_queue      = current.iq;
  assign tmf_resp_request_id = current.request;
  assign tmf_resp_function   = current_function;

endmodule
