// Acknowledgment hold and release
module hkc_bank_ack
  import hkc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from the engine at the write slot
  input  logic                push,
  input  logic [ACK_BITS-1:0] push_data,

  // responses still owed to the bank's output register
  input  logic [3:0]          outstanding,
  input  logic                response_load,

  // toward the ack landing buffer
  output logic                ack_valid,
  output logic [ACK_BITS-1:0] ack_data,
  input  logic                ack_credit,
  output logic                pending
);

  localparam logic [1:0] CREDITS = 2'(ACK_LANDING_DEPTH);

  // Hold every ack at least seven cycles after its write slot, so the ack
  // leaves at a fixed distance from the lease beat when nothing contends.
  localparam logic [2:0] HOLD_CYCLES = 3'd6;

  logic       credit_in;
  logic [1:0] credit;
  logic [3:0] wait_count;
  logic [2:0] hold;
  logic       release_now;
  logic       data_clk;

  assign release_now = pending && wait_count == '0 && hold == '0 && credit != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      wait_count <= '0;
      hold <= '0;
      credit_in <= 1'b0;
      credit <= CREDITS;
      ack_valid <= 1'b0;
    end else begin
      credit_in <= ack_credit;
      credit <= credit + 2'(credit_in) - 2'(release_now);
      ack_valid <= release_now;

      // snapshot the responses owed, then count them out
      if (push) begin
        pending <= 1'b1;
        wait_count <= outstanding;
        hold <= HOLD_CYCLES;
      end else begin
        if (release_now) begin
          pending <= 1'b0;
        end
        if (wait_count != '0 && response_load) begin
          wait_count <= wait_count - 1'b1;
        end
        if (hold != '0) begin
          hold <= hold - 1'b1;
        end
      end
    end
  end

  // the held word is the output register
  hkc_icg u_data_gate (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ack_data <= push_data;
  end

endmodule
