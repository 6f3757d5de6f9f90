module lm_ahb_bridge #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_WAIT,
    STATE_REQUEST
  } bridge_state_t;

  logic rst;
  assign rst = !reset_n;

  // crossings from the core clock
  logic acknowledge_seen;
  logic core_ready;

  lm_sync u_acknowledge_sync (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  // kept through a fabric reset, so that transfers after one need not wait
  lm_sync u_core_ready_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (core_reset_n),
    .q       (core_ready)
  );

  // address decode
  // The registers decode the same map on the core side. An address that
  // holds no register, or a write to a read-only one, is refused here so that
  // it ends with ERROR without a crossing.
  localparam int SLOTS = 2 * LANES;
  localparam logic [5:0] REGION_CONTROL = 6'h00;
  localparam logic [5:0] REGION_MAP     = 6'h04;
  localparam logic [5:0] REGION_BASE    = 6'h06;
  localparam logic [5:0] REGION_EVENTS  = 6'h08;
  localparam logic [5:0] REGION_FILLS   = 6'h0A;

  logic [5:0] address_region;
  logic [3:0] address_index;
  logic       address_slot;
  logic       address_control;
  logic       address_counter;
  logic       address_writable;
  logic       address_mapped;

  assign address_region = haddr[11:6];
  assign address_index = haddr[5:2];
  assign address_slot = 32'(address_index) < SLOTS;
  assign address_control = address_region == REGION_CONTROL && haddr[5:4] == 2'b00;
  assign address_counter = address_slot && (address_region == REGION_EVENTS || address_region == REGION_FILLS);
  assign address_writable = address_slot && (address_region == REGION_MAP || address_region == REGION_BASE);
  assign address_mapped = address_control || address_counter || address_writable;

  // address phase
  logic transfer_seen;
  logic transfer_legal;

  assign transfer_seen = hsel && hready && htrans[1];
  assign transfer_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && address_mapped && (address_writable || !hwrite);

  logic [11:2] phase_address;
  logic        phase_write;

  always_ff @(posedge clk) begin
    phase_address <= haddr[11:2];
    phase_write <= hwrite;
  end

  // transfer state
  bridge_state_t state;
  logic          accept;
  logic          finish_ok;

  assign accept = state == STATE_IDLE && transfer_seen && transfer_legal && core_ready;
  assign finish_ok = state == STATE_REQUEST && acknowledge_seen && core_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept)
            state <= STATE_DATA;
        end
        STATE_DATA,
        STATE_WAIT: begin
          if (!core_ready) begin
            state <= STATE_IDLE;
          end else if (!acknowledge_seen) begin
            state <= STATE_REQUEST;
            request <= 1'b1;
          end else begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          if (!core_ready || acknowledge_seen) begin
            state <= STATE_IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  // holding registers, loaded while the request is low
  always_ff @(posedge clk) begin
    if (state == STATE_DATA) begin
      request_address <= phase_address;
      request_write <= phase_write;
      request_data <= hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_ok)
      hrdata <= response_data;
  end

  // The response registers have no reset branch. While the synchronized fabric
  // reset is low they load ready and OKAY through D, except that a transfer
  // sampled then gets the two-cycle error, since the pin may already be high.
  logic ready_register;
  logic error_register;
  logic error_second;
  logic transfer_active;

  assign error_second = !ready_register && error_register;
  assign transfer_active = !rst && state != STATE_IDLE;

  always_ff @(posedge clk) begin
    if (error_second) begin
      ready_register <= 1'b1;
      error_register <= 1'b1;
    end else if (transfer_active) begin
      ready_register <= finish_ok;
      error_register <= !core_ready;
    end else if (transfer_seen) begin
      ready_register <= 1'b0;
      error_register <= rst || !core_ready || !transfer_legal;
    end else begin
      ready_register <= 1'b1;
      error_register <= 1'b0;
    end
  end

  assign hreadyout = ready_register;
  assign hresp = error_register;

endmodule
