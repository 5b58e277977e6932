// Register ring node
module hkc_ring_node
  import hkc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,

  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_address,
  output logic [29:0] reg_write_data,
  input  logic [29:0] reg_read_data,
  input  logic        reg_exists
);

  typedef enum logic [2:0] {
    RECEIVE,
    ACCESS,
    SAMPLE,
    SEND_LOW,
    SEND_HIGH
  } state_t;

  logic [15:0] buffer [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;
  logic [15:0] flit;

  state_t      state;
  logic [1:0]  position;
  logic        consume;
  logic        request_write;
  logic [29:0] response_data;
  logic        out_free;
  logic        start;
  logic        addressed;
  logic        forward;
  logic        last;

  // input buffer
  assign push = in_valid & in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign flit = buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  // decode the flit at the head
  assign out_free = ~out_valid | out_ready;
  assign pop = (state == RECEIVE) & (count != 2'd0) & out_free;
  assign start = flit[FLIT_START];
  assign addressed = (flit[14:13] == RING_WRITE || flit[14:13] == RING_READ) && flit[12:9] == node_id;
  assign forward = pop & (start ? ~addressed : (position != 2'd0) & ~consume);
  assign last = pop & ~start & consume & (position == 2'd2);

  // Track the position in the message. A start flit always begins a new
  // message, which abandons a partial one and ends the drop after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE;
      position <= 2'd0;
      consume <= 1'b0;
    end else begin
      unique case (state)
        RECEIVE: begin
          if (pop) begin
            if (start) begin
              position <= 2'd1;
              consume <= addressed;
            end else if (position == 2'd1) begin
              position <= 2'd2;
            end else if (position == 2'd2) begin
              position <= 2'd0;
              if (consume) begin
                state <= ACCESS;
              end
            end
          end
        end
        ACCESS: begin
          state <= SAMPLE;
        end
        SAMPLE: begin
          if (out_free) begin
            state <= SEND_LOW;
          end
        end
        SEND_LOW: begin
          if (out_free) begin
            state <= SEND_HIGH;
          end
        end
        SEND_HIGH: begin
          if (out_free) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // capture a request addressed here
  always_ff @(posedge clk) begin
    if (pop && start && addressed) begin
      request_write <= flit[14:13] == RING_WRITE;
      reg_address <= flit[7:0];
    end
    if (pop && !start && consume && position == 2'd1) begin
      reg_write_data[14:0] <= flit[14:0];
    end
    if (last) begin
      reg_write_data[29:15] <= flit[14:0];
    end
  end

  // strobe the register one cycle, then read its value after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
    end else begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      if (last) begin
        reg_write <= request_write;
        reg_read <= ~request_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SAMPLE) begin
      response_data <= reg_exists ? reg_read_data : 30'd0;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= 1'b0;
      if (forward) begin
        out_valid <= 1'b1;
      end
      if (state == SAMPLE || state == SEND_LOW || state == SEND_HIGH) begin
        out_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      case (state)
        SAMPLE: begin
          out_data <= {1'b1, reg_exists ? RING_RESPONSE : RING_NO_REGISTER, node_id, 1'b0, reg_address};
        end
        SEND_LOW: begin
          out_data <= {1'b0, response_data[14:0]};
        end
        SEND_HIGH: begin
          out_data <= {1'b0, response_data[29:15]};
        end
        default: begin
          out_data <= flit;
        end
      endcase
    end
  end

endmodule
