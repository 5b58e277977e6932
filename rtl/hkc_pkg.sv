// Shared sizes and codes
package hkc_pkg;

  // sizes
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 56;
  localparam int VALUE_BITS = 256;
  localparam int LEN_BITS = 5;
  localparam int GUARD_BITS = 30;
  localparam int REQ_TAG_BITS = 24;
  localparam int SEQ_BITS = 28;
  localparam int SRAM_BITS = 128;
  localparam int SRAM_COUNT = 12;

  // port widths
  localparam int LKP_BITS = 128;
  localparam int RSP_BITS = 288;
  localparam int LEASE_BITS = 352;
  localparam int ACK_BITS = 96;
  localparam int FLIT_BITS = 16;

  // queue depths and the credits that the top starts with
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int RSP_LANDING_DEPTH = 2;
  localparam int LOP_QUEUE_DEPTH = 2;
  localparam int ACK_LANDING_DEPTH = 2;

  // scan chains, set from the first synthesis with 10% headroom
  localparam int SCAN_CORE_CHAINS = 126;
  localparam int SCAN_RING_CHAINS = 6;
  localparam int SCAN_CHAINS = SCAN_CORE_CHAINS + SCAN_RING_CHAINS;

  // chains of the top's own flops, outside the banks, core chains first
  localparam int SCAN_TOP_CORE_CHAINS = 26;
  localparam int SCAN_TOP_RING_CHAINS = 2;
  localparam int SCAN_TOP_CHAINS = SCAN_TOP_CORE_CHAINS + SCAN_TOP_RING_CHAINS;

  // lookup opcodes
  localparam logic [3:0] LKP_READ = 4'd0;
  localparam logic [3:0] LKP_PROBE = 4'd1;

  // operation kinds on the request spine
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_PROBE = 2'd1;
  localparam logic [1:0] OP_ERROR = 2'd2;

  // lookup results
  localparam logic [1:0] RES_HIT = 2'd0;
  localparam logic [1:0] RES_MISS = 2'd1;
  localparam logic [1:0] RES_EXPIRED = 2'd2;
  localparam logic [1:0] RES_ERROR = 2'd3;

  // lease channel opcodes
  localparam logic [3:0] LEASE_GRANT = 4'd1;
  localparam logic [3:0] LEASE_FILL = 4'd2;
  localparam logic [3:0] LEASE_REVOKE = 4'd3;
  localparam logic [3:0] LEASE_RENEW = 4'd4;

  // lease operations on the lease spine
  localparam logic [1:0] LOP_GRANT = 2'd0;
  localparam logic [1:0] LOP_REVOKE = 2'd1;
  localparam logic [1:0] LOP_RENEW = 2'd2;
  localparam logic [1:0] LOP_ERROR = 2'd3;

  // acknowledgment status
  localparam logic [3:0] ACK_GRANTED = 4'd0;
  localparam logic [3:0] ACK_REVOKED = 4'd1;
  localparam logic [3:0] ACK_RENEWED = 4'd2;
  localparam logic [3:0] ACK_NOT_PRESENT = 4'd3;
  localparam logic [3:0] ACK_PROTOCOL_ERROR = 4'd4;

  // request spine word: hash, request tag, operation kind
  localparam int REQ_WORD_BITS = 64 + REQ_TAG_BITS + 2;

  localparam int REQ_HASH_LSB = 0;
  localparam int REQ_TAG_LSB = 64;
  localparam int REQ_OP_LSB = 88;

  // lease spine word: operation, object ID, sequence, deadline, length, value
  localparam int LOP_WORD_BITS = 2 + 64 + SEQ_BITS + 32 + 6 + VALUE_BITS;
  localparam int LOP_OP_LSB = 0;
  localparam int LOP_ID_LSB = 2;
  localparam int LOP_SEQ_LSB = 66;
  localparam int LOP_DEADLINE_LSB = 94;
  localparam int LOP_LENGTH_LSB = 126;
  localparam int LOP_VALUE_LSB = 132;

  // ring flit fields
  localparam int FLIT_START = 15;
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_NO_REGISTER = 2'd3;
  localparam logic [3:0] RING_TOP_NODE = 4'd8;

  // ring registers of a bank node
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_GUARD = 8'h01;
  localparam logic [7:0] REG_ECC_INJECT = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h03;
  localparam logic [7:0] REG_LOOKUPS = 8'h08;
  localparam logic [7:0] REG_HITS = 8'h09;
  localparam logic [7:0] REG_MISSES = 8'h0a;
  localparam logic [7:0] REG_EXPIRED = 8'h0b;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h0c;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h0d;
  localparam logic [7:0] REG_GRANTS = 8'h0e;
  localparam logic [7:0] REG_REVOKES = 8'h0f;

  // ring registers of the top node
  localparam logic [7:0] REG_MBIST_CONTROL = 8'h01;
  localparam logic [7:0] REG_MBIST_STATUS = 8'h02;

  localparam logic [GUARD_BITS-1:0] GUARD_RESET = '1;

  // object ID to hash: three invertible xor-shift steps
  function automatic logic [63:0] key_hash(input logic [63:0] id);
    logic [63:0] a;
    logic [63:0] b;
    a = id ^ (id << 25);
    b = a ^ (a >> 27);
    return b ^ (b << 37);
  endfunction

  // hash to bank by multiply-shift
  function automatic logic [2:0] bank_of(input logic [63:0] hash, input int banks);
    logic [19:0] product;
    product = {4'd0, hash[63:48]} * 20'(banks);
    return product[18:16];
  endfunction

endpackage
