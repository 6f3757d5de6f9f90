`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_HALF = 476;
  localparam int FABRIC_LOW = 1429;
  localparam int FABRIC_HIGH = 1428;
  localparam int RESET_FABRIC_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [255:0] rpl_tdata = '0;
  logic         rpl_tvalid = 1'b0;
  logic         rpl_tready;
  logic [127:0] ord_tdata = '0;
  logic         ord_tvalid = 1'b0;
  logic         ord_tready;
  logic [255:0] fill_tdata;
  logic         fill_tvalid;
  logic         fill_tready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  always #CORE_HALF clk_core = !clk_core;

  always begin
    #FABRIC_LOW clk_fabric = 1'b1;
    #FABRIC_HIGH clk_fabric = 1'b0;
  end

  // the interconnect of a single-slave bus holds HREADY high while it is in reset
  assign ahb_hready = rst_fabric_n ? ahb_hreadyout : 1'b1;

  lamegor_me dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .rpl_tdata     (rpl_tdata),
    .rpl_tvalid    (rpl_tvalid),
    .rpl_tready    (rpl_tready),
    .ord_tdata     (ord_tdata),
    .ord_tvalid    (ord_tvalid),
    .ord_tready    (ord_tready),
    .fill_tdata    (fill_tdata),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // unknown checks, armed once both resets have been held for their length
  bit armed = 1'b0;
  int errors = 0;
  int core_cycles = 0;
  int fill_beats = 0;

  always @(negedge clk_core) begin
    if (armed) begin
      core_cycles++;
      if ($isunknown({rpl_tready, ord_tready, fill_tvalid})) begin
        errors++;
        $display("xprop: unknown core flag at %0t ps: rpl_tready %b ord_tready %b fill_tvalid %b",
                 $time, rpl_tready, ord_tready, fill_tvalid);
      end
      if (fill_tvalid === 1'b1) begin
        fill_beats++;
        if ($isunknown(fill_tdata)) begin
          errors++;
          $display("xprop: unknown fill_tdata at %0t ps: %h", $time, fill_tdata);
        end else begin
          $display("xprop: fill beat at %0t ps: record 0 type %0d, record 1 type %0d",
                   $time, fill_tdata[3:0], fill_tdata[131:128]);
        end
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (armed && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      errors++;
      $display("xprop: unknown bus flag at %0t ps: ahb_hreadyout %b ahb_hresp %b",
               $time, ahb_hreadyout, ahb_hresp);
    end
  end

  // register access, driven and sampled at the falling fabric edge
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    @(negedge clk_fabric);
    while (ahb_hreadyout !== 1'b1 && wait_cycles < 64) begin
      wait_cycles++;
      @(negedge clk_fabric);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < 64) begin
      wait_cycles++;
      @(negedge clk_fabric);
    end
    if (ahb_hreadyout !== 1'b1) begin
      errors++;
      $display("xprop: register %s of 0x%03h did not finish", write ? "write" : "read", address);
    end else if (!write && $isunknown(ahb_hrdata)) begin
      errors++;
      $display("xprop: unknown ahb_hrdata from 0x%03h: %h", address, ahb_hrdata);
    end else begin
      $display("xprop: register %s of 0x%03h, response %b, read data %h",
               write ? "write" : "read", address, ahb_hresp, ahb_hrdata);
    end
  endtask

  task automatic send_order(input logic [127:0] record);
    int wait_cycles = 0;
    @(negedge clk_core);
    ord_tdata = record;
    ord_tvalid = 1'b1;
    while (ord_tready !== 1'b1 && wait_cycles < 64) begin
      wait_cycles++;
      @(negedge clk_core);
    end
    @(negedge clk_core);
    ord_tvalid = 1'b0;
    ord_tdata = '0;
  endtask

  task automatic send_replay(input logic [127:0] record);
    int wait_cycles = 0;
    @(negedge clk_core);
    rpl_tdata = {128'b0, record};
    rpl_tvalid = 1'b1;
    while (rpl_tready !== 1'b1 && wait_cycles < 64) begin
      wait_cycles++;
      @(negedge clk_core);
    end
    @(negedge clk_core);
    rpl_tvalid = 1'b0;
    rpl_tdata = '0;
  endtask

  // record fields as the interface description lays them out
  function automatic logic [127:0] order_record(logic [3:0] kind, logic [15:0] symbol, logic side,
                                                logic [31:0] price, logic [13:0] size, logic [31:0] order_id);
    order_record = '0;
    order_record[3:0] = kind;
    order_record[23:8] = symbol;
    order_record[24] = side;
    order_record[63:32] = price;
    order_record[77:64] = size;
    order_record[111:80] = order_id;
    order_record[127:112] = 16'h0011;
  endfunction

  function automatic logic [127:0] replay_record(logic [3:0] kind, logic [15:0] symbol, logic side,
                                                 logic [31:0] price, logic [15:0] size);
    replay_record = '0;
    replay_record[3:0] = kind;
    replay_record[23:8] = symbol;
    replay_record[24] = side;
    replay_record[63:32] = price;
    replay_record[79:64] = size;
    replay_record[95:80] = 16'h0022;
  endfunction

  initial begin
    repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);
    @(negedge clk_core);
    armed = 1'b1;
    #1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;

    // transfers end with ERROR until the core reset has crossed to the fabric side
    repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);

    // symbol 0x0101 on instrument slot 0, base price 1000
    bus_transfer(1'b1, 12'h100, 32'h8000_0101);
    bus_transfer(1'b1, 12'h180, 32'd1000);
    bus_transfer(1'b0, 12'h000, 32'h0);

    // a shadow bid of 5 lots at 1010, then a trade of 3 lots at that level
    send_order(order_record(4'd1, 16'h0101, 1'b0, 32'd1010, 14'd5, 32'd7));
    send_replay(replay_record(4'd2, 16'h0101, 1'b0, 32'd1010, 16'd3));

    while (core_cycles < RUN_CORE_CYCLES)
      @(negedge clk_core);
    bus_transfer(1'b0, 12'h280, 32'h0);

    if (fill_beats == 0) begin
      errors++;
      $display("xprop: no fill beat came out, so fill_tdata was never checked");
    end
    if (errors == 0) begin
      $display("PASS xprop: %0d core cycles after reset, %0d fill beats, no unknown control output", core_cycles,
               fill_beats);
    end else begin
      $display("FAIL xprop: %0d unknown or missing results in %0d core cycles after reset, %0d fill beats", errors,
               core_cycles, fill_beats);
      $error("xprop failed");
    end
    $finish;
  end

endmodule
