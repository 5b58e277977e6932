// Grant and revoke engine with sweep and clear
module hkc_bank_engine
  import hkc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // lease queue
  input  logic                     head_valid,
  input  logic [LOP_WORD_BITS-1:0] head_data,
  output logic                     take,

  // bank control
  input  logic                     clear_start,
  input  logic                     hold,
  output logic                     clear_active,
  output logic                     busy,

  // issue slot
  output logic                     engine_valid,
  output logic                     engine_urgent,
  output logic [1:0]               engine_tag_enable,
  output logic [1:0]               engine_tag_write,
  output logic                     engine_lease_enable,
  output logic                     engine_lease_write,
  output logic [7:0]               engine_address,
  output logic [255:0]             engine_tag_data,
  output logic [127:0]             engine_lease_data,
  output logic [TAG_BITS-1:0]      engine_compare_tag,
  output logic                     engine_lease_read,
  output logic                     engine_sweep_read,
  output logic [8:0]               engine_slab_enable,
  output logic                     engine_slab_write,
  input  logic                     engine_grant,
  output logic [383:0]             engine_slab_data,

  // the engine's read coming back
  input  logic [255:0]             engine_words,
  input  logic [127:0]             engine_deadlines,
  input  logic                     e5_sweep_read,
  input  logic                     e6_engine_read,
  input  logic [3:0]               e6_hit,
  input  logic [3:0]               e6_pass,
  input  logic [127:0]             e6_difference,
  input  logic [127:0]             engine_check_word,

  // error injection
  input  logic [15:0]              ecc_inject,
  input  logic                     ecc_inject_armed,
  output logic                     ecc_inject_taken,

  // acknowledgment
  input  logic                     ack_pending,
  output logic                     ack_push,
  output logic [ACK_BITS-1:0]      ack_push_data,
  output logic [1:0]               count_event
);

  localparam logic [2:0] STEP_ENCODE = 3'd1;
  localparam logic [2:0] STEP_WRITE = 3'd4;
  localparam logic [2:0] STEP_DONE = 3'd6;

  // Force a sweep step 224 cycles after the last one. A forced step ends
  // within about 14 cycles even behind a lease operation, so every set is
  // visited within 256 x 256 cycles.
  localparam logic [7:0] SWEEP_FORCE = 8'd224;

  // operation at the head of the lease queue
  logic [1:0]          op;
  logic [63:0]         object_id;
  logic [SEQ_BITS-1:0] sequence_number;
  logic [31:0]         deadline;
  logic [5:0]          length;
  logic [255:0]        value;
  logic [63:0]         hash;
  logic [63:0]         lease_hash;
  logic                hash_clk;
  logic [63:0]         new_word;

  // lease operation state
  logic                lease_busy;
  logic [2:0]          lease_step;
  logic [1:0]          decision_way;
  logic [1:0]          decision_way_next;
  logic                decision_found;
  logic                lease_start_want;
  logic                lease_start;
  logic                write_step;
  logic                write_wanted;
  logic                write_done;
  logic [3:0]          status;

  // sweep state
  logic                e6_sweep_read;
  logic                sweep_busy;
  logic [2:0]          sweep_step;
  logic [7:0]          sweep_pointer;
  logic [7:0]          sweep_idle;
  logic                sweep_due;
  logic [3:0]          sweep_mask;
  logic                sweep_start_want;
  logic                sweep_write_want;
  logic                sweep_complete;

  // clear state
  logic [7:0]          clear_address;

  // fill with error injection
  logic [3:0]          valid;
  logic [71:0]         flip_mask;
  logic [71:0]         flip;
  logic [31:0]         fill_check_next;
  logic [31:0]         fill_check;
  logic                check_clk;
  logic [127:0]        merged_check;
  logic                flip_load;
  logic                flip_clk;

  assign op = head_data[LOP_OP_LSB +: 2];
  assign object_id = head_data[LOP_ID_LSB +: 64];
  assign sequence_number = head_data[LOP_SEQ_LSB +: SEQ_BITS];
  assign deadline = head_data[LOP_DEADLINE_LSB +: 32];
  assign length = head_data[LOP_LENGTH_LSB +: 6];
  assign value = head_data[LOP_VALUE_LSB +: VALUE_BITS];
  assign hash = key_hash(object_id);
  assign new_word = {2'b00, 5'(length - 6'd1), 1'b1, lease_hash[63:8]};

  for (genvar way = 0; way < WAYS; way++) begin : g_valid
    assign valid[way] = engine_words[64*way + 56];
  end

  // Start a lease operation when the last one has been acknowledged. Lease
  // reads and writes are urgent, and the issue slot takes urgent work
  // whenever BIST does not hold it, so neither waits for the grant.
  assign lease_start_want = head_valid && !lease_busy && !ack_pending && !clear_active && !clear_start && !hold;
  assign lease_start = lease_start_want;

  // decide the write and the status at the write slot
  assign write_step = lease_busy && lease_step == STEP_WRITE;

  always_comb begin
    write_wanted = 1'b0;
    status = ACK_PROTOCOL_ERROR;
    case (op)
      LOP_GRANT: begin
        write_wanted = 1'b1;
        status = ACK_GRANTED;
      end
      LOP_REVOKE: begin
        write_wanted = decision_found;
        status = decision_found ? ACK_REVOKED : ACK_NOT_PRESENT;
      end
      LOP_RENEW: begin
        write_wanted = decision_found;
        status = decision_found ? ACK_RENEWED : ACK_NOT_PRESENT;
      end
      default: begin
        write_wanted = 1'b0;
        status = ACK_PROTOCOL_ERROR;
      end
    endcase
  end

  assign write_done = write_step && !hold;

  // sequence the lease operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lease_busy <= 1'b0;
      lease_step <= '0;
    end else if (lease_start) begin
      lease_busy <= 1'b1;
      lease_step <= '0;
    end else if (lease_busy) begin
      if (lease_step == STEP_DONE) begin
        lease_busy <= 1'b0;
      end
      if (!write_step || write_done) begin
        lease_step <= lease_step + 1'b1;
      end
    end
  end

  assign take = lease_busy && lease_step == STEP_DONE;

  // keep the set and tag for the write slot
  hkc_icg u_hash_gate (
    .clk(clk),
    .enable(lease_start),
    .scan_en(scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    lease_hash <= hash;
  end

  assign busy = lease_busy;

  // decide the way when the engine's read reaches E6
  hkc_bank_replacement u_replacement (
    .hit(e6_hit),
    .valid(valid),
    .pass(e6_pass),
    .difference(e6_difference),
    .way(decision_way_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_way <= '0;
      decision_found <= 1'b0;
    end else if (e6_engine_read) begin
      decision_way <= decision_way_next;
      decision_found <= |e6_hit;
    end
  end

  // acknowledge and count at the write slot
  assign ack_push = write_done;
  assign ack_push_data = {status, sequence_number, object_id};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      ecc_inject_taken <= 1'b0;
    end else begin
      count_event[0] <= write_done && op == LOP_GRANT;
      count_event[1] <= write_done && op == LOP_REVOKE;
      ecc_inject_taken <= write_done && op == LOP_GRANT && ecc_inject_armed;
    end
  end

  // take the armed flips with the grant
  for (genvar index = 0; index < 72; index++) begin : g_flip
    assign flip_mask[index] = (ecc_inject[7] && ecc_inject[6:0] == 7'(index)) ^ (ecc_inject[15] && ecc_inject[14:8] == 7'(index));
  end

  assign flip_load = write_done && op == LOP_GRANT;

  hkc_icg u_flip_gate (
    .clk(clk),
    .enable(flip_load),
    .scan_en(scan_en),
    .gated_clk(flip_clk)
  );

  always_ff @(posedge flip_clk) begin
    flip <= ecc_inject_armed ? flip_mask : '0;
  end

  // Encode the fill early, while the operation waits for its read. The head
  // of the lease queue stays put until the operation is taken.
  for (genvar lane = 0; lane < 4; lane++) begin : g_encode
    hkc_secded_encode u_encode (
      .data(value[64*lane +: 64]),
      .check(fill_check_next[8*lane +: 8])
    );
  end

  hkc_icg u_check_gate (
    .clk(clk),
    .enable(lease_busy && lease_step == STEP_ENCODE),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    fill_check <= fill_check_next;
  end

  // merge the check bytes into the set's word
  always_comb begin
    merged_check = engine_check_word;
    for (int way = 0; way < WAYS; way++) begin
      if (decision_way == 2'(way)) begin
        merged_check[32*way +: 32] = fill_check ^ {24'd0, flip[71:64]};
      end
    end
  end

  assign engine_slab_data = {merged_check, value[255:128], value[127:64], value[63:0] ^ flip[63:0]};

  // sweep one set at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_sweep_read <= 1'b0;
    end else begin
      e6_sweep_read <= e5_sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    if (e6_sweep_read) begin
      sweep_mask <= valid & ~e6_pass;
    end
  end

  assign sweep_due = sweep_idle >= SWEEP_FORCE;
  assign sweep_start_want = !sweep_busy && !clear_active && !clear_start && !hold && !lease_start_want && (!lease_busy || lease_step > STEP_WRITE);
  assign sweep_write_want = sweep_busy && sweep_step == STEP_WRITE && sweep_mask != '0 && !lease_start_want;
  assign sweep_complete = sweep_busy && sweep_step == STEP_WRITE && !lease_start_want && (sweep_mask == '0 || engine_grant);

  // A lease operation abandons a sweep step that has not written, so lease
  // timing never depends on the sweep. The step is retried on the same set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_step <= '0;
      sweep_pointer <= '0;
      sweep_idle <= '0;
    end else begin
      if (sweep_complete) begin
        sweep_idle <= '0;
      end else if (!sweep_due) begin
        sweep_idle <= sweep_idle + 1'b1;
      end
      if (lease_start || clear_start || hold) begin
        sweep_busy <= 1'b0;
      end else if (sweep_complete) begin
        sweep_busy <= 1'b0;
        sweep_pointer <= sweep_pointer + 1'b1;
      end else if (sweep_busy) begin
        if (sweep_step != STEP_WRITE) begin
          sweep_step <= sweep_step + 1'b1;
        end
      end else if (sweep_start_want && engine_grant) begin
        sweep_busy <= 1'b1;
        sweep_step <= '0;
      end
    end
  end

  // clear every tag word after reset and after BIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active && engine_grant) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  // present one command to the issue slot
  always_comb begin
    engine_valid = 1'b0;
    engine_urgent = 1'b1;
    engine_tag_enable = '0;
    engine_tag_write = '0;
    engine_lease_enable = 1'b0;
    engine_lease_write = 1'b0;
    engine_address = hash[7:0];
    engine_tag_data = engine_words;
    engine_lease_data = engine_deadlines;
    engine_compare_tag = hash[63:8];
    engine_lease_read = 1'b0;
    engine_sweep_read = 1'b0;
    engine_slab_enable = '0;
    engine_slab_write = 1'b0;
    if (hold) begin
      engine_valid = 1'b0;
    end else if (clear_active) begin
      engine_valid = 1'b1;
      engine_tag_enable = 2'b11;
      engine_tag_write = 2'b11;
      engine_address = clear_address;
      engine_tag_data = '0;
    end else if (write_step) begin
      engine_valid = write_wanted;
      engine_address = lease_hash[7:0];
      if (op == LOP_GRANT) begin
        engine_tag_enable[decision_way[1]] = 1'b1;
        engine_tag_write[decision_way[1]] = 1'b1;
        engine_lease_enable = 1'b1;
        engine_lease_write = 1'b1;
        for (int way = 0; way < WAYS; way++) begin
          if (decision_way == 2'(way)) begin
            engine_tag_data[64*way +: 64] = new_word;
            engine_lease_data[32*way +: 32] = deadline;
            engine_slab_enable[2*way] = 1'b1;
            engine_slab_enable[2*way + 1] = 1'b1;
          end
        end
        engine_slab_enable[8] = 1'b1;
        engine_slab_write = 1'b1;
      end else if (op == LOP_REVOKE) begin
        engine_tag_enable[decision_way[1]] = 1'b1;
        engine_tag_write[decision_way[1]] = 1'b1;
        for (int way = 0; way < WAYS; way++) begin
          if (decision_way == 2'(way)) begin
            engine_tag_data[64*way + 56] = 1'b0;
          end
        end
      end else begin
        engine_lease_enable = 1'b1;
        engine_lease_write = 1'b1;
        for (int way = 0; way < WAYS; way++) begin
          if (decision_way == 2'(way)) begin
            engine_lease_data[32*way +: 32] = deadline;
          end
        end
      end
    end else if (lease_start_want) begin
      engine_valid = op != LOP_ERROR;
      engine_tag_enable = 2'b11;
      engine_lease_enable = 1'b1;
      engine_lease_read = 1'b1;
      engine_slab_enable[8] = op == LOP_GRANT;
    end else if (sweep_write_want) begin
      engine_valid = 1'b1;
      engine_urgent = sweep_due;
      engine_address = sweep_pointer;
      for (int way = 0; way < WAYS; way++) begin
        engine_tag_data[64*way + 56] = valid[way] && !sweep_mask[way];
      end
      engine_tag_enable = {|sweep_mask[3:2], |sweep_mask[1:0]};
      engine_tag_write = {|sweep_mask[3:2], |sweep_mask[1:0]};
    end else if (sweep_start_want) begin
      engine_valid = 1'b1;
      engine_urgent = sweep_due;
      engine_address = sweep_pointer;
      engine_tag_enable = 2'b11;
      engine_lease_enable = 1'b1;
      engine_sweep_read = 1'b1;
    end
  end

endmodule
