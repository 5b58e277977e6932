// Bank readiness and BIST sequencing
module hkc_bank_control (
  input  logic clk,
  input  logic rst_n,

  // BIST
  input  logic mbist_start,
  input  logic bist_active,
  input  logic bist_fail,
  output logic bist_start,
  output logic bist_running,
  output logic mbist_done,
  output logic mbist_fail,

  // tag clear
  input  logic clear_active,
  output logic clear_start,
  output logic bank_ready
);

  logic start_level;
  logic start_seen;
  logic seen_active;
  logic finish;
  logic clearing;

  // start on a rising edge of the request, never during a run
  assign bist_start = start_level && !start_seen && !bist_running && !clearing;
  assign finish = bist_running && seen_active && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_level <= 1'b0;
      start_seen <= 1'b0;
      bist_running <= 1'b0;
      seen_active <= 1'b0;
      clear_start <= 1'b0;
      clearing <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      bank_ready <= 1'b0;
    end else begin
      start_level <= mbist_start;
      start_seen <= start_level;
      clear_start <= finish;

      // run the march, then clear the tags
      if (bist_start) begin
        bist_running <= 1'b1;
        seen_active <= 1'b0;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else if (finish) begin
        bist_running <= 1'b0;
        clearing <= 1'b1;
      end else if (bist_running && bist_active) begin
        seen_active <= 1'b1;
      end

      // report once the clear after the march is over
      if (clearing && !clear_start && !clear_active) begin
        clearing <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= bist_fail;
      end

      bank_ready <= !clear_active && !clear_start && !clearing && !bist_running && !bist_start;
    end
  end

endmodule
