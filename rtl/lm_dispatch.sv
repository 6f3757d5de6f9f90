module lm_dispatch #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [255:0]              rpl_tdata,
  input  logic                      rpl_tvalid,
  output logic                      rpl_ready,
  input  logic [127:0]              ord_tdata,
  input  logic                      ord_tvalid,
  output logic                      ord_ready,

  input  logic [15:0]               map_valid,
  input  logic [15:0][15:0]         map_symbol,
  input  logic [15:0][31:0]         base,

  output logic [LANES-1:0][2:0]     event_valid,
  output lm_pkg::lane_event_t [2:0] event_data,
  input  logic [LANES-1:0]          event_taken,

  output logic                      busy_set_valid,
  output logic [8:0]                busy_set_slot,
  output logic                      releasing_set_valid,
  output logic [8:0]                releasing_set_slot,
  input  logic [511:0]              slot_busy,
  input  logic [511:0]              slot_releasing,

  output logic [2:0]                event_count_valid,
  output logic [2:0][3:0]           event_count_slot,
  output logic [1:0]                dropped_count,
  output logic [1:0]                unmapped_count
);

  import lm_pkg::*;

  localparam int SLOTS = 2 * LANES;
  localparam logic [2:0] CREDITS = 3'd6;

  typedef struct packed {
    logic [3:0]  kind;
    logic [15:0] symbol;
    logic        side;
    logic [31:0] price;
    logic [15:0] size;
    logic [15:0] time_stamp;
  } replay_record_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [15:0] symbol;
    logic        side;
    logic [31:0] price;
    logic [13:0] size;
    logic [31:0] order_id;
    logic [15:0] time_stamp;
  } order_record_t;

  typedef struct packed {
    logic        trade;
    logic        side;
    logic [31:0] price;
    logic [15:0] size;
    logic [15:0] time_stamp;
  } replay_match_t;

  typedef struct packed {
    logic        insert;
    logic        side;
    logic [31:0] price;
    logic [13:0] size;
    logic [31:0] order_id;
    logic [15:0] time_stamp;
  } order_match_t;

  // route register contents, without the fields that are constant for a record
  typedef struct packed {
    logic           trade;
    level_address_t level;
    logic           clamped;
    logic [15:0]    size;
    logic [15:0]    time_stamp;
  } route_replay_t;

  typedef struct packed {
    event_kind_t    kind;
    level_address_t level;
    logic [13:0]    size;
    logic [8:0]     slot;
    logic [22:0]    order_high;
    logic [15:0]    time_stamp;
    logic [2:0]     reason;
  } route_order_t;

  // a group after the symbol compare, with the lowest matching entry of each record
  typedef struct packed {
    logic [2:0]          active;
    logic [2:0]          found;
    logic [2:0][15:0]    first;
    replay_match_t [1:0] replay;
    order_match_t        order;
  } group_t;

  function automatic logic replay_active(input logic [3:0] kind);
    return kind == REPLAY_DELTA || kind == REPLAY_TRADE;
  endfunction

  function automatic logic order_active(input logic [3:0] kind);
    return kind == ORDER_INSERT || kind == ORDER_CANCEL;
  endfunction

  // input registers at the block edge
  logic                 arrival_replay_valid;
  logic                 arrival_order_valid;
  replay_record_t [1:0] arrival_replay;
  order_record_t        arrival_order;
  logic                 replay_clock;
  logic                 order_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_replay_valid <= 1'b0;
      arrival_order_valid <= 1'b0;
    end else begin
      arrival_replay_valid <= rpl_tvalid && rpl_ready;
      arrival_order_valid <= ord_tvalid && ord_ready;
    end
  end

  lm_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (rpl_ready),
    .test_enable (scan_en),
    .gated_clk   (replay_clock)
  );

  lm_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (ord_ready),
    .test_enable (scan_en),
    .gated_clk   (order_clock)
  );

  always_ff @(posedge replay_clock) begin
    for (int record = 0; record < 2; record++) begin
      arrival_replay[record].kind <= rpl_tdata[128 * record + 0 +: 4];
      arrival_replay[record].symbol <= rpl_tdata[128 * record + 8 +: 16];
      arrival_replay[record].side <= rpl_tdata[128 * record + 24];
      arrival_replay[record].price <= rpl_tdata[128 * record + 32 +: 32];
      arrival_replay[record].size <= rpl_tdata[128 * record + 64 +: 16];
      arrival_replay[record].time_stamp <= rpl_tdata[128 * record + 80 +: 16];
    end
  end

  always_ff @(posedge order_clock) begin
    arrival_order.kind <= ord_tdata[3:0];
    arrival_order.symbol <= ord_tdata[23:8];
    arrival_order.side <= ord_tdata[24];
    arrival_order.price <= ord_tdata[63:32];
    arrival_order.size <= ord_tdata[77:64];
    arrival_order.order_id <= ord_tdata[111:80];
    arrival_order.time_stamp <= ord_tdata[127:112];
  end

  // symbol compare (E1)
  // the compare reads only the input register, and a group waiting in the
  // skid keeps its result, so the skid select stays off the compare
  logic [2:0][15:0] arrival_symbol;
  group_t           arrival;
  logic             arrival_active;

  assign arrival_symbol[0] = arrival_replay[0].symbol;
  assign arrival_symbol[1] = arrival_replay[1].symbol;
  assign arrival_symbol[2] = arrival_order.symbol;

  assign arrival.active[0] = arrival_replay_valid && replay_active(arrival_replay[0].kind);
  assign arrival.active[1] = arrival_replay_valid && replay_active(arrival_replay[1].kind);
  assign arrival.active[2] = arrival_order_valid && order_active(arrival_order.kind);
  assign arrival_active = |arrival.active;

  for (genvar record = 0; record < 3; record++) begin : g_compare
    logic [SLOTS-1:0] hit;

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++)
        hit[slot] = map_valid[slot] && map_symbol[slot] == arrival_symbol[record];
    end

    assign arrival.found[record] = |hit;

    // lowest matching entry wins
    always_comb begin
      logic lower;
      lower = 1'b0;
      arrival.first[record] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        arrival.first[record][slot] = hit[slot] && !lower;
        lower = lower || hit[slot];
      end
    end
  end

  for (genvar record = 0; record < 2; record++) begin : g_arrival_replay
    assign arrival.replay[record].trade = arrival_replay[record].kind == REPLAY_TRADE;
    assign arrival.replay[record].side = arrival_replay[record].side;
    assign arrival.replay[record].price = arrival_replay[record].price;
    assign arrival.replay[record].size = arrival_replay[record].size;
    assign arrival.replay[record].time_stamp = arrival_replay[record].time_stamp;
  end

  assign arrival.order.insert = arrival_order.kind == ORDER_INSERT;
  assign arrival.order.side = arrival_order.side;
  assign arrival.order.price = arrival_order.price;
  assign arrival.order.size = arrival_order.size;
  assign arrival.order.order_id = arrival_order.order_id;
  assign arrival.order.time_stamp = arrival_order.time_stamp;

  // skid
  // the ready flags are registered, so the group in the input register and
  // one more accepted as a stall begins land here
  group_t [1:0] skid;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         match_valid;
  logic         match_take;
  logic         match_load;
  logic         route_load;
  logic         skid_pop;
  logic         skid_push;
  logic         skid_first_load;
  logic         skid_second_load;
  logic         ready_next;
  logic         skid_first_clock;
  logic         skid_second_clock;

  assign match_take = !match_valid || route_load;
  assign skid_pop = match_take && skid_count != 2'd0;
  assign skid_push = arrival_active && !(match_take && skid_count == 2'd0);
  assign match_load = skid_pop || (match_take && arrival_active);
  assign skid_first_load = (skid_pop && (skid_count == 2'd2 || skid_push)) || (skid_push && skid_count == 2'd0);
  assign skid_second_load = skid_push && (skid_pop ? skid_count == 2'd2 : skid_count == 2'd1);
  assign skid_count_next = skid_count - 2'(skid_pop) + 2'(skid_push);
  assign ready_next = skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !rpl_ready);

  always_ff @(posedge clk) begin
    if (rst)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  lm_clock_gate u_skid_first_gate (
    .clk         (clk),
    .enable      (skid_first_load),
    .test_enable (scan_en),
    .gated_clk   (skid_first_clock)
  );

  lm_clock_gate u_skid_second_gate (
    .clk         (clk),
    .enable      (skid_second_load),
    .test_enable (scan_en),
    .gated_clk   (skid_second_clock)
  );

  always_ff @(posedge skid_first_clock) begin
    skid[0] <= skid_pop && skid_count == 2'd2 ? skid[1] : arrival;
  end

  always_ff @(posedge skid_second_clock) begin
    skid[1] <= arrival;
  end

  // both flags come from one state, one flop near each input edge
  always_ff @(posedge clk) begin
    if (rst) begin
      rpl_ready <= 1'b0;
      ord_ready <= 1'b0;
    end else begin
      rpl_ready <= ready_next;
      ord_ready <= ready_next;
    end
  end

  // slot and base of the matching entry
  group_t           incoming;
  logic [2:0][3:0]  found_slot;
  logic [2:0][31:0] found_base;

  assign incoming = skid_count != 2'd0 ? skid[0] : arrival;

  for (genvar record = 0; record < 3; record++) begin : g_select
    always_comb begin
      found_slot[record] = '0;
      found_base[record] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        found_slot[record] = found_slot[record] | ({4{incoming.first[record][slot]}} & 4'(slot));
        found_base[record] = found_base[record] | ({32{incoming.first[record][slot]}} & base[slot]);
      end
    end
  end

  replay_match_t [1:0]  match_replay;
  order_match_t         match_order;
  logic [2:0]           match_active;
  logic [2:0]           match_mapped;
  logic [2:0][3:0]      match_slot;
  logic [2:0][31:0]     match_base;
  logic                 match_clock;

  always_ff @(posedge clk) begin
    if (rst)
      match_valid <= 1'b0;
    else if (match_take)
      match_valid <= match_load;
  end

  lm_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (match_load),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  always_ff @(posedge match_clock) begin
    match_replay <= incoming.replay;
    match_order <= incoming.order;
    match_active <= incoming.active;
    match_mapped <= incoming.found;
    match_slot <= found_slot;
    match_base <= found_base;
  end

  // window (E2)
  logic [2:0]       counted;
  logic [2:0][2:0]  lane;
  logic [1:0]       below_window;
  logic [2:0]       in_window;
  logic [1:0]       above_window;
  logic [2:0][5:0]  offset;
  logic [2:0][31:0] price;

  assign price[0] = match_replay[0].price;
  assign price[1] = match_replay[1].price;
  assign price[2] = match_order.price;

  for (genvar record = 0; record < 3; record++) begin : g_window
    logic [32:0] difference;

    assign difference = {1'b0, price[record]} - {1'b0, match_base[record]};
    assign in_window[record] = !difference[32] && difference[31:6] == '0;

    if (record < 2) begin : g_edge
      assign below_window[record] = difference[32];
      assign above_window[record] = !difference[32] && difference[31:6] != '0;
    end
    assign offset[record] = difference[5:0];
    assign counted[record] = match_active[record] && match_mapped[record];
    assign lane[record] = match_slot[record][3:1];
  end

  // replay records
  logic [1:0]             send_replay;
  logic [1:0]             drop;
  route_replay_t [1:0]    route_replay;
  route_order_t           route_order;

  for (genvar record = 0; record < 2; record++) begin : g_replay
    logic trade;
    logic clamp;
    logic pass;

    assign trade = match_replay[record].trade;
    assign clamp = trade && (match_replay[record].side ? above_window[record] : below_window[record]);
    assign pass = in_window[record] || clamp;
    assign send_replay[record] = counted[record] && pass;
    assign drop[record] = counted[record] && !pass;

    assign route_replay[record].trade = trade;
    assign route_replay[record].level.instrument = match_slot[record][0];
    assign route_replay[record].level.side = match_replay[record].side;
    assign route_replay[record].level.offset = clamp ? {6{match_replay[record].side}} : offset[record];
    assign route_replay[record].clamped = clamp;
    assign route_replay[record].size = match_replay[record].size;
    assign route_replay[record].time_stamp = match_replay[record].time_stamp;
  end

  // strategy record
  logic [8:0] pool_slot;
  logic       insert;
  logic       busy_now;
  logic       releasing_now;
  logic       release_wait;
  logic [2:0] reason;
  logic       accept_insert;
  logic       accept_cancel;

  assign pool_slot = match_order.order_id[8:0];
  assign insert = match_order.insert;

  // marks set at the last route load are not yet in the shadow unit's state
  assign busy_now = slot_busy[pool_slot] || (busy_set_valid && busy_set_slot == pool_slot);
  assign releasing_now = slot_releasing[pool_slot] || (releasing_set_valid && releasing_set_slot == pool_slot);

  // an insert for a releasing slot waits whatever its price, since the result
  // is the same once the cancel has run, and the stall stays off the subtractor
  assign release_wait = counted[2] && insert && releasing_now;

  always_comb begin
    if (!in_window[2])
      reason = REASON_WINDOW;
    else if (insert && busy_now)
      reason = REASON_BUSY;
    else if (insert && match_order.size == '0)
      reason = REASON_ZERO_SIZE;
    else if (!insert && (!busy_now || releasing_now))
      reason = REASON_NO_ORDER;
    else
      reason = REASON_NONE;
  end

  assign accept_insert = counted[2] && insert && reason == REASON_NONE;
  assign accept_cancel = counted[2] && !insert && reason == REASON_NONE;

  always_comb begin
    if (reason != REASON_NONE)
      route_order.kind = EVENT_REJECT;
    else if (insert)
      route_order.kind = EVENT_INSERT;
    else
      route_order.kind = EVENT_CANCEL;
  end

  assign route_order.level.instrument = match_slot[2][0];
  assign route_order.level.side = match_order.side;
  assign route_order.level.offset = offset[2];
  assign route_order.size = match_order.size;
  assign route_order.slot = pool_slot;
  assign route_order.order_high = match_order.order_id[31:9];
  assign route_order.time_stamp = match_order.time_stamp;
  assign route_order.reason = reason;

  // credits
  // room is reserved for every mapped record, dropped ones included, so the
  // stall does not wait for the subtractor
  logic [LANES-1:0][2:0] credit;
  logic [7:0][2:0]       credit_view;
  logic [LANES-1:0]      taken;
  logic [2:0][1:0]       need;
  logic [2:0]            short;
  logic [2:0]            send;
  logic                  stall;

  always_comb begin
    credit_view = '0;
    for (int index = 0; index < LANES; index++)
      credit_view[index] = credit[index];
  end

  assign need[0] = 2'd1;
  assign need[1] = 2'd1 + 2'(counted[0] && lane[0] == lane[1]);
  assign need[2] = 2'd1 + 2'(counted[0] && lane[0] == lane[2]) + 2'(counted[1] && lane[1] == lane[2]);

  for (genvar record = 0; record < 3; record++) begin : g_credit
    assign short[record] = counted[record] && credit_view[lane[record]] < 3'(need[record]);
  end

  assign stall = release_wait || |short;
  assign route_load = match_valid && !stall;
  assign send = {counted[2], send_replay};

  always_ff @(posedge clk) begin
    if (rst)
      taken <= '0;
    else
      taken <= event_taken;
  end

  // both outcomes are formed before the stall is known
  for (genvar index = 0; index < LANES; index++) begin : g_lane_credit
    logic [1:0] sent;
    logic [2:0] kept;

    assign sent = 2'(send[0] && lane[0] == 3'(index))
                + 2'(send[1] && lane[1] == 3'(index))
                + 2'(send[2] && lane[2] == 3'(index));
    assign kept = credit[index] + 3'(taken[index]);

    always_ff @(posedge clk) begin
      if (rst)
        credit[index] <= CREDITS;
      else if (route_load)
        credit[index] <= kept - 3'(sent);
      else
        credit[index] <= kept;
    end
  end

  // route register (E2)
  logic route_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
    end else begin
      for (int index = 0; index < LANES; index++)
        for (int record = 0; record < 3; record++)
          event_valid[index][record] <= route_load && send[record] && lane[record] == 3'(index);
    end
  end

  lm_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (route_load),
    .test_enable (scan_en),
    .gated_clk   (route_clock)
  );

  route_replay_t [1:0] routed_replay;
  route_order_t        routed_order;

  always_ff @(posedge route_clock) begin
    routed_replay <= route_replay;
    routed_order <= route_order;
  end

  for (genvar record = 0; record < 2; record++) begin : g_routed_replay
    always_comb begin
      event_data[record] = '0;
      event_data[record].kind = routed_replay[record].trade ? EVENT_TRADE : EVENT_DELTA;
      event_data[record].level = routed_replay[record].level;
      event_data[record].clamped = routed_replay[record].clamped;
      event_data[record].size = routed_replay[record].size;
      event_data[record].time_stamp = routed_replay[record].time_stamp;
    end
  end

  always_comb begin
    event_data[2] = '0;
    event_data[2].kind = routed_order.kind;
    event_data[2].level = routed_order.level;
    event_data[2].size = 16'(routed_order.size);
    event_data[2].slot = routed_order.slot;
    event_data[2].order_high = routed_order.order_high;
    event_data[2].time_stamp = routed_order.time_stamp;
    event_data[2].reason = routed_order.reason;
  end

  // slot marks and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_set_valid <= 1'b0;
      releasing_set_valid <= 1'b0;
      event_count_valid <= '0;
      dropped_count <= '0;
      unmapped_count <= '0;
    end else begin
      busy_set_valid <= route_load && accept_insert;
      releasing_set_valid <= route_load && accept_cancel;
      event_count_valid <= {3{route_load}} & counted;
      dropped_count <= route_load ? 2'(drop[0]) + 2'(drop[1]) : 2'd0;
      unmapped_count <= route_load ? 2'(match_active[0] && !match_mapped[0])
                                   + 2'(match_active[1] && !match_mapped[1])
                                   + 2'(match_active[2] && !match_mapped[2]) : 2'd0;
    end
  end

  logic [8:0] mark_slot;

  always_ff @(posedge clk) begin
    if (route_load) begin
      mark_slot <= pool_slot;
      event_count_slot <= match_slot;
    end
  end

  assign busy_set_slot = mark_slot;
  assign releasing_set_slot = mark_slot;

endmodule
