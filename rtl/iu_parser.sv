// ============================================================================
// iu_parser.sv : command and TMF IU decode and hand-off
// ============================================================================

module iu_parser
  import pqi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // IU in staging, from the fetch
  input  logic                 iu_valid,
  output logic                 iu_ready,
  input  logic [7:0]           iu_row,
  input  logic [QUEUE_W-1:0]   iu_queue,
  input  logic                 iu_error,

  // Staging read port
  output logic                 stage_rd_valid,
  input  logic                 stage_rd_ready,
  output logic [7:0]           stage_rd_row,
  input  logic                 stage_rd_data_valid,
  // Bytes 12 to 15 of a command IU are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         stage_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Command to the allocator
  input  logic                 fence,
  output logic                 cmd_valid,
  input  logic                 cmd_ready,
  output logic [QUEUE_W-1:0]   cmd_queue,
  output logic [REQUEST_W-1:0] cmd_request_id,
  output logic [LUN_W-1:0]     cmd_lun,
  output logic [1:0]           cmd_direction,
  output logic [31:0]          cmd_length,
  output logic [63:0]          cmd_sgl_address,
  output logic [127:0]         cmd_cdb,

  // TMF to the TMF engine
  output logic                 tmf_valid,
  input  logic                 tmf_ready,
  output logic [QUEUE_W-1:0]   tmf_queue,
  output logic [REQUEST_W-1:0] tmf_request_id,
  output logic [LUN_W-1:0]     tmf_lun,
  output logic [7:0]           tmf_function,
  output logic [REQUEST_W-1:0] tmf_target_id,

  // Dropped IUs
  output logic                 unknown_iu,
  output logic                 iu_drop_valid,
  output logic [QUEUE_W-1:0]   iu_drop_queue
);

  logic               busy;
  logic               second_read;
  logic               reads_done;
  logic [1:0]         outstanding;
  logic               first_seen;
  logic               command_wait;
  logic [QUEUE_W-1:0] queue;

  logic               start;
  logic               start_error;
  logic               read_taken;
  logic               first_data;
  logic               second_data;
  logic               is_command;
  logic               is_tmf;
  logic               stop_second;
  logic               cmd_loaded;
  logic               cmd_shown;
  logic               finished;

  // --------------------------------------------------------------------------
  // Row reads
  // --------------------------------------------------------------------------

  // Row 1 is read right behind row 0 without waiting for the type. A TMF or
  // other IU whose row 1 read is still held off by a staging write drops
  // that read when row 0 arrives, so row 0 alone sets the TMF latency.
  assign start       = ~busy & iu_valid & ~iu_error;
  assign start_error = ~busy & iu_valid & iu_error;

  assign stage_rd_valid = start | (busy & second_read & ~reads_done);
  assign stage_rd_row   = second_read ? {iu_row[7:1], 1'b1} : iu_row;
  assign read_taken     = stage_rd_valid & stage_rd_ready;

  assign first_data  = stage_rd_data_valid & ~first_seen;
  assign second_data = stage_rd_data_valid & first_seen;
  assign is_command  = stage_rd_data[7:0] == IU_COMMAND;
  assign is_tmf      = stage_rd_data[7:0] == IU_TMF;
  assign stop_second = first_data & ~is_command & ~reads_done & ~read_taken;

  assign iu_ready = start_error | (busy & second_read & ~reads_done & (read_taken | stop_second));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      second_read <= 1'b0;
      reads_done  <= 1'b0;
      outstanding <= 2'd0;
      first_seen  <= 1'b0;
    end else begin
      if (start & stage_rd_ready) begin
        busy        <= 1'b1;
        second_read <= 1'b1;
      end else if (finished) begin
        busy        <= 1'b0;
        second_read <= 1'b0;
      end

      if (iu_ready & ~start_error)
        reads_done <= 1'b1;
      else if (finished)
        reads_done <= 1'b0;

      outstanding <= outstanding + {1'b0, read_taken} - {1'b0, stage_rd_data_valid};

      if (first_data)
        first_seen <= 1'b1;
      else if (finished)
        first_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      queue <= iu_queue;
  end

  // --------------------------------------------------------------------------
  // Completion of the IU
  // --------------------------------------------------------------------------

  // The parser is free again once every read has returned and the hand-off
  // has been taken
  assign finished = busy & reads_done & (outstanding == 2'd0) & first_seen & ~first_data
                  & ~command_wait & ~cmd_loaded & ~tmf_valid;

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      command_wait <= 1'b0;
      cmd_loaded   <= 1'b0;
      cmd_shown    <= 1'b0;
    end else begin
      if (first_data & is_command)
        command_wait <= 1'b1;
      else if (second_data)
        command_wait <= 1'b0;

      if (second_data & command_wait)
        cmd_loaded <= 1'b1;
      else if (cmd_valid & cmd_ready)
        cmd_loaded <= 1'b0;

      cmd_shown <= cmd_valid & ~cmd_ready;
    end
  end

  // A raised command stays raised through a fence
  assign cmd_valid = cmd_loaded & (cmd_shown | ~fence);

  always_ff @(posedge clk) begin
    if (first_data & is_command) begin
      cmd_queue      <= queue;
      cmd_request_id <= stage_rd_data[47:32];
      cmd_lun        <= stage_rd_data[52:48];
      cmd_direction  <= stage_rd_data[57:56];
      cmd_length     <= stage_rd_data[95:64];
      cmd_cdb        <= stage_rd_data[255:128];
    end
    if (second_data & command_wait)
      cmd_sgl_address <= stage_rd_data[63:0];
  end

  // --------------------------------------------------------------------------
  // TMF
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      tmf_valid <= 1'b0;
    else if (first_data & is_tmf)
      tmf_valid <= 1'b1;
    else if (tmf_ready)
      tmf_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (first_data & is_tmf) begin
      tmf_queue      <= queue;
      tmf_request_id <= stage_rd_data[47:32];
      tmf_lun        <= stage_rd_data[52:48];
      tmf_function   <= stage_rd_data[63:56];
      tmf_target_id  <= stage_rd_data[79:64];
    end
  end

  // --------------------------------------------------------------------------
  // Dropped IUs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      unknown_iu    <= 1'b0;
      iu_drop_valid <= 1'b0;
    end else begin
      unknown_iu    <= first_data & ~is_command & ~is_tmf;
      iu_drop_valid <= start_error | (first_data & ~is_command & ~is_tmf);
    end
  end

  always_ff @(posedge clk) begin
    if (start_error)
      iu_drop_queue <= iu_queue;
    else if (first_data)
      iu_drop_queue <= queue;
  end

endmodule
