// ============================================================================
// bank_retime_tb.sv : ctx_bank against its release before the split
// ============================================================================

`timescale 1ns/1ps

module bank_retime_tb;
  import pqi_pkg::*;
  logic clk = 0, rst = 1;
  logic alloc_new, alloc_write, push_valid, lookup_hit, scan_start, scan_use_queue, scan_use_request;
  logic [SLOT_W-1:0] alloc_slot, push_slot, lookup_slot;
  logic [KEY_W-1:0] push_key;
  logic [BODY_W-1:0] alloc_body;
  logic [QUEUE_W-1:0] scan_queue;
  logic [REQUEST_W-1:0] scan_request_id;
  logic [LUN_W-1:0] scan_lun;
  typedef struct packed {
    logic lookup_busy, lookup_abort; logic [BODY_DATA_W-1:0] body_word; logic [BODY_HAMMING_W-1:0] body_syndrome; logic body_parity;
    logic scan_mark, scan_last, key_corrected, key_uncorrectable, free_valid; logic [SLOT_W-1:0] free_slot; logic key_full, key_room, key_empty;
  } outs_t;
  outs_t a, b;
  logic r_start, r_use_queue, r_use_request;
  logic [QUEUE_W-1:0] r_queue;
  logic [REQUEST_W-1:0] r_request_id;
  logic [LUN_W-1:0] r_lun;
  always_ff @(posedge clk) begin
    if (rst) r_start <= 1'b0; else r_start <= scan_start;
    if (scan_start) begin
      r_queue <= scan_queue; r_request_id <= scan_request_id; r_lun <= scan_lun;
      r_use_queue <= scan_use_queue; r_use_request <= scan_use_request;
    end
  end
  logic [BODY_W-1:0] ref_body_word;
  assign a.body_word = ref_body_word[BODY_DATA_W-1:0];
  ctx_bank_ref u_ref (.clk, .rst, .alloc_new, .alloc_write, .alloc_slot, .alloc_body, .push_valid, .push_slot, .push_key, .lookup_hit, .lookup_slot,
    .lookup_busy(a.lookup_busy), .lookup_abort(a.lookup_abort), .body_word(ref_body_word), .body_syndrome(a.body_syndrome), .body_parity(a.body_parity),
    .scan_start(r_start), .scan_queue(r_queue), .scan_request_id(r_request_id), .scan_lun(r_lun), .scan_use_queue(r_use_queue), .scan_use_request(r_use_request),
    .scan_mark(a.scan_mark), .scan_last(a.scan_last), .key_corrected(a.key_corrected), .key_uncorrectable(a.key_uncorrectable),
    .free_valid(a.free_valid), .free_slot(a.free_slot), .key_full(a.key_full), .key_room(a.key_room), .key_empty(a.key_empty));
  ctx_bank u_new (.clk, .rst, .alloc_new, .alloc_write, .alloc_slot, .alloc_body, .push_valid, .push_slot, .push_key, .lookup_hit, .lookup_slot,
    .lookup_busy(b.lookup_busy), .lookup_abort(b.lookup_abort), .body_word(b.body_word), .body_syndrome(b.body_syndrome), .body_parity(b.body_parity),
    .scan_start, .scan_queue, .scan_request_id, .scan_lun, .scan_use_queue, .scan_use_request,
    .scan_mark(b.scan_mark), .scan_last(b.scan_last), .key_corrected(b.key_corrected), .key_uncorrectable(b.key_uncorrectable),
    .free_valid(b.free_valid), .free_slot(b.free_slot), .key_full(b.key_full), .key_room(b.key_room), .key_empty(b.key_empty));
  int unsigned seed;
  int cycles, errors, window, marks, lookups_busy, fill, groups_seen;
  logic [15:0] first_groups;
  always #1 clk = ~clk;
  function automatic logic [7:0] pick_slot(int w);
    return (w == 0) ? 8'($urandom) : 8'($urandom_range(0, w));
  endfunction
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    errors = 0; first_groups = 0;
    {alloc_new, alloc_write, push_valid, lookup_hit, scan_start, scan_use_queue, scan_use_request} = '0;
    repeat (5) @(negedge clk);
    rst = 0;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (c % 5000 == 0) begin window = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(3, 40); fill = $urandom_range(0, 2) == 0; end
      alloc_new   = ($urandom_range(0, 99) < 30);
      alloc_write = alloc_new | ($urandom_range(0, 99) < 10);
      alloc_slot  = fill ? a.free_slot : pick_slot(window);
      push_valid  = ($urandom_range(0, 99) < 30);
      push_slot   = fill ? a.free_slot : pick_slot(window);
      push_key    = KEY_W'({$urandom, $urandom});
      alloc_body  = BODY_W'({$urandom, $urandom, $urandom, $urandom});
      lookup_hit  = ($urandom_range(0, 99) < (fill ? 12 : 35));
      lookup_slot = fill ? 8'($urandom) : pick_slot(window);
      scan_start  = ($urandom_range(0, 299) == 0);
      scan_queue  = QUEUE_W'($urandom_range(0, 3));
      scan_request_id = REQUEST_W'($urandom_range(0, 3));
      scan_lun    = LUN_W'($urandom_range(0, 1));
      scan_use_queue   = $urandom_range(0, 1);
      scan_use_request = $urandom_range(0, 1);
      if ($urandom_range(0, 49999) == 0) rst = 1; else rst = 0;
      @(posedge clk); #0.1;
      marks += a.scan_mark; if (a.free_valid) first_groups[a.free_slot[7:4]] = 1'b1; lookups_busy += a.lookup_busy;
      if (a !== b) begin
        errors++;
        if (errors < 10) $display("MISMATCH cycle %0d: ref %h new %h", c, a, b);
      end
    end
    $display("bank retime: %0d first-free rows seen of 16", $countones(first_groups));
    $display("bank retime: %0d cycles, %0d mismatches, %0d marks, %0d busy lookups", cycles, errors, marks, lookups_busy);
    if (errors == 0) $display("RETIME PASS"); else $display("RETIME FAIL");
    $finish;
  end
endmodule
