// ============================================================================
// space_check.sv : poster space arithmetic, before and after each rewrite
// ============================================================================

// Proved for every input by make retime-check. Three forms of the poster's
// space test are compared:
//   old:   the release before the split, one free count chosen by the order
//          of the indices, then one sum against the element count;
//   sums:  one free sum for each order, compared as written;
//   parts: the RTL's form, the package function space_flags.
// The elements to the end of the ring are checked the same way.
module space_check
  import pqi_pkg::*;
(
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
  logic        room_old, short_new, room_new, ahead, short_parts, room_flag, room_parts;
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
  // The RTL's form
  assign {short_parts, room_flag} = space_flags(post_producer, post_consumer, post_last, n_elements);
  assign room_parts = post_tmf | room_flag;
  // Elements to the end of the ring: the wrap flags and the next producer
  // index as written before, and in the RTL's form
  logic [11:0] to_end, next_sums, next_parts;
  logic [3:0]  end_parts;
  logic        wraps_sums, wraps_parts, short_sums, short_end;
  assign to_end      = post_last - post_producer;
  assign wraps_sums  = {1'b0, to_end} < {10'b0, n_elements} - 13'd1;
  assign short_sums  = {1'b0, to_end} < {10'b0, n_elements};
  assign next_sums   = short_sums ? 12'(n_elements) - 12'd1 - to_end : post_producer + 12'(n_elements);
  assign end_parts   = space_parts(post_last, ~post_producer, 1'b1);
  assign short_end   = end_parts[3] & (end_parts[2:0] < n_elements);
  assign wraps_parts = end_parts[3] & (end_parts[2:0] < n_elements - 3'd1);
  assign next_parts  = short_end ? 12'(n_elements) - 12'd1 - post_last + post_producer
                                 : post_producer + 12'(n_elements);
  assign same = (after_old[12] == short_new) && (room_old == room_new) &&
                (short_parts == short_new) && (room_parts == room_new) &&
                (wraps_parts == wraps_sums) && (end_parts[1:0] == to_end[1:0]) && (next_parts == next_sums);
endmodule
