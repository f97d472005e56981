// Ring node on ring_clk. Each arriving flit leaves one cycle later in its own slot:
// passing flits are forwarded, and requests for this engine are answered at once
// when they cannot be taken. A taken request is held for the core behind a
// four-phase request and acknowledge handshake, and its response waits for a slot
// with no arriving flit.
module asof_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_state_n,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        ack_sync,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  // Opcodes and status codes
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_RESPONSE = 2'd2;
  localparam logic [1:0] OPCODE_RESERVED = 2'd3;
  localparam logic [1:0] STATUS_ADDRESS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_RESET = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t      state;
  logic        response_held;
  logic [63:0] request_flit;
  logic [63:0] response_flit;
  logic        out_valid;
  logic [63:0] out_data;

  // Arriving flit
  logic [3:0]  in_hop;
  logic [1:0]  in_opcode;
  logic        in_request;
  logic        for_this_engine;
  logic        busy;
  logic        take;

  assign in_hop = ring_in_data[63:60];
  assign in_opcode = ring_in_data[59:58];
  assign in_request = in_opcode != OPCODE_RESPONSE;
  assign for_this_engine = ring_in_valid & in_request & (in_hop == 4'd0);

  // Busy while a request is outstanding, a response is held, or the acknowledge
  // of an access from before a ring reset is still high
  assign busy = (state != IDLE) | response_held | ack_sync;
  assign take = for_this_engine & core_state_n & ~busy & (in_opcode != OPCODE_RESERVED);

  // Answers keep the request's fields and replace opcode and status
  function automatic logic [63:0] answer(input logic [63:0] flit, input logic [1:0] status);
    answer = {flit[63:60], OPCODE_RESPONSE, status, flit[55:0]};
  endfunction

  // Slot output
  always_comb begin
    out_valid = 1'b0;
    out_data = ring_in_data;
    if (ring_in_valid & ~for_this_engine) begin
      out_valid = 1'b1;
      if (in_request) begin
        out_data[63:60] = in_hop - 4'd1;
      end
    end else if (for_this_engine & ~take) begin
      out_valid = 1'b1;
      if (~core_state_n) begin
        out_data = answer(ring_in_data, STATUS_RESET);
      end else if (busy) begin
        out_data = answer(ring_in_data, STATUS_BUSY);
      end else begin
        out_data = answer(ring_in_data, STATUS_ADDRESS_ERROR);
      end
    end else if (~ring_in_valid & response_held) begin
      out_valid = 1'b1;
      out_data = response_flit;
    end
  end

  logic        ring_out_valid_reg;
  logic [63:0] ring_out_data_reg;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid_reg <= 1'b0;
    end else begin
      ring_out_valid_reg <= out_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data_reg <= out_data;
  end

  // The output falls at once when the ring reset asserts
  assign ring_out_valid = ring_out_valid_reg & ring_rst_n;
  assign ring_out_data = ring_out_data_reg & {64{ring_out_valid}};

  // Handshake toward the core
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      response_held <= 1'b0;
    end else begin
      if (~ring_in_valid & response_held) begin
        response_held <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (~core_state_n | ack_sync) begin
            request <= 1'b0;
            response_held <= 1'b1;
            state <= WAIT_RELEASE;
          end
        end

        WAIT_RELEASE: begin
          if (~ack_sync) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A core reset answers the pending request with RESET
  logic [63:0] completed_flit;

  assign completed_flit = {request_flit[63:60], OPCODE_RESPONSE, response_status, request_flit[55:32], response_data};

  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_flit <= ring_in_data;
    end
    if ((state == WAIT_ACK) & ~core_state_n) begin
      response_flit <= answer(request_flit, STATUS_RESET);
    end else if (state == WAIT_ACK) begin
      response_flit <= completed_flit;
    end
  end

  assign request_write = request_flit[59:58] == OPCODE_WRITE;
  assign request_address = request_flit[47:32];
  assign request_data = request_flit[31:0];

endmodule
