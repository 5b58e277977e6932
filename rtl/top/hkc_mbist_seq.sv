// MBIST sequencer
module hkc_mbist_seq #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 mbist_mode,
  input  logic                 mbist_start,
  input  logic                 register_start,
  output logic                 mbist_done,
  output logic                 mbist_fail,
  output logic                 running,
  output logic                 hold_ports,
  output logic [NUM_BANKS-1:0] fail_by_bank,

  input  logic                 top_empty,
  input  logic [NUM_BANKS-1:0] bank_ready,
  input  logic [NUM_BANKS-1:0] bank_idle,
  input  logic [NUM_BANKS-1:0] bank_mbist_done,
  input  logic [NUM_BANKS-1:0] bank_mbist_fail,
  output logic [NUM_BANKS-1:0] bank_mbist_start,

  output logic                 banks_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    START,
    TEST,
    CLEAR
  } state_t;

  // Eight quiet cycles cover the spine and the registered bank flags, so a request still on its way to a
  // bank, or a flag that has not yet turned, cannot end the drain early.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  state_t               state;
  logic [3:0]           wait_count;
  logic                 start_synced;
  logic                 start_level;
  logic                 start_previous;
  logic                 register_start_seen;
  logic                 start_request;

  logic [NUM_BANKS-1:0] ready_seen;
  logic [NUM_BANKS-1:0] idle_seen;
  logic [NUM_BANKS-1:0] idle_stage;
  logic [NUM_BANKS-1:0] done_stage;
  logic [NUM_BANKS-1:0] fail_stage;
  logic [NUM_BANKS-1:0] done_seen;
  logic [NUM_BANKS-1:0] fail_seen;
  logic [NUM_BANKS-1:0] start_launch;
  logic                 empty_seen;
  logic                 drained;
  logic                 finishing;

  hkc_sync u_start_sync (
    .clk(clk),
    .async_in(mbist_start),
    .sync_out(start_synced)
  );

  // The synchronizer sits at the west pin, so its output is registered again at the centre before the
  // edge detect, and the wire across half the strip gets a cycle of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_level <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_level <= start_synced;
      start_previous <= start_level;
    end
  end

  // Stage every bank's idle flag and MBIST results once on the way to the centre. Each stage flop can be placed
  // between its bank and the sequencer, and every bank has the same depth. The stages along the strip take
  // no reset, so that no reset wire runs out to them: each follows a flop that is in reset at the same time,
  // and they flush long before the reset ends.
  always_ff @(posedge clk) begin
    idle_stage <= bank_idle;
    done_stage <= bank_mbist_done;
    fail_stage <= bank_mbist_fail;
  end

  // Register the bank flags, the ring start and the top's empty flag at the centre. The empty flag gathers
  // the queues of both bands, so the drain judges it a cycle late, which the settle count covers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_start_seen <= 1'b0;
      ready_seen <= '0;
      idle_seen <= '0;
      empty_seen <= 1'b0;
      done_seen <= '0;
      fail_seen <= '0;
    end else begin
      register_start_seen <= register_start;
      ready_seen <= bank_ready;
      idle_seen <= idle_stage;
      empty_seen <= top_empty;
      done_seen <= done_stage;
      fail_seen <= fail_stage;
    end
  end

  assign start_request = (mbist_mode && start_level && !start_previous) || register_start_seen;
  assign drained = empty_seen && idle_seen == '1;
  assign banks_ready = ready_seen == '1;

  // step through drain, start, test and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      finishing <= 1'b0;
      wait_count <= '0;
      start_launch <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_by_bank <= '0;
    end else begin
      start_launch <= '0;
      finishing <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= DRAIN;
            running <= 1'b1;
            wait_count <= '0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
            fail_by_bank <= '0;
          end
        end
        DRAIN: begin
          if (!drained) begin
            wait_count <= '0;
          end else if (wait_count == SETTLE_CYCLES) begin
            state <= START;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        START: begin
          state <= TEST;
          wait_count <= '0;
          start_launch <= '1;
        end
        TEST: begin
          if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else if (done_seen == '1) begin
            state <= CLEAR;
            wait_count <= '0;
            fail_by_bank <= fail_seen;
            mbist_fail <= fail_seen != '0;
          end
        end
        CLEAR: begin
          if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else if (banks_ready) begin
            state <= IDLE;
            running <= 1'b0;
            finishing <= 1'b1;
            mbist_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          running <= 1'b0;
        end
      endcase
    end
  end

  // Stage the start once on the way out, like the results. Both copies are one flop per bank, so all banks
  // start on the same edge wherever their flops are placed.
  always_ff @(posedge clk) begin
    bank_mbist_start <= start_launch;
  end

  // Keep the ports closed for one cycle after done, because the done pin has one more register stage.
  assign hold_ports = running | finishing;

endmodule
