// ============================================================================
// axi_master.sv : AXI4 master channels and write arbitration
// ============================================================================

module axi_master #(
  parameter int USER_W = 30
) (
  input  logic         clk,
  input  logic         rst,

  // AXI4 write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,

  // AXI4 write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI4 write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // AXI4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,

  // AXI4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Fetch reads
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [63:0]  rd_req_address,
  input  logic [7:0]   rd_req_len,
  output logic         rd_data_valid,
  output logic [255:0] rd_data,
  output logic         rd_data_error,
  output logic         rd_data_last,

  // Poster writes
  input  logic         post_wr_valid,
  output logic         post_wr_ready,
  input  logic [63:0]  post_wr_address,
  input  logic [7:0]   post_wr_len,
  input  logic         post_wd_valid,
  output logic         post_wd_ready,
  input  logic [255:0] post_wd_data,
  input  logic [31:0]  post_wd_strb,
  input  logic         post_wd_last,
  input  logic              post_wr_track,
  input  logic [USER_W-1:0] post_wr_user,
  output logic              post_b_valid,
  output logic [USER_W-1:0] post_b_user,

  // Fetch writes
  input  logic         fetch_wr_valid,
  output logic         fetch_wr_ready,
  input  logic [63:0]  fetch_wr_address,
  input  logic [7:0]   fetch_wr_len,
  input  logic         fetch_wd_valid,
  output logic         fetch_wd_ready,
  input  logic [255:0] fetch_wd_data,
  input  logic [31:0]  fetch_wd_strb,
  input  logic         fetch_wd_last,

  output logic         write_error
);

  localparam int ORDER_DEPTH = 4;
  localparam int TRACK_DEPTH = 32;
  localparam int TRACK_W     = $clog2(TRACK_DEPTH);
  localparam int OPEN_LIMIT  = 63;

  // IDs are fixed at zero, so the bridge keeps every order
  assign axi_awid = '0;
  assign axi_arid = '0;

  // --------------------------------------------------------------------------
  // Read address pin register
  // --------------------------------------------------------------------------

  logic        ar_valid;
  logic [58:0] ar_address;
  logic [7:0]  ar_len;

  assign rd_req_ready = ~ar_valid | axi_arready;

  always_ff @(posedge clk) begin
    if (rst)
      ar_valid <= 1'b0;
    else if (rd_req_ready)
      ar_valid <= rd_req_valid;
  end

  always_ff @(posedge clk) begin
    if (rd_req_valid & rd_req_ready) begin
      ar_address <= rd_req_address[63:5];
      ar_len     <= rd_req_len;
    end
  end

  assign axi_arvalid = ar_valid;
  assign axi_araddr  = {ar_address, 5'b0};
  assign axi_arlen   = ar_len;

  // --------------------------------------------------------------------------
  // Read data and write response pin registers
  // --------------------------------------------------------------------------

  logic         ready_out;
  logic         r_valid;
  logic [255:0] r_data;
  logic         r_error;
  logic         r_last;
  logic         b_valid;
  logic         b_error;

  always_ff @(posedge clk) begin
    if (rst)
      ready_out <= 1'b0;
    else
      ready_out <= 1'b1;
  end

  assign axi_rready = ready_out;
  assign axi_bready = ready_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid & ready_out;
      b_valid <= axi_bvalid & ready_out;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      r_data  <= axi_rdata;
      r_error <= |axi_rresp;
      r_last  <= axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid)
      b_error <= |axi_bresp;
  end

  assign rd_data_valid = r_valid;
  assign rd_data       = r_data;
  assign rd_data_error = r_error;
  assign rd_data_last  = r_last;

  always_ff @(posedge clk) begin
    if (rst)
      write_error <= 1'b0;
    else
      write_error <= b_valid & b_error;
  end

  // Returned IDs are always zero and request addresses are 32-byte aligned
  logic unused_inputs;
  assign unused_inputs = ^{axi_bid, axi_rid, rd_req_address[4:0], post_wr_address[4:0],
                           fetch_wr_address[4:0]};

  // --------------------------------------------------------------------------
  // Write order queue
  // --------------------------------------------------------------------------

  // One entry per accepted write request, naming its data source (1: fetch).
  // Data beats leave strictly in the order of the requests.
  logic [ORDER_DEPTH-1:0] order_source;
  logic [2:0]             order_count;
  logic [1:0]             order_head;
  logic [1:0]             order_tail;
  logic                   order_full;
  logic                   order_empty;
  logic                   order_push;
  logic                   order_push_fetch;
  logic                   order_pop;
  logic                   head_fetch;

  (* keep *) logic [2:0]  order_count_up;
  (* keep *) logic [2:0]  order_count_down;

  assign order_count_up   = order_count + 3'd1;
  assign order_count_down = order_count - 3'd1;
  assign order_full       = order_count == 3'(ORDER_DEPTH);
  assign order_empty      = order_count == 3'd0;
  assign head_fetch       = order_source[order_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
      order_head  <= '0;
      order_tail  <= '0;
    end else begin
      if (order_push)
        order_tail <= order_tail + 2'd1;
      if (order_pop)
        order_head <= order_head + 2'd1;
      // A choice between counts made ahead: push and pop come late, from
      // the AXI ready inputs
      if (order_push & ~order_pop)
        order_count <= order_count_up;
      else if (order_pop & ~order_push)
        order_count <= order_count_down;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push)
      order_source[order_tail] <= order_push_fetch;
  end

  // --------------------------------------------------------------------------
  // Write address pin register, poster first
  // --------------------------------------------------------------------------

  logic        aw_valid;
  logic [58:0] aw_address;
  logic [7:0]  aw_len;
  logic        aw_free;
  logic        open_full;
  logic        track_full;
  logic        take_post;
  logic        take_fetch;
  logic [4:0]  fetch_wait;
  logic        fetch_turn;
  logic        post_first;

  // A CI write-back that has waited 16 cycles goes ahead of the poster's
  // next write. Otherwise the poster can hold the address slot for thousands
  // of cycles, and the host runs out of IQ elements.
  assign fetch_turn = fetch_wait[4] & fetch_wr_valid;
  assign post_first = post_wr_valid & ~fetch_turn;

  assign aw_free        = ~aw_valid | axi_awready;
  assign post_wr_ready  = aw_free & ~order_full & ~open_full & ~(post_wr_track & track_full) & ~fetch_turn;
  assign fetch_wr_ready = aw_free & ~order_full & ~open_full & ~post_first;

  assign take_post        = post_wr_valid & post_wr_ready;
  assign take_fetch       = fetch_wr_valid & fetch_wr_ready;
  assign order_push       = take_post | take_fetch;
  assign order_push_fetch = ~post_first;

  always_ff @(posedge clk) begin
    if (rst | take_fetch | ~fetch_wr_valid)
      fetch_wait <= '0;
    else if (~fetch_wait[4])
      fetch_wait <= fetch_wait + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      aw_valid <= 1'b0;
    else if (aw_free)
      aw_valid <= order_push;
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      aw_address <= post_first ? post_wr_address[63:5] : fetch_wr_address[63:5];
      aw_len     <= post_first ? post_wr_len : fetch_wr_len;
    end
  end

  assign axi_awvalid = aw_valid;
  assign axi_awaddr  = {aw_address, 5'b0};
  assign axi_awlen   = aw_len;

  // --------------------------------------------------------------------------
  // Write data pin register
  // --------------------------------------------------------------------------

  logic         w_valid;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic         w_last;
  logic         w_free;
  logic         beat_valid;
  logic         beat_take;
  logic         beat_last;

  assign w_free     = ~w_valid | axi_wready;
  assign beat_valid = ~order_empty & (head_fetch ? fetch_wd_valid : post_wd_valid);
  assign beat_take  = w_free & beat_valid;
  assign beat_last  = head_fetch ? fetch_wd_last : post_wd_last;
  assign order_pop  = beat_take & beat_last;

  assign post_wd_ready  = w_free & ~order_empty & ~head_fetch;
  assign fetch_wd_ready = w_free & ~order_empty & head_fetch;

  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= 1'b0;
    else if (w_free)
      w_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      w_data <= head_fetch ? fetch_wd_data : post_wd_data;
      w_strb <= head_fetch ? fetch_wd_strb : post_wd_strb;
      w_last <= beat_last;
    end
  end

  assign axi_wvalid = w_valid;
  assign axi_wdata  = w_data;
  assign axi_wstrb  = w_strb;
  assign axi_wlast  = w_last;

  // --------------------------------------------------------------------------
  // Write response tracking
  // --------------------------------------------------------------------------

  // Every write is numbered as it is taken and every write response as it
  // arrives; with one ID they match in order. A tracked poster write keeps
  // its number and user bits until its own response. The open writes are
  // held below 64 so that numbers never alias.
  logic [5:0]         write_number;
  logic [5:0]         response_number;
  logic [5:0]         open_writes;
  logic [5:0]         track_number [TRACK_DEPTH];
  logic [USER_W-1:0]  track_user   [TRACK_DEPTH];
  logic [TRACK_W-1:0] track_head;
  logic [TRACK_W-1:0] track_tail;
  logic [TRACK_W:0]   track_count;
  logic               track_push;
  logic               track_pop;

  assign open_writes  = write_number - response_number;
  assign track_full   = track_count == (TRACK_W+1)'(TRACK_DEPTH);
  assign track_push   = take_post & post_wr_track;
  assign track_pop    = b_valid & (track_count != '0) & (track_number[track_head] == response_number);
  assign post_b_valid = track_pop;
  assign post_b_user  = track_user[track_head];

  // Registered from the counts of the cycle before, so it can let one more
  // write in: at most OPEN_LIMIT writes are open.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_number    <= '0;
      response_number <= '0;
      open_full       <= 1'b0;
    end else begin
      if (order_push)
        write_number <= write_number + 6'd1;
      if (b_valid)
        response_number <= response_number + 6'd1;
      open_full <= open_writes >= 6'(OPEN_LIMIT - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_head  <= '0;
      track_tail  <= '0;
      track_count <= '0;
    end else begin
      if (track_push)
        track_tail <= track_tail + 1'b1;
      if (track_pop)
        track_head <= track_head + 1'b1;
      if (track_push & ~track_pop)
        track_count <= track_count + 1'b1;
      else if (track_pop & ~track_push)
        track_count <= track_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (track_push) begin
      track_number[track_tail] <= write_number;
      track_user[track_tail]   <= post_wr_user;
    end
  end

endmodule
