module lm_registers #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              request,
  input  logic [11:2]       request_address,
  input  logic              request_write,
  input  logic [31:0]       request_data,
  output logic              acknowledge,
  output logic [31:0]       response_data,

  output logic [15:0]       map_valid,
  output logic [15:0][15:0] map_symbol,
  output logic [15:0][31:0] base,

  input  logic [2:0]        event_count_valid,
  input  logic [2:0][3:0]   event_count_slot,
  input  logic [1:0]        dropped_count,
  input  logic [1:0]        unmapped_count,

  input  logic [1:0]        filled_valid,
  input  logic [1:0][3:0]   filled_instrument
);

  localparam int SLOTS = 2 * LANES;
  localparam logic [31:0] IDENTITY = 32'h4C4D4531;
  localparam logic [31:0] CONFIGURATION = {19'd0, 5'(SLOTS), 4'd0, 4'(LANES)};

  // address regions of 64 bytes
  localparam logic [5:0] REGION_CONTROL = 6'h00;
  localparam logic [5:0] REGION_MAP     = 6'h04;
  localparam logic [5:0] REGION_BASE    = 6'h06;
  localparam logic [5:0] REGION_EVENTS  = 6'h08;
  localparam logic [5:0] REGION_FILLS   = 6'h0A;

  logic rst;
  assign rst = !reset_n;

  // request from the fabric clock
  logic request_seen;

  lm_sync u_request_sync (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (request),
    .q       (request_seen)
  );

  logic        access_start;
  logic        access_valid;
  logic [11:2] access_address;
  logic        access_write;
  logic [31:0] access_data;

  assign access_start = request_seen && !acknowledge && !access_valid;

  always_ff @(posedge clk) begin
    if (rst)
      access_valid <= 1'b0;
    else
      access_valid <= access_start;
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_address <= request_address;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else if (access_valid)
      acknowledge <= request_seen;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

  // decode
  logic [5:0] region;
  logic [3:0] index;
  logic       index_used;
  logic       write_map;
  logic       write_base;

  assign region = access_address[11:6];
  assign index = access_address[5:2];
  assign index_used = 32'(index) < SLOTS;
  assign write_map = access_valid && access_write && region == REGION_MAP && index_used;
  assign write_base = access_valid && access_write && region == REGION_BASE && index_used;

  // storage
  logic [SLOTS-1:0]       entry_valid;
  logic [SLOTS-1:0][15:0] entry_symbol;
  logic [SLOTS-1:0][31:0] entry_base;
  logic [SLOTS-1:0][31:0] events;
  logic [SLOTS-1:0][31:0] fills;
  logic [31:0]            dropped;
  logic [31:0]            unmapped;

  // fill reports arrive late in the cycle, so they are registered first
  logic [1:0]      filled_valid_q;
  logic [1:0][3:0] filled_instrument_q;

  always_ff @(posedge clk) begin
    if (rst)
      filled_valid_q <= '0;
    else
      filled_valid_q <= filled_valid;
  end

  always_ff @(posedge clk) begin
    filled_instrument_q <= filled_instrument;
  end

  // each counter's increment is decoded a cycle ahead of its adder
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [1:0] event_increment;
    logic [1:0] fill_increment;

    always_ff @(posedge clk) begin
      if (rst) begin
        event_increment <= '0;
        fill_increment <= '0;
      end else begin
        event_increment <= 2'(event_count_valid[0] && event_count_slot[0] == 4'(slot))
                         + 2'(event_count_valid[1] && event_count_slot[1] == 4'(slot))
                         + 2'(event_count_valid[2] && event_count_slot[2] == 4'(slot));
        fill_increment <= 2'(filled_valid_q[0] && filled_instrument_q[0] == 4'(slot))
                        + 2'(filled_valid_q[1] && filled_instrument_q[1] == 4'(slot));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[slot] <= 1'b0;
        entry_symbol[slot] <= '0;
      end else if (write_map && index == 4'(slot)) begin
        entry_valid[slot] <= access_data[31];
        entry_symbol[slot] <= access_data[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        entry_base[slot] <= '0;
      else if (write_base && index == 4'(slot))
        entry_base[slot] <= access_data;
    end

    always_ff @(posedge clk) begin
      if (rst)
        events[slot] <= '0;
      else
        events[slot] <= events[slot] + 32'(event_increment);
    end

    always_ff @(posedge clk) begin
      if (rst)
        fills[slot] <= '0;
      else
        fills[slot] <= fills[slot] + 32'(fill_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
      unmapped <= '0;
    end else begin
      dropped <= dropped + 32'(dropped_count);
      unmapped <= unmapped + 32'(unmapped_count);
    end
  end

  // outputs to dispatch and the merge, zero above the last slot
  logic [15:0][31:0] event_view;
  logic [15:0][31:0] fill_view;

  always_comb begin
    map_valid = '0;
    map_symbol = '0;
    base = '0;
    event_view = '0;
    fill_view = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      map_valid[slot] = entry_valid[slot];
      map_symbol[slot] = entry_symbol[slot];
      base[slot] = entry_base[slot];
      event_view[slot] = events[slot];
      fill_view[slot] = fills[slot];
    end
  end

  // read
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (region)
      // the bridge refuses the other words of the region
      REGION_CONTROL: begin
        case (access_address[3:2])
          2'd0: read_word = IDENTITY;
          2'd1: read_word = CONFIGURATION;
          2'd2: read_word = dropped;
          default: read_word = unmapped;
        endcase
      end
      REGION_MAP: begin
        read_word = {map_valid[index], 15'd0, map_symbol[index]};
      end
      REGION_BASE: begin
        read_word = base[index];
      end
      REGION_EVENTS: begin
        read_word = event_view[index];
      end
      REGION_FILLS: begin
        read_word = fill_view[index];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid)
      response_data <= read_word;
  end

endmodule
