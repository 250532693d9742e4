// ============================================================================
// space_check.sv : poster space arithmetic, before and after the split
// ============================================================================

module space_check (
  input  logic [11:0] post_producer, post_consumer, post_last,
  input  logic [3:0]  post_size,
  input  logic        post_tmf,
  output logic        same
);
  function automatic logic [2:0] elements(input logic [3:0] size);
    if (size <= 4'd1) return 3'd4;
    else if (size <= 4'd3) return 3'd2;
    else return 3'd1;
  endfunction
  logic [2:0]  n_elements;
  logic [11:0] used, free_old, free_ahead, free_wrap;
  logic [12:0] after_old;
  logic        room_old, short_new, room_new, ahead;
  assign n_elements = elements(post_size);
  assign used       = post_producer - post_consumer;
  assign free_old   = (post_producer >= post_consumer) ? post_last - used : ~used;
  assign after_old  = {1'b0, free_old} - {10'b0, n_elements};
  assign room_old   = post_tmf | (~after_old[12] & (|after_old[11:1]));
  assign ahead      = post_producer >= post_consumer;
  assign free_ahead = post_last + post_consumer - post_producer;
  assign free_wrap  = post_consumer - post_producer - 12'd1;
  assign short_new  = ahead ? free_ahead < 12'(n_elements) : free_wrap < 12'(n_elements);
  assign room_new   = post_tmf | (ahead ? free_ahead >= 12'(n_elements) + 12'd2 : free_wrap >= 12'(n_elements) + 12'd2);
  assign same = (after_old[12] == short_new) && (room_old == room_new);
endmodule
