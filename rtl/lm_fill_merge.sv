module lm_fill_merge #(
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic [LANES-1:0]                  record_valid,
  input  lm_pkg::queue_record_t [LANES-1:0] record,
  output logic [LANES-1:0]                  record_taken,
  input  logic [15:0][31:0]                 base,

  output logic [255:0]                      fill_data,
  output logic                              fill_valid,
  input  logic                              fill_ready,

  output logic [1:0]                        filled_valid,
  output logic [1:0][3:0]                   filled_instrument
);

  import lm_pkg::*;

  // one fill record without its constant fields
  typedef struct packed {
    logic [3:0]  kind;
    logic [2:0]  reason;
    logic [3:0]  instrument;
    logic        side;
    logic [31:0] price;
    logic [13:0] size;
    logic [31:0] order_id;
    logic [15:0] time_stamp;
  } fill_half_t;

  // a record before its base is added
  typedef struct packed {
    logic [3:0]  kind;
    logic [2:0]  reason;
    logic [3:0]  instrument;
    logic        side;
    logic [5:0]  offset;
    logic [13:0] size;
    logic [31:0] order_id;
    logic [15:0] time_stamp;
  } merge_half_t;

  function automatic logic [127:0] format(input fill_half_t half);
    return {half.time_stamp, half.order_id, 2'b00, half.size, half.price, 7'd0, half.side, 8'd0, 4'd0, half.instrument, 1'b0, half.reason, half.kind};
  endfunction

  // records of each lane
  merge_half_t [LANES-1:0] candidate;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    assign candidate[lane].kind = record[lane].kind;
    assign candidate[lane].reason = record[lane].reason;
    assign candidate[lane].instrument = {3'(lane), record[lane].level.instrument};
    assign candidate[lane].side = record[lane].level.side;
    assign candidate[lane].offset = record[lane].level.offset;
    assign candidate[lane].size = record[lane].size;
    assign candidate[lane].order_id = record[lane].order_id;
    assign candidate[lane].time_stamp = record[lane].time_stamp;
  end

  // merge, output and skid registers
  // The base is added on the way into the output register, since the pick
  // among sixteen instruments leaves no room for the adder in its own cycle.
  merge_half_t [1:0] merged;
  merge_half_t [1:0] skid;
  merge_half_t [1:0] leaving;
  fill_half_t [1:0] priced;
  fill_half_t [1:0] out;
  logic merged_valid;
  logic skid_valid;
  logic merge_open;
  logic out_load;

  // The merge register empties whenever the skid register is free, so the
  // records are taken without waiting for fill_ready.
  assign merge_open = !merged_valid || !skid_valid;
  assign out_load = !fill_valid || fill_ready;

  // two records a beat from different lanes, round robin
  logic [LANES-1:0] priority_mask;
  logic [LANES-1:0] first_pick;
  logic [LANES-1:0] second_pick;
  logic [LANES-1:0] last_pick;
  logic [LANES-1:0] mask_next;
  logic found_first;
  logic found_second;

  // lanes under the mask first, then the others
  always_comb begin
    first_pick = '0;
    second_pick = '0;
    found_first = 1'b0;
    found_second = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (record_valid[lane] && (pass == 0) == priority_mask[lane]) begin
          if (!found_first) begin
            first_pick[lane] = 1'b1;
            found_first = 1'b1;
          end else if (!found_second) begin
            second_pick[lane] = 1'b1;
            found_second = 1'b1;
          end
        end
      end
    end
  end

  assign last_pick = found_second ? second_pick : first_pick;
  assign record_taken = merge_open ? first_pick | second_pick : '0;

  always_comb begin
    mask_next = '0;
    for (int lane = 1; lane < LANES; lane++)
      mask_next[lane] = mask_next[lane-1] | last_pick[lane-1];
  end

  merge_half_t [1:0] merge_in;

  always_comb begin
    merge_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_pick[lane])
        merge_in[0] = merge_in[0] | candidate[lane];
      if (second_pick[lane])
        merge_in[1] = merge_in[1] | candidate[lane];
    end
  end

  logic merge_clock;
  logic skid_clock;
  logic out_clock;

  lm_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_open && found_first),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  lm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!out_load && merged_valid && !skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  lm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load && (skid_valid || merged_valid)),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge merge_clock)
    merged <= merge_in;

  always_ff @(posedge skid_clock)
    skid <= merged;

  assign leaving = skid_valid ? skid : merged;

  for (genvar half = 0; half < 2; half++) begin : pricing
    logic [31:0] price;

    assign price = base[leaving[half].instrument] + 32'(leaving[half].offset);

    assign priced[half].kind = leaving[half].kind;
    assign priced[half].reason = leaving[half].reason;
    assign priced[half].instrument = leaving[half].instrument;
    assign priced[half].side = leaving[half].side;
    assign priced[half].price = leaving[half].kind == OUT_REJECT || leaving[half].kind == OUT_IDLE ? 32'd0 : price;
    assign priced[half].size = leaving[half].size;
    assign priced[half].order_id = leaving[half].order_id;
    assign priced[half].time_stamp = leaving[half].time_stamp;
  end

  always_ff @(posedge out_clock)
    out <= priced;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
      merged_valid <= 1'b0;
      skid_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      if (merge_open && found_first)
        priority_mask <= mask_next;
      if (merge_open)
        merged_valid <= found_first;
      if (out_load)
        skid_valid <= 1'b0;
      else if (merged_valid)
        skid_valid <= 1'b1;
      if (out_load)
        fill_valid <= skid_valid || merged_valid;
    end
  end

  assign fill_data = {format(out[1]), format(out[0])};

  // fill records counted as they leave
  for (genvar half = 0; half < 2; half++) begin : counted
    assign filled_valid[half] = fill_valid && fill_ready && out[half].kind == OUT_FILL;
    assign filled_instrument[half] = out[half].instrument;
  end

endmodule
