module lamegor_me #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  input  logic [255:0] rpl_tdata,
  input  logic         rpl_tvalid,
  output logic         rpl_tready,

  input  logic [127:0] ord_tdata,
  input  logic         ord_tvalid,
  output logic         ord_tready,

  output logic [255:0] fill_tdata,
  output logic         fill_tvalid,
  input  logic         fill_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import lm_pkg::*;

  // resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic rst;

  lm_reset_sync u_core_reset_sync (
    .clk                  (clk_core),
    .reset_n              (rst_core_n),
    .synchronized_reset_n (core_reset_n)
  );

  lm_reset_sync u_fabric_reset_sync (
    .clk                  (clk_fabric),
    .reset_n              (rst_fabric_n),
    .synchronized_reset_n (fabric_reset_n)
  );

  assign rst = !core_reset_n;

  // register access
  logic        request;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;

  lm_ahb_bridge #(
    .LANES (LANES)
  ) u_bridge (
    .clk             (clk_fabric),
    .reset_n         (fabric_reset_n),
    .core_reset_n    (core_reset_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  logic [15:0]       map_valid;
  logic [15:0][15:0] map_symbol;
  logic [15:0][31:0] base;
  logic [2:0]        event_count_valid;
  logic [2:0][3:0]   event_count_slot;
  logic [1:0]        dropped_count;
  logic [1:0]        unmapped_count;
  logic [1:0]        filled_valid;
  logic [1:0][3:0]   filled_instrument;

  lm_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .map_valid         (map_valid),
    .map_symbol        (map_symbol),
    .base              (base),
    .event_count_valid (event_count_valid),
    .event_count_slot  (event_count_slot),
    .dropped_count     (dropped_count),
    .unmapped_count    (unmapped_count),
    .filled_valid      (filled_valid),
    .filled_instrument (filled_instrument)
  );

  // dispatch
  logic                   rpl_ready;
  logic                   ord_ready;
  logic [LANES-1:0][2:0]  event_valid;
  lane_event_t [2:0]      event_data;
  logic [LANES-1:0]       event_taken;
  logic                   busy_set_valid;
  logic [8:0]             busy_set_slot;
  logic                   releasing_set_valid;
  logic [8:0]             releasing_set_slot;
  logic [511:0]           slot_busy;
  logic [511:0]           slot_releasing;

  lm_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                 (clk_core),
    .rst                 (rst),
    .scan_en             (scan_en),
    .rpl_tdata           (rpl_tdata),
    .rpl_tvalid          (rpl_tvalid),
    .rpl_ready           (rpl_ready),
    .ord_tdata           (ord_tdata),
    .ord_tvalid          (ord_tvalid),
    .ord_ready           (ord_ready),
    .map_valid           (map_valid),
    .map_symbol          (map_symbol),
    .base                (base),
    .event_valid         (event_valid),
    .event_data          (event_data),
    .event_taken         (event_taken),
    .busy_set_valid      (busy_set_valid),
    .busy_set_slot       (busy_set_slot),
    .releasing_set_valid (releasing_set_valid),
    .releasing_set_slot  (releasing_set_slot),
    .slot_busy           (slot_busy),
    .slot_releasing      (slot_releasing),
    .event_count_valid   (event_count_valid),
    .event_count_slot    (event_count_slot),
    .dropped_count       (dropped_count),
    .unmapped_count      (unmapped_count)
  );

  // the ready flags fall with the reset pin, not at the next edge
  assign rpl_tready = rpl_ready && core_reset_n;
  assign ord_tready = ord_ready && core_reset_n;

  // lanes
  logic [LANES-1:0]                 command_valid;
  queue_command_t [LANES-1:0]       command;
  logic [LANES-1:0][3:0]            command_space;
  logic [LANES-1:0]                 completion_valid;
  completion_t [LANES-1:0]          completion;

  // each lane carries two core chains, in chain order
  logic [LANES-1:0][1:0] lane_scan_out;

  for (genvar index = 0; index < LANES; index++) begin : lane
    lm_lane u_lane (
      .clk           (clk_core),
      .rst           (rst),
      .scan_en       (scan_en),
      .scan_in       (scan_in[2 * index +: 2]),
      .scan_out      (lane_scan_out[index]),
      .event_valid   (event_valid[index]),
      .event_data    (event_data),
      .event_taken   (event_taken[index]),
      .command_valid (command_valid[index]),
      .command       (command[index]),
      .command_space    (command_space[index]),
      .completion_valid (completion_valid[index]),
      .completion       (completion[index])
    );
  end

  // shadow orders and fills
  logic [LANES-1:0]           record_valid;
  queue_record_t [LANES-1:0]  record;
  logic [LANES-1:0]           record_taken;
  logic                       fill_valid;

  lm_shadow_unit #(
    .LANES (LANES)
  ) u_shadow (
    .clk                 (clk_core),
    .rst                 (rst),
    .scan_en             (scan_en),
    .command_valid       (command_valid),
    .command             (command),
    .command_space       (command_space),
    .completion_valid    (completion_valid),
    .completion          (completion),
    .busy_set_valid      (busy_set_valid),
    .busy_set_slot       (busy_set_slot),
    .releasing_set_valid (releasing_set_valid),
    .releasing_set_slot  (releasing_set_slot),
    .slot_busy           (slot_busy),
    .slot_releasing      (slot_releasing),
    .record_valid        (record_valid),
    .record              (record),
    .record_taken        (record_taken)
  );

  lm_fill_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record            (record),
    .record_taken      (record_taken),
    .base              (base),
    .fill_data         (fill_tdata),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_tready),
    .filled_valid      (filled_valid),
    .filled_instrument (filled_instrument)
  );

  assign fill_tvalid = fill_valid && core_reset_n;

  // The chains are stitched in the layout flow, which puts the top's own
  // registers behind each lane's segments.
  always_comb begin
    scan_out = '0;
    for (int index = 0; index < LANES; index++)
      scan_out[2 * index +: 2] = lane_scan_out[index];
  end

endmodule
