// Register block and the core side of the ring crossing. A request is copied when
// the synchronized request line rises, and the response is held until that line
// falls again. Reads are answered at once. Every accepted write first stops both
// port types and waits until the distributor is idle and the lanes and result
// registers have drained, so that each probe sees the settings of its own grant.
module asof_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_sync,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        ack,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  input  logic [23:0] count_low [10],
  input  logic [23:0] count_high [10],
  input  logic [9:0]  count_carry,
  input  logic [3:0]  lane_control_rdata,

  input  logic        cfg_idle,
  output logic        cfg_hold,
  output logic [63:0] cfg_base,
  output logic [31:0] cfg_tolerance,
  output logic [3:0]  cfg_flush,
  output logic [3:0]  cfg_control_we,
  output logic        cfg_control_wdata
);

  // Cycles from the first idle distributor to the write, covering the lane
  // pipeline (edges 3 to 9), the result register and a margin
  localparam int SETTLE_CYCLES = 10;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ADDRESS_ERROR = 2'd1;

  typedef enum logic [3:0] {
    WAIT_LOW,
    IDLE,
    SELECT,
    DECODE,
    HOLD,
    DRAIN,
    SETTLE,
    APPLY,
    RESPOND
  } state_t;

  state_t      state;
  logic [3:0]  settle_count;
  logic        withdrawn;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] base_high_staged;
  logic [15:0] snapshot;

  // Address decode
  logic        select_base_low;
  logic        select_base_high;
  logic        select_tolerance;
  logic        select_lane_control;
  logic [1:0]  lane_index;
  logic [15:0] counter_offset;
  logic        select_counter;
  logic [3:0]  counter_index;
  logic        counter_low;
  logic        writable;
  logic        address_error;

  assign select_base_low = access_address == 16'h0000;
  assign select_base_high = access_address == 16'h0001;
  assign select_tolerance = access_address == 16'h0002;
  assign select_lane_control = access_address[15:2] == 14'h0001;
  assign lane_index = access_address[1:0];
  assign counter_offset = access_address - 16'h0010;
  assign select_counter = counter_offset < 16'd20;
  assign counter_index = counter_offset[4:1];
  assign counter_low = ~counter_offset[0];

  assign writable = select_base_low | select_base_high | select_tolerance | select_lane_control;
  assign address_error = access_write ? ~writable : ~(writable | select_counter);

  // Counter halves and pending carry, taken on one edge so that the sum is exact
  logic [3:0]  counter_entry;
  logic [23:0] selected_low;
  logic [23:0] selected_high;
  logic        selected_carry;
  logic [23:0] counter_value_low;
  logic [23:0] counter_value_high;

  assign counter_entry = (counter_index < 4'd10) ? counter_index : 4'd0;

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      selected_low <= count_low[counter_entry];
      selected_high <= count_high[counter_entry];
      selected_carry <= count_carry[counter_entry];
    end
  end

  assign counter_value_low = selected_low;
  assign counter_value_high = selected_high + 24'(selected_carry);

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (select_base_low) begin
      read_data = cfg_base[31:0];
    end else if (select_base_high) begin
      read_data = cfg_base[63:32];
    end else if (select_tolerance) begin
      read_data = cfg_tolerance;
    end else if (select_lane_control) begin
      read_data = {30'd0, lane_control_rdata[lane_index], 1'b0};
    end else if (select_counter & counter_low) begin
      read_data = {counter_value_high[7:0], counter_value_low};
    end else if (select_counter) begin
      read_data = {16'd0, snapshot};
    end
  end

  // Request copy, taken once the request line has been seen low
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Response, written one cycle before the acknowledge rises
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      response_status <= address_error ? STATUS_ADDRESS_ERROR : STATUS_OK;
      response_data <= access_write ? access_data : read_data;
    end
  end

  // Access sequence
  logic finish;

  assign finish = ((state == DECODE) & (address_error | ~access_write)) | (state == APPLY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
      withdrawn <= 1'b0;
      cfg_hold <= 1'b0;
      settle_count <= 4'd0;
    end else begin
      // A ring reset drops the request line during an access
      if (state == IDLE) begin
        withdrawn <= 1'b0;
      end else if (~request_sync) begin
        withdrawn <= 1'b1;
      end

      case (state)
        WAIT_LOW: begin
          if (~request_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            state <= SELECT;
          end
        end

        SELECT: begin
          state <= DECODE;
        end

        DECODE: begin
          if (~address_error & access_write) begin
            cfg_hold <= 1'b1;
            state <= HOLD;
          end
        end

        HOLD: begin
          state <= DRAIN;
        end

        DRAIN: begin
          if (cfg_idle) begin
            settle_count <= 4'(SETTLE_CYCLES - 1);
            state <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd0) begin
            state <= APPLY;
          end
        end

        APPLY: begin
          cfg_hold <= 1'b0;
        end

        RESPOND: begin
          ack <= 1'b1;
          if (ack & ~request_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_LOW;
        end
      endcase

      // A withdrawn access completes without a response
      if (finish) begin
        if (withdrawn | ~request_sync) begin
          state <= IDLE;
        end else begin
          state <= RESPOND;
        end
      end
    end
  end

  // Register writes
  logic apply;

  assign apply = state == APPLY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_base <= 64'd0;
      base_high_staged <= 32'd0;
      cfg_tolerance <= 32'hFFFF_FFFF;
    end else if (apply) begin
      if (select_base_low) begin
        cfg_base <= {base_high_staged, access_data};
      end
      if (select_base_high) begin
        base_high_staged <= access_data;
      end
      if (select_tolerance) begin
        cfg_tolerance <= access_data;
      end
    end
  end

  // Flush and control pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_flush <= 4'd0;
      cfg_control_we <= 4'd0;
      cfg_control_wdata <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        cfg_flush[lane] <= apply & (select_base_low | (select_lane_control & (lane_index == 2'(lane)) & access_data[0]));
        cfg_control_we[lane] <= apply & select_lane_control & (lane_index == 2'(lane));
      end
      cfg_control_wdata <= access_data[1];
    end
  end

  // Counter snapshot on a low-word read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= 16'd0;
    end else if ((state == DECODE) & ~access_write & select_counter & counter_low) begin
      snapshot <= counter_value_high[23:8];
    end
  end

endmodule
