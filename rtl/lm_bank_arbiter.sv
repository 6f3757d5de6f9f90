module lm_bank_arbiter #(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [LANES-1:0]                request,
  input  logic [LANES-1:0]                request_write,
  input  logic [LANES-1:0]                request_mark,
  input  logic [LANES-1:0][6:0]           request_row,
  input  lm_pkg::pool_entry_t [LANES-1:0] request_data,
  output logic [LANES-1:0]                grant,

  output logic                            access,
  output logic                            access_write,
  output logic [6:0]                      access_row,
  output lm_pkg::pool_entry_t             access_data
);

  // round robin, lanes under the mask first
  logic [LANES-1:0] priority_mask;
  logic [LANES-1:0] priority_pick;
  logic [LANES-1:0] any_pick;
  logic [LANES-1:0] mask_next;

  always_comb begin
    priority_pick = '0;
    any_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (request[lane] && priority_mask[lane]) begin
        priority_pick = '0;
        priority_pick[lane] = 1'b1;
      end
      if (request[lane]) begin
        any_pick = '0;
        any_pick[lane] = 1'b1;
      end
    end
  end

  assign grant = (request & priority_mask) != '0 ? priority_pick : any_pick;

  // the lane after the grantee leads next time
  always_comb begin
    mask_next = '0;
    for (int lane = 1; lane < LANES; lane++)
      mask_next[lane] = mask_next[lane-1] | grant[lane-1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      priority_mask <= '1;
    else if (request != '0)
      priority_mask <= mask_next;
  end

  // macro inputs from the grantee
  always_comb begin
    access_row = '0;
    access_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      access_row = access_row | (request_row[lane] & {7{grant[lane]}});
      access_data = access_data | (request_data[lane] & {64{grant[lane]}});
    end
  end

  // a mark takes the bank for a cycle without touching the macro
  assign access = (grant & ~request_mark) != '0;
  assign access_write = (grant & request_write) != '0;

endmodule
