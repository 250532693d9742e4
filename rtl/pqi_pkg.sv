// ============================================================================
// pqi_pkg.sv : PQI engine formats and constants
// ============================================================================

package pqi_pkg;

  // Sizes
  localparam int QUEUES      = 64;
  localparam int QUEUE_W     = 6;
  localparam int INDEX_W     = 12;
  localparam int SLOTS       = 256;
  localparam int SLOT_W      = 8;
  localparam int TAG_W       = 12;
  localparam int LUN_W       = 5;
  localparam int REQUEST_W   = 16;
  localparam int KEY_SPILL   = 32;

  // Inbound IU types and sizes
  localparam logic [7:0] IU_COMMAND       = 8'h14;
  localparam logic [7:0] IU_TMF           = 8'h13;
  localparam int         IU_COMMAND_BYTES = 64;
  localparam int         IU_TMF_BYTES     = 32;

  // Outbound IU types
  localparam logic [7:0] IU_RESPONSE      = 8'h60;
  localparam logic [7:0] IU_TMF_RESPONSE  = 8'h61;
  localparam int         IU_RESPONSE_BYTES = 64;

  // Task-management functions
  localparam logic [7:0] TMF_ABORT_TASK     = 8'h01;
  localparam logic [7:0] TMF_ABORT_TASK_SET = 8'h02;
  localparam logic [7:0] TMF_CLEAR_TASK_SET = 8'h04;
  localparam logic [7:0] TMF_LUN_RESET      = 8'h08;

  // SCSI status
  localparam logic [7:0] STATUS_GOOD         = 8'h00;
  localparam logic [7:0] STATUS_TASK_ABORTED = 8'h40;

  // Descriptor link types
  localparam logic [3:0] DESC_COMMAND     = 4'h1;
  localparam logic [3:0] DESC_ABORT_START = 4'h2;
  localparam logic [3:0] DESC_ABORT_END   = 4'h3;
  localparam logic [3:0] DESC_READ_BACK   = 4'h4;

  // Completion link types
  localparam logic [3:0] CPL_TASK         = 4'h1;
  localparam logic [3:0] CPL_CONFIG_WRITE = 4'h3;
  localparam logic [3:0] CPL_CONFIG_READ  = 4'h4;

  // Key word: queue, request ID, LUN index, check bits
  localparam int KEY_DATA_W  = 27;
  localparam int KEY_CHECK_W = 7;
  localparam int KEY_W       = 34;
  localparam int KEY_QUEUE   = 0;
  localparam int KEY_REQUEST = 6;
  localparam int KEY_LUN     = 22;

  // Body word: length, SGL address, flags, check bits
  localparam int BODY_DATA_W    = 120;
  localparam int BODY_CHECK_W   = 8;
  localparam int BODY_W         = 128;
  localparam int BODY_LENGTH    = 0;
  localparam int BODY_ADDRESS   = 32;
  localparam int BODY_REQUEST   = 96;
  localparam int BODY_QUEUE     = 112;
  localparam int BODY_DIRECTION = 118;

  // Configuration address map (64-bit words)
  localparam logic [15:0] CFG_IQ_CONTEXT      = 16'h0000;  // + queue * 4 + word
  localparam logic [15:0] CFG_OQ_CONTEXT      = 16'h0100;  // + queue * 4 + word
  localparam logic [15:0] CFG_STATUS          = 16'h0200;
  localparam logic [15:0] CFG_ECC_INJECT      = 16'h0201;
  localparam logic [15:0] CFG_ECC_KEY_MASK    = 16'h0202;
  localparam logic [15:0] CFG_ECC_BODY_MASK_L = 16'h0203;
  localparam logic [15:0] CFG_ECC_BODY_MASK_H = 16'h0204;
  localparam logic [15:0] CFG_ECC_COUNTS      = 16'h0205;
  localparam logic [15:0] CFG_ERROR_COUNTS    = 16'h0206;
  localparam logic [15:0] CFG_TASK_COUNT      = 16'h0207;
  localparam logic [15:0] CFG_ID              = 16'h0208;

  localparam logic [63:0] ENGINE_ID = 64'h5051_4945_0000_0100;

  // Queue context word, both directions
  localparam int CTX_BASE         = 0;    // 64 bits, 16-byte aligned
  localparam int CTX_WRITE_BACK   = 64;   // 64 bits, 4-byte aligned
  localparam int CTX_LAST_INDEX   = 128;  // 12 bits, ring size less one
  localparam int CTX_ELEMENT_SIZE = 144;  // 4 bits, element size in 16-byte units, 1 to 8
  localparam int CTX_ENABLE       = 148;
  localparam int CTX_COALESCE_CNT = 152;  // 8 bits, outbound only
  localparam int CTX_COALESCE_TMO = 160;  // 16 bits, outbound only, in cycles of clk
  localparam int CTX_IRQ_ENABLE   = 176;  // outbound only

  // --------------------------------------------------------------------------
  // SEC-DED check bit masks
  // --------------------------------------------------------------------------

  // Data bit i takes the i-th Hamming position from 3 up that is not a power
  // of two, and check bit j covers the data bits whose position has bit j
  // set. The top check bit is the parity of all other bits of the word.
  localparam int KEY_HAMMING_W  = 6;
  localparam int BODY_HAMMING_W = 7;

  localparam logic [KEY_DATA_W-1:0] KEY_CHECK_MASK [KEY_HAMMING_W] = '{
    27'h6aaad5b,
    27'h333366d,
    27'h3c3c78e,
    27'h3fc07f0,
    27'h3fff800,
    27'h4000000
  };

  localparam logic [BODY_DATA_W-1:0] BODY_CHECK_MASK [BODY_HAMMING_W] = '{
    120'haaaaaaaaaaaaaaab55555556aaad5b,
    120'hcccccccccccccccd9999999b33366d,
    120'hf0f0f0f0f0f0f0f1e1e1e1e3c3c78e,
    120'hff00ff00ff00ff01fe01fe03fc07f0,
    120'hffff0000ffff0001fffe0003fff800,
    120'hffffffff00000001fffffffc000000,
    120'hfffffffffffffffe00000000000000
  };

  // --------------------------------------------------------------------------
  // Outbound space test
  // --------------------------------------------------------------------------

  // Free elements of an outbound ring, modulo 2^INDEX_W, for each order of
  // the producer and consumer indices:
  //   producer ahead: last + consumer - producer
  //                   = last + consumer + ~producer + 1, whose three rows
  //                   are first reduced to two by full adders;
  //   producer behind: consumer - producer - 1 = consumer + ~producer.
  // For k <= 7, free < k is "bits 11 to 3 of free are zero and bits 2 to 0
  // are below k". With free = a + b + c, bits 2 to 0 come from a 3-bit sum
  // with its carry out c3, and bits 11 to 3 are zero exactly when
  // a[3] ^ b[3] == c3 and a[i] ^ b[i] == a[i-1] | b[i-1] for i = 4 to 11:
  // each sum bit is then 0, so the carry out of bit i-1 is a | b there. Both
  // tests are a few gates deep. A free sum written with '+' and a compare
  // behind it were built as a ripple of full adders, the latest path of a
  // placed layout.
  function automatic logic [3:0] space_parts(input logic [INDEX_W-1:0] a, input logic [INDEX_W-1:0] b,
                                             input logic c);
    logic [3:0] low;
    logic       upper_zero;
    low        = {1'b0, a[2:0]} + {1'b0, b[2:0]} + {3'b0, c};
    upper_zero = (a[3] ^ b[3]) == low[3];
    for (int i = 4; i < INDEX_W; i++)
      upper_zero = upper_zero & ((a[i] ^ b[i]) == (a[i-1] | b[i-1]));
    return {upper_zero, low[2:0]};
  endfunction

  // {short, room}: short where free < n, room where free >= n + 2 (n is 1,
  // 2 or 4, the elements of one response)
  function automatic logic [1:0] space_flags(input logic [INDEX_W-1:0] producer,
                                             input logic [INDEX_W-1:0] consumer,
                                             input logic [INDEX_W-1:0] last,
                                             input logic [2:0]         n);
    logic [INDEX_W-1:0] ahead_a;
    logic [INDEX_W-1:0] ahead_b;
    logic [3:0]         parts;
    logic [2:0]         room_n;
    ahead_a = last ^ consumer ^ ~producer;
    ahead_b = {(last[INDEX_W-2:0] & consumer[INDEX_W-2:0]) | (last[INDEX_W-2:0] & ~producer[INDEX_W-2:0]) |
               (consumer[INDEX_W-2:0] & ~producer[INDEX_W-2:0]), 1'b0};
    parts   = (producer >= consumer) ? space_parts(ahead_a, ahead_b, 1'b1)
                                     : space_parts(consumer, ~producer, 1'b0);
    room_n  = n + 3'd2;
    return {parts[3] & (parts[2:0] < n), ~parts[3] | (parts[2:0] >= room_n)};
  endfunction

  // --------------------------------------------------------------------------
  // Inbound path latency
  // --------------------------------------------------------------------------

  // Cycles from the handshake of a TMF IU's last AXI read beat at the pin to
  // its hand-off by the parser, with the parser idle and the TMF engine ready
  localparam int TMF_PARSE_DELAY = 6;

endpackage
