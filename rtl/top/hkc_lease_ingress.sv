// Lease ingress, pairing and steering
module hkc_lease_ingress
  import hkc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     accept_enable,

  input  logic                     lease_valid,
  output logic                     lease_ready,
  input  logic [LEASE_BITS-1:0]    lease_data,

  output logic [NUM_BANKS-1:0]     lop_valid,
  output logic [LOP_WORD_BITS-1:0] lop_data,
  input  logic [NUM_BANKS-1:0]     lop_credit,

  output logic                     empty
);

  localparam int QUEUE_DEPTH = 2;
  localparam int CREDIT_BITS = 2;

  logic [QUEUE_DEPTH-1:0][LEASE_BITS-1:0] queue;
  logic                     valid_seen;
  logic                     ready_seen;
  logic                     landed;
  logic                     write_pointer;
  logic                     write_slot;
  logic                     read_pointer;
  logic [1:0]               count;
  logic [1:0]               held;
  logic                     pop;

  logic [LEASE_BITS-1:0]    head;
  logic                     head_valid;
  logic [255:0]             head_payload;
  logic [63:0]              head_id;
  logic [SEQ_BITS-1:0]      head_sequence;
  logic [3:0]               head_opcode;
  logic [2:0]               head_bank;
  logic                     head_is_grant;
  logic                     head_is_fill;
  logic                     head_is_revoke;
  logic                     head_is_renew;

  logic                     grant_held;
  logic [63:0]              grant_id;
  logic [SEQ_BITS-1:0]      grant_sequence;
  logic [31:0]              grant_deadline;
  logic [5:0]               grant_length;
  logic                     grant_length_bad;
  logic [2:0]               grant_bank;
  logic                     fill_matches;

  logic                     emit;
  logic                     emit_grant_error;
  logic [1:0]               emit_op;
  logic [2:0]               emit_bank;
  logic                     fire;
  logic                     hold_grant;
  logic                     drop_grant;
  logic [LOP_WORD_BITS-1:0] word;

  logic [CREDIT_BITS-1:0]   credit_count [NUM_BANKS];
  logic [NUM_BANKS-1:0]     credit_returned;
  logic [NUM_BANKS-1:0]     credit_available;

  logic                     spine_clk;
  logic                     ready_next;

  // Register lease_valid beside its pin and use it nowhere else. The pin then reaches a single flop, and
  // the counts below take a beat one cycle after it has landed, with the beat itself counted meanwhile.
  // The flop needs no reset, because the copy of the ready is low in reset.
  always_ff @(posedge clk) begin
    valid_seen <= lease_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= lease_ready;
    end
  end

  assign landed = valid_seen & ready_seen;
  assign held = count + 2'(landed);
  assign write_slot = write_pointer ^ landed;

  // Load the free slot on every edge at which the ready is high. The ready guarantees a free slot, and a
  // word that came without lease_valid is never counted, so the entry gates do not wait for the pin.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                  entry_clk;
    logic [LEASE_BITS-1:0] beat;

    hkc_icg u_entry_gate (
      .clk(clk),
      .enable(lease_ready && write_slot == 1'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= lease_data;
    end

    assign queue[i] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_slot;
      read_pointer <= read_pointer ^ pop;
      count <= held - 2'(pop);
    end
  end

  // decode the oldest beat
  assign head = queue[read_pointer];
  assign head_valid = held != '0;
  assign head_payload = head[255:0];
  assign head_id = head[319:256];
  assign head_sequence = head[347:320];
  assign head_opcode = head[351:348];
  assign head_bank = bank_of(key_hash(head_id), NUM_BANKS);

  assign head_is_grant = head_opcode == LEASE_GRANT;
  assign head_is_fill = head_opcode == LEASE_FILL;
  assign head_is_revoke = head_opcode == LEASE_REVOKE;
  assign head_is_renew = head_opcode == LEASE_RENEW;

  assign fill_matches = head_is_fill && head_id == grant_id && head_sequence == grant_sequence;

  // pair GRANT with FILL
  always_comb begin
    emit = 1'b0;
    emit_grant_error = 1'b0;
    emit_op = LOP_ERROR;
    if (head_valid) begin
      if (grant_held) begin
        emit = 1'b1;
        if (fill_matches) begin
          emit_op = grant_length_bad ? LOP_ERROR : LOP_GRANT;
        end else begin
          emit_grant_error = 1'b1;
        end
      end else if (!head_is_grant) begin
        emit = 1'b1;
        if (head_is_revoke) begin
          emit_op = LOP_REVOKE;
        end else if (head_is_renew) begin
          emit_op = LOP_RENEW;
        end
      end
    end
  end

  // A matched FILL has the GRANT's object ID, so the held bank serves both pair cases and keeps the hash
  // off the credit check for them.
  assign emit_bank = grant_held ? grant_bank : head_bank;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_available[b] = credit_count[b] != '0;
    end
  end

  assign fire = emit & credit_available[emit_bank];

  // After an unpaired GRANT's error the beat behind it stays for the next cycle, unless it is itself a GRANT
  // and simply takes the held place.
  assign hold_grant = head_valid && head_is_grant && (!grant_held || fire);
  assign drop_grant = grant_held && fire;
  assign pop = hold_grant || (fire && !(emit_grant_error && !head_is_grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_held <= 1'b0;
    end else if (hold_grant) begin
      grant_held <= 1'b1;
    end else if (drop_grant) begin
      grant_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_grant) begin
      grant_id <= head_id;
      grant_sequence <= head_sequence;
      grant_deadline <= head_payload[31:0];
      grant_length <= head_payload[37:32];
      grant_length_bad <= head_payload[39:32] == 8'd0 || head_payload[39:32] > 8'd32;
      grant_bank <= head_bank;
    end
  end

  // build the lease spine word
  always_comb begin
    word = '0;
    word[LOP_OP_LSB +: 2] = emit_op;
    word[LOP_ID_LSB +: 64] = emit_grant_error ? grant_id : head_id;
    word[LOP_SEQ_LSB +: SEQ_BITS] = emit_grant_error ? grant_sequence : head_sequence;
    word[LOP_DEADLINE_LSB +: 32] = grant_held ? grant_deadline : head_payload[31:0];
    word[LOP_LENGTH_LSB +: 6] = grant_length;
    word[LOP_VALUE_LSB +: VALUE_BITS] = head_payload;
  end

  hkc_icg u_spine_gate (
    .clk(clk),
    .enable(head_valid),
    .scan_en(scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    lop_data <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lop_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        lop_valid[b] <= fire && emit_bank == 3'(b);
      end
    end
  end

  // count credits per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= lop_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        credit_count[b] <= CREDIT_BITS'(LOP_QUEUE_DEPTH);
      end else begin
        credit_count[b] <= credit_count[b] - CREDIT_BITS'(fire && emit_bank == 3'(b))
                           + CREDIT_BITS'(credit_returned[b]);
      end
    end
  end

  // raise the ready only with room for a beat on this edge and one on the next
  assign ready_next = rst_n && accept_enable && (3'(held) + 3'(lease_ready) - 3'(pop) + 3'd1 <= 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      lease_ready <= 1'b0;
    end else begin
      lease_ready <= ready_next;
    end
  end

  // A held GRANT does not count: it waits for its FILL across an MBIST run.
  assign empty = held == '0 && lop_valid == '0;

endmodule
