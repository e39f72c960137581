// Shared widths, encodings and address hashes of the signal engine.
package pws_pkg;

  // ADDRESS FORMAT
  localparam int ADDR_W   = 45;   // word address, byte address [47:3]
  localparam int TAG_W    = 37;   // word address [44:8]
  localparam int SET_W    = 8;
  localparam int SLICE_W  = 3;
  localparam int NUM_SLICES = 8;
  localparam int NUM_WAYS = 4;

  // DATA FORMAT
  localparam int WORD_W   = 64;
  localparam int INDEX_W  = 16;   // notification index
  localparam int NTF_VALUE_W = 46;
  localparam int SNP_ID_W = 12;

  // REFILL IDS
  localparam int ENTRY_W  = 4;    // up to 16 refill entries a slice
  localparam int GEN_W    = 4;    // reset generation
  localparam int RFD_ID_W = GEN_W + SLICE_W + ENTRY_W;

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = 9;   // eight core chains and one AXI chain

  // request kinds on the slice request port
  typedef enum logic [1:0] {
    KIND_SET = 2'd0,
    KIND_ADD = 2'd1,
    KIND_ARM = 2'd2
  } kind_t;

  // wait conditions
  typedef enum logic [1:0] {
    COND_EQ     = 2'd0,
    COND_GE     = 2'd1,
    COND_NE     = 2'd2,
    COND_MASKED = 2'd3
  } cond_t;

  // notification status
  typedef enum logic [1:0] {
    NTF_FIRED    = 2'd0,
    NTF_SET_FULL = 2'd1,
    NTF_RETRY    = 2'd2,
    NTF_REPLACED = 2'd3
  } ntf_status_t;

  // line state in the tag memory
  typedef enum logic [1:0] {
    LINE_INVALID = 2'd0,
    LINE_VALID   = 2'd1,
    LINE_FILLING = 2'd2
  } line_state_t;

  // Every address bit goes into slice bit (i mod 3), and every fifth bit also
  // into the next slice bit. With a plain fold the parity of the slice number
  // equals the parity of the set, and each slice reaches only half its sets.
  // With the extra taps, any 11 consecutive address bits map one to one onto
  // the slice and set, so 2,048 words at any power-of-two stride land on
  // 2,048 different sets.
  function automatic logic [SLICE_W-1:0] slice_of(input logic [ADDR_W-1:0] addr);
    logic [SLICE_W-1:0] fold;
    fold = '0;
    for (int bit_index = 0; bit_index < ADDR_W; bit_index++) begin
      fold[bit_index % SLICE_W] ^= addr[bit_index];
      if (bit_index % 5 == 0) begin
        fold[(bit_index + 1) % SLICE_W] ^= addr[bit_index];
      end
    end
    return fold;
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [ADDR_W-1:0] addr);
    logic [SET_W-1:0] fold;
    fold = addr[SET_W-1:0];
    for (int bit_index = SET_W; bit_index < ADDR_W; bit_index++) begin
      fold[(bit_index - SET_W) % SET_W] ^= addr[bit_index];
    end
    return fold;
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(input logic [ADDR_W-1:0] addr);
    return addr[ADDR_W-1:SET_W];
  endfunction

endpackage
