`timescale 1ns/1ps

module lamegor_me_tb;

  localparam int COMMANDS = 65536;
  localparam int RECORDS = 32768;
  localparam int SLOTS = 16;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 4;
  localparam real WATCHDOG_NS = 2.0e6;
  // required rates and latency
  localparam int MULTI_LANE_MIN = 3000;
  localparam int SINGLE_LANE_MIN = 1000;
  localparam int LATENCY_MAX = 12;
  // the bench drives just after a clock edge and samples just before one, so that
  // neither depends on the order in which a simulator runs processes at the edge
  localparam real SKEW_NS = 0.010;
  localparam real FABRIC_OFFSET_NS = 0.613;

  localparam logic [7:0] OP_STEP = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_READ = 8'd3;
  localparam logic [7:0] OP_AHB = 8'd4;
  localparam logic [7:0] OP_CONFIG = 8'd5;
  localparam logic [7:0] OP_SEGMENT = 8'd6;
  localparam logic [7:0] OP_EXPECT = 8'd7;
  localparam logic [7:0] OP_BARRIER = 8'd8;
  localparam logic [7:0] OP_RESET = 8'd9;
  localparam logic [7:0] OP_RESET_WAIT = 8'd10;
  localparam logic [7:0] OP_WINDOW = 8'd11;
  localparam logic [7:0] OP_FIGURE = 8'd12;
  localparam logic [7:0] OP_READY = 8'd13;
  localparam logic [7:0] OP_IDLE = 8'd14;
  localparam logic [7:0] OP_END = 8'd15;
  localparam logic [7:0] OP_SPAN = 8'd16;
  localparam logic [7:0] OP_PACE = 8'd17;
  localparam logic [7:0] OP_CLOCK = 8'd18;

  localparam int FIGURE_MULTI = 0;
  localparam int FIGURE_SINGLE = 1;
  localparam int FIGURE_LATENCY = 2;
  localparam int FIGURE_MIXED = 3;
  localparam int FIGURE_SAME_LEVEL = 4;
  localparam int FIGURE_SPENT_BURST = 5;
  localparam int FIGURE_WALK_BURST = 6;
  localparam int FIGURE_WALK_SPREAD = 7;
  localparam int FIGURE_CANCEL_SUCCESSOR = 8;
  localparam int FIGURE_SPENT_SHORT = 9;
  localparam int FIGURE_LEVEL_UPDATE = 10;
  localparam int FIGURE_EMPTIED_LEVEL = 11;
  localparam int FIGURE_TAIL_INSERT = 12;
  localparam int FIGURES = 13;

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;
  localparam int NO_TRANSFER = 255;

  localparam int RESULT_OKAY = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_LOST = 2;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_BASE = 12'h180;
  localparam logic [31:0] ID_VALUE = 32'h4C4D4531;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int CHAIN_MAX = 8;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic [255:0] rpl_tdata;
  logic rpl_tvalid;
  wire rpl_tready;
  logic [127:0] ord_tdata;
  logic ord_tvalid;
  wire ord_tready;
  wire [255:0] fill_tdata;
  wire fill_tvalid;
  logic fill_tready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en;
  logic [16:0] scan_in;
  wire [16:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  lamegor_me dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .rpl_tdata(rpl_tdata),
    .rpl_tvalid(rpl_tvalid),
    .rpl_tready(rpl_tready),
    .ord_tdata(ord_tdata),
    .ord_tvalid(ord_tvalid),
    .ord_tready(ord_tready),
    .fill_tdata(fill_tdata),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  event core_sample;
  event fabric_sample;
  real core_period;
  // The registers run stretches the core clock for a window to make the
  // crossing answer late. The clocks are asynchronous, so any ratio is legal.
  int core_stretch_ps;
  real core_drive_time;
  real fabric_drive_time;
  logic ahb_now;
  real fabric_period;
  logic [511:0] commands [0:COMMANDS-1];
  logic [511:0] chain [CHAIN_MAX];
  logic [127:0] expected [0:RECORDS-1];

  int errors;
  logic finished;
  int records_checked;
  int lanes;
  int instruments;
  longint core_cycle;
  logic checking;

  // scoreboard
  logic segment_open;
  logic segment_prefix;
  int expect_start [SLOTS];
  int expect_count [SLOTS];
  int received [SLOTS];
  logic fill_held;
  logic [255:0] fill_last;

  // figures
  longint accepted_records;
  logic window_begin_armed;
  logic window_end_armed;
  int window_figure;
  longint window_edge;
  longint window_records;
  // pool accesses, sequencer cycles and events of the window as the model counts them, printed only
  longint window_accesses;
  longint window_cycles;
  longint window_events;
  longint figure_value [FIGURES];
  logic probe_armed;
  int probe_instrument;
  int probe_index;
  longint probe_edge;

  // lane cycles from an accepted step to a given record
  logic span_armed;
  logic span_started;
  int span_figure;
  int span_instrument;
  int span_index;
  int span_limit;
  longint span_edge;

  // spacing of every stride-th record of one instrument
  logic pace_armed;
  int pace_figure;
  int pace_instrument;
  int pace_next;
  int pace_stride;
  int pace_left;
  int pace_tolerance;
  logic pace_seen;
  longint pace_edge;
  longint pace_shortest;
  longint pace_longest;

  // fill_tready pattern
  int ready_mode;
  int ready_high;
  int ready_period;
  logic [31:0] ready_state;
  int ready_count;

  // resets
  logic core_reset_hit;
  logic [511:0] reset_command;
  logic reset_busy;
  logic inflight_busy;
  real inflight_start;
  int inflight_result;
  // BASE of the last instrument slot, which the reset runs leave unmapped
  logic [11:0] scratch_address;
  logic [31:0] scratch_values [4];
  int scratch_count;
  logic ahb_data_phase;
  logic ahb_error_first;
  logic fabric_reset_edge;
  logic ahb_seen;

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR %s at %.3f ns: %s", test_name, $realtime, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%0d records checked, %0d records accepted, %0d core cycles", records_checked, accepted_records,
             core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic string describe(input logic [127:0] record);
    return $sformatf("type %0d reason %0d inst %0d side %0d price %0d size %0d id 0x%0h time %0d",
                     record[3:0], record[7:4], record[15:8], record[24], record[63:32],
                     record[77:64], record[111:80], record[127:112]);
  endfunction

  function automatic int live_records(input logic [255:0] beat, input logic [127:0] order,
                                      input logic replay_valid, input logic order_valid);
    int count;
    count = 0;
    if (replay_valid && (beat[3:0] == 4'd1 || beat[3:0] == 4'd2)) count++;
    if (replay_valid && (beat[131:128] == 4'd1 || beat[131:128] == 4'd2)) count++;
    if (order_valid && (order[3:0] == 4'd1 || order[3:0] == 4'd2)) count++;
    return count;
  endfunction

  // clocks

  initial begin
    int core_ps;
    int cycle_ps;
    int fabric_ps;
    core_period = 0.952;
    void'($value$plusargs("period_ns=%f", core_period));
    fabric_period = 2.857;
    core_ps = $rtoi(core_period * 1000.0 + 0.5);
    fabric_ps = $rtoi(fabric_period * 1000.0 + 0.5);
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    fork
      forever begin
        // a stretched period starts with a whole cycle, so the clock never glitches
        cycle_ps = core_stretch_ps != 0 ? core_stretch_ps : core_ps;
        #(real'(cycle_ps / 2) / 1000.0 - SKEW_NS);
        core_cycle++;
        -> core_sample;
        #(SKEW_NS);
        clk_core = 1'b1;
        #(real'(cycle_ps - cycle_ps / 2) / 1000.0);
        clk_core = 1'b0;
      end
      begin
        // odd offset, so fabric edges drift across the core cycle
        #(FABRIC_OFFSET_NS - SKEW_NS);
        forever begin
          -> fabric_sample;
          #(SKEW_NS);
          clk_fabric = 1'b1;
          #(real'(fabric_ps / 2) / 1000.0);
          clk_fabric = 1'b0;
          #(real'(fabric_ps - fabric_ps / 2) / 1000.0 - SKEW_NS);
        end
      end
    join_none
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // core side checks and the fill scoreboard

  task automatic core_edge();
    @(posedge clk_core);
    #(SKEW_NS);
    core_drive_time = $realtime;
  endtask

  task automatic fabric_edge();
    @(posedge clk_fabric);
    #(SKEW_NS);
    fabric_drive_time = $realtime;
  endtask

  // work that follows the other clock starts at a drive point of its own, so
  // that it can never fall between a sample and its edge
  task automatic core_align();
    if ($realtime != core_drive_time) core_edge();
  endtask

  task automatic fabric_align();
    real phase;
    if (ahb_now) begin
      phase = $realtime - FABRIC_OFFSET_NS - fabric_period * $floor(($realtime - FABRIC_OFFSET_NS) / fabric_period);
      if (fabric_period - phase < 3.0 * SKEW_NS) fabric_edge();
    end else if ($realtime != fabric_drive_time) begin
      fabric_edge();
    end
  endtask

  always @(core_sample) begin
    if (checking) begin
      if (rst_core_n !== 1'b1) begin
        if (rpl_tready !== 1'b0 || ord_tready !== 1'b0 || fill_tvalid !== 1'b0)
          fail($sformatf("stream flags not low in core reset: rpl_tready %b ord_tready %b fill_tvalid %b",
                         rpl_tready, ord_tready, fill_tvalid));
        fill_held = 1'b0;
      end else begin
        if ($isunknown({rpl_tready, ord_tready, fill_tvalid}))
          fail("unknown stream flag after reset");
        if (fill_held && (fill_tvalid !== 1'b1 || fill_tdata !== fill_last))
          fail("fill beat changed before it was taken");
        if (fill_tvalid === 1'b1 && fill_tready === 1'b1) begin
          take_record(fill_tdata[127:0], 1'b1);
          if (fill_tdata[131:128] != 4'd0) take_record(fill_tdata[255:128], 1'b0);
        end
        fill_held = fill_tvalid === 1'b1 && fill_tready !== 1'b1;
        fill_last = fill_tdata;
      end
    end
  end

  task automatic take_record(input logic [127:0] record, input logic first);
    int instrument;
    logic [127:0] wanted;
    instrument = record[15:8];
    if ($isunknown(record)) begin
      fail($sformatf("fill record has unknown bits: %h", record));
      return;
    end
    if (record[3:0] == 4'd0) begin
      if (first) fail("fill beat with an idle record in bits 127:0");
      return;
    end
    if (!segment_open) begin
      fail($sformatf("record after a core reset: %s", describe(record)));
      return;
    end
    if (instrument >= instruments) begin
      fail($sformatf("record for instrument %0d: %s", instrument, describe(record)));
      return;
    end
    if (received[instrument] >= expect_count[instrument]) begin
      fail($sformatf("record %0d of instrument %0d was not expected: %s", received[instrument],
                     instrument, describe(record)));
      received[instrument]++;
      return;
    end
    wanted = expected[expect_start[instrument] + received[instrument]];
    if (record !== wanted)
      fail($sformatf("record %0d of instrument %0d\n  expected %s\n  seen     %s", received[instrument],
                     instrument, describe(wanted), describe(record)));
    if (probe_armed && instrument == probe_instrument && received[instrument] == probe_index) begin
      // the beat is taken at the first edge that sees it, so it became valid one edge earlier
      if (core_cycle - 1 - probe_edge > figure_value[2] || figure_value[2] < 0)
        figure_value[2] = core_cycle - 1 - probe_edge;
      $display("latency %0d cycles, instrument %0d", core_cycle - 1 - probe_edge, instrument);
      probe_armed = 1'b0;
    end
    if (span_armed && instrument == span_instrument && received[instrument] == span_index) begin
      if (!span_started) begin
        fail("span ended before its first step was accepted");
      end else begin
        if (core_cycle - 1 - span_edge > figure_value[span_figure])
          figure_value[span_figure] = core_cycle - 1 - span_edge;
        $display("span of %0d cycles, instrument %0d", core_cycle - 1 - span_edge, instrument);
        if (core_cycle - 1 - span_edge > span_limit)
          fail($sformatf("span of %0d cycles, above the %0d that the lane pipeline allows",
                         core_cycle - 1 - span_edge, span_limit));
      end
      span_armed = 1'b0;
    end
    if (pace_armed && instrument == pace_instrument && received[instrument] == pace_next) begin
      if (pace_seen) begin
        if (core_cycle - 1 - pace_edge < pace_shortest) pace_shortest = core_cycle - 1 - pace_edge;
        if (core_cycle - 1 - pace_edge > pace_longest) pace_longest = core_cycle - 1 - pace_edge;
      end
      if (pace_seen && $test$plusargs("pace_trace")) $display("pace interval %0d at record %0d", core_cycle - 1 - pace_edge, received[instrument]);
      pace_seen = 1'b1;
      pace_edge = core_cycle - 1;
      pace_next += pace_stride;
      pace_left--;
      if (pace_left == 0) begin
        $display("pace from %0d to %0d cycles, instrument %0d", pace_shortest, pace_longest, instrument);
        if (pace_longest - pace_shortest > figure_value[pace_figure])
          figure_value[pace_figure] = pace_longest - pace_shortest;
        if (pace_longest - pace_shortest > pace_tolerance)
          fail($sformatf("records of one shape spaced from %0d to %0d cycles", pace_shortest, pace_longest));
        pace_armed = 1'b0;
      end
    end
    received[instrument]++;
    records_checked++;
  endtask

  always begin
    core_edge();
    case (ready_mode)
      1: begin
        ready_state = {ready_state[30:0], ready_state[31] ^ ready_state[21] ^ ready_state[1] ^ ready_state[0]};
        fill_tready = ready_state[7:0] < ready_high;
      end
      2: begin
        ready_count = (ready_count + 1) % ready_period;
        fill_tready = ready_count >= ready_high;
      end
      default: fill_tready = 1'b1;
    endcase
  end

  // fabric side checks

  // The bus flags are registers, so they take their reset values at the first
  // fabric edge after the pin falls, and an ERROR response that has shown its
  // first cycle still ends with its second. At power-up the bridge may start
  // in the first cycle of an ERROR that no sample saw, so the first sample of
  // a run may show its second cycle.
  always @(posedge clk_fabric) fabric_reset_edge = rst_fabric_n !== 1'b1;

  always @(fabric_sample) begin
    if (checking) begin
      if (rst_fabric_n !== 1'b1 && fabric_reset_edge) begin
        if (ahb_hreadyout !== 1'b1 || (ahb_hresp !== 1'b0 && !ahb_error_first && ahb_seen))
          fail($sformatf("hreadyout %b hresp %b in fabric reset", ahb_hreadyout, ahb_hresp));
        ahb_data_phase = 1'b0;
        ahb_error_first = 1'b0;
        ahb_seen = 1'b1;
      end else begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("unknown AHB-Lite response after reset");
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !ahb_error_first)
          fail("ERROR response without its first cycle");
        if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("slave not ready with OKAY outside a transfer");
        ahb_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
        if (ahb_hready === 1'b1)
          ahb_data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
        ahb_seen = 1'b1;
      end
    end
  end

  // AHB-Lite master

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] read_data, output int result);
    int waited;
    fabric_align();
    read_data = 32'h0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    waited = 0;
    do begin
      @(fabric_sample);
      waited++;
      if (rst_fabric_n !== 1'b1) begin
        fabric_edge();
        ahb_idle();
        result = RESULT_LOST;
        return;
      end
    end while (ahb_hready !== 1'b1 && waited < STALL_LIMIT);
    fabric_edge();
    ahb_idle();
    ahb_hwdata = data;
    waited = 0;
    do begin
      @(fabric_sample);
      waited++;
      if (rst_fabric_n !== 1'b1) begin
        fabric_edge();
        result = RESULT_LOST;
        return;
      end
    end while (ahb_hreadyout !== 1'b1 && waited < STALL_LIMIT);
    if (waited >= STALL_LIMIT) begin
      fail($sformatf("AHB-Lite transfer to 0x%h never ended", address));
      result = RESULT_ERROR;
      return;
    end
    if (trans[1] == 1'b0 && waited != 1)
      fail("IDLE or BUSY transfer was not answered at once");
    read_data = ahb_hrdata;
    result = ahb_hresp === 1'b1 ? RESULT_ERROR : RESULT_OKAY;
    fabric_edge();
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    ahb_transfer(address, 1'b1, data, 3'd2, TRANS_NONSEQ, unused, result);
    if (result != RESULT_OKAY)
      fail($sformatf("write of 0x%h to 0x%h ended with %0d", data, address, result));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    ahb_transfer(address, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, data, result);
    if (result != RESULT_OKAY)
      fail($sformatf("read of 0x%h ended with %0d", address, result));
  endtask

  // resets

  task automatic assert_resets(input int kind);
    if (kind != RESET_FABRIC) begin
      core_reset_hit = 1'b1;
      segment_open = 1'b0;
      rst_core_n = 1'b0;
    end
    // a master in the fabric reset presents IDLE from the moment it is asserted
    if (kind != RESET_CORE) begin
      rst_fabric_n = 1'b0;
      ahb_idle();
    end
  endtask

  function automatic string result_name(input int result);
    case (result)
      RESULT_OKAY: return "OKAY";
      RESULT_ERROR: return "ERROR";
      default: return "lost to the fabric reset";
    endcase
  endfunction

  // values that the scratch base register may hold after a reset
  function automatic logic scratch_allowed(input logic [31:0] value);
    for (int index = 0; index < scratch_count; index++) begin
      if (scratch_values[index] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic scratch_known(input logic [31:0] value);
    scratch_values[0] = value;
    scratch_count = 1;
  endtask

  task automatic scratch_maybe(input logic [31:0] value);
    if (scratch_count < 4) begin
      scratch_values[scratch_count] = value;
      scratch_count++;
    end
  endtask

  task automatic inflight_transfer(input int write, input logic [31:0] marker);
    logic [31:0] data;
    int result;
    inflight_busy = 1'b1;
    inflight_start = $realtime - SKEW_NS;
    if (write != 0) begin
      ahb_transfer(scratch_address, 1'b1, marker, 3'd2, TRANS_NONSEQ, data, result);
      // a write that meets a reset may or may not land, and a core reset may clear it again
      scratch_maybe(marker);
    end else begin
      ahb_transfer(ADDRESS_ID, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, data, result);
      if (result == RESULT_OKAY && data !== ID_VALUE)
        fail($sformatf("read of ID across a reset gave OKAY with 0x%h", data));
    end
    inflight_result = result;
    inflight_busy = 1'b0;
  endtask

  // refused transfers sent as one chain while the core side is in reset, from a
  // given fabric cycle after the assertion, which may run past the release
  task automatic refused_chain(input int count, input int start, input real assert_time);
    inflight_busy = 1'b1;
    repeat (start) fabric_edge();
    fabric_align();
    $display("reset 1: %0d refused transfers driven from %.3f ns, %.1f fabric cycles after the assertion", count,
             $realtime, ($realtime - assert_time) / fabric_period);
    ahb_chain(count);
    inflight_busy = 1'b0;
  endtask

  task automatic reset_sequence(input int kind, input int delay, input int milli, input int transfer,
                                input int write, input int after, input logic [31:0] marker,
                                input int refused, input int refused_start);
    real hold;
    real assert_time;
    real release_time;
    logic [31:0] data;
    int result;
    int tries;
    hold = 4.0 * fabric_period;
    repeat (delay) core_edge();
    if (transfer == NO_TRANSFER) begin
      #(core_period * milli / 1000.0);
      assert_resets(kind);
      assert_time = $realtime;
      if (refused != 0) begin
        fork refused_chain(refused, refused_start, assert_time); join_none
        #0;
      end
    end else if (kind == RESET_CORE && transfer < 4) begin
      // the core release must fall in cycle `transfer` of a transfer started during the reset
      #(core_period * milli / 1000.0);
      assert_resets(kind);
      assert_time = $realtime;
      release_time = assert_time + hold;
      do fabric_edge(); while ($realtime < release_time - (transfer + 1) * fabric_period);
      fork inflight_transfer(write, marker ^ 32'h0000_FFFF); join_none
      #0;
    end else begin
      fabric_edge();
      fork inflight_transfer(write, marker ^ 32'h0000_FFFF); join_none
      #0;
      // the phase is kept clear of the skew on either side of the edges
      if (kind == RESET_CORE) #((transfer - 4) * fabric_period + fabric_period * (20 + milli * 0.95) / 1000.0);
      else #(transfer * fabric_period + fabric_period * (20 + milli * 0.95) / 1000.0);
      assert_resets(kind);
      assert_time = $realtime;
    end
    if (kind != RESET_FABRIC) begin
      scratch_known(32'h0);
      if (transfer != NO_TRANSFER && write != 0) scratch_maybe(marker ^ 32'h0000_FFFF);
    end
    #(assert_time + hold - $realtime);
    if (kind != RESET_FABRIC) rst_core_n = 1'b1;
    if (kind != RESET_CORE) rst_fabric_n = 1'b1;
    release_time = $realtime;
    while (inflight_busy) fabric_edge();
    if (transfer != NO_TRANSFER)
      $display("reset %0d: %s transfer driven at %.3f ns, reset asserted in its cycle %0d and released in %0d, ended %s",
               kind, write != 0 ? "write" : "read", inflight_start,
               $rtoi((assert_time - inflight_start) / fabric_period),
               $rtoi((release_time - inflight_start) / fabric_period), result_name(inflight_result));
    if (after > 1) repeat (after - 1) fabric_edge();

    // the first access starts right at the release, between edges, and must end
    // with ERROR or with an OKAY that really took effect
    ahb_now = after == 1;
    ahb_transfer(scratch_address, 1'b1, marker, 3'd2, TRANS_NONSEQ, data, result);
    ahb_now = 1'b0;
    if (result == RESULT_OKAY) scratch_known(marker);
    else scratch_maybe(marker);
    $display("reset %0d asserted at %.3f ns, released at %.3f ns, write in fabric cycle %0d after it ended %s",
             kind, assert_time, release_time, after, result_name(result));
    tries = 0;
    do begin
      ahb_transfer(ADDRESS_ID, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, data, result);
      if (result == RESULT_OKAY && data !== ID_VALUE)
        fail($sformatf("read of ID after a reset gave OKAY with 0x%h", data));
      tries++;
    end while (result != RESULT_OKAY && tries < 64);
    if (result != RESULT_OKAY) fail("register bridge still gives ERROR 64 transfers after a reset");
    register_read(scratch_address, data);
    if (!scratch_allowed(data))
      fail($sformatf("scratch register reads 0x%h after a reset, which no transfer wrote", data));
    scratch_known(data);
    reset_busy = 1'b0;
  endtask

  // stream driver

  task automatic core_wait(input string what, inout int waited);
    core_edge();
    waited++;
    if (waited == STALL_LIMIT) fail($sformatf("%s: no progress in %0d cycles", what, STALL_LIMIT));
  endtask

  task automatic drive_step(input logic [511:0] command);
    int gap;
    int wait_instrument;
    int wait_count;
    int waited;
    logic replay_valid;
    logic order_valid;
    core_align();
    gap = command[23:16];
    wait_instrument = command[31:24];
    wait_count = command[47:32];
    replay_valid = command[8];
    order_valid = command[9];
    rpl_tvalid = 1'b0;
    ord_tvalid = 1'b0;
    repeat (gap) core_edge();
    waited = 0;
    while (wait_count != 0 && received[wait_instrument] < wait_count && !core_reset_hit && waited < STALL_LIMIT)
      core_wait("waiting for a slot's closing record", waited);
    if (core_reset_hit) return;
    rpl_tdata = command[383:128];
    ord_tdata = command[511:384];
    rpl_tvalid = replay_valid;
    ord_tvalid = order_valid;
    if (!replay_valid && !order_valid) begin
      core_edge();
      return;
    end
    waited = 0;
    forever begin
      @(core_sample);
      if (core_reset_hit) begin
        rpl_tvalid = 1'b0;
        ord_tvalid = 1'b0;
        return;
      end
      if (rpl_tready !== ord_tready)
        fail($sformatf("rpl_tready %b and ord_tready %b differ", rpl_tready, ord_tready));
      if (rpl_tready === 1'b1) break;
      waited++;
      if (waited == STALL_LIMIT) begin
        fail("stream not accepted");
        return;
      end
    end
    if (command[12] && waited != 0) fail($sformatf("timed beat accepted %0d cycles late", waited));
    // accepted at the coming edge
    if (window_begin_armed) begin
      window_edge = core_cycle;
      window_records = accepted_records;
      window_begin_armed = 1'b0;
    end
    if (window_end_armed) begin
      longint value;
      value = (accepted_records - window_records) * 1000 / (core_cycle - window_edge);
      $display("window of %0d cycles, %0d records", core_cycle - window_edge, accepted_records - window_records);
      if (window_events != 0) begin
        $display("window pool accesses %0d for %0d events, %0d per kevent, from the model", window_accesses,
                 window_events, window_accesses * 1000 / window_events);
        $display("window sequencer cycles %0d for %0d events, %0d per kevent, from the model", window_cycles,
                 window_events, window_cycles * 1000 / window_events);
      end
      if (figure_value[window_figure] < 0 || value < figure_value[window_figure])
        figure_value[window_figure] = value;
      window_end_armed = 1'b0;
    end
    accepted_records += live_records(command[383:128], command[511:384], replay_valid, order_valid);
    if (command[10]) begin
      probe_armed = 1'b1;
      probe_instrument = command[55:48];
      probe_index = command[71:56];
      probe_edge = core_cycle;
    end
    if (command[11]) begin
      if (!span_armed || span_started) fail("span start without an armed span");
      span_started = 1'b1;
      span_edge = core_cycle;
    end
    core_edge();
    rpl_tvalid = 1'b0;
    ord_tvalid = 1'b0;
  endtask

  task automatic close_segment();
    if (segment_open && !segment_prefix) begin
      for (int instrument = 0; instrument < SLOTS; instrument++) begin
        if (received[instrument] != expect_count[instrument]) begin
          fail($sformatf("instrument %0d gave %0d records of %0d", instrument, received[instrument],
                         expect_count[instrument]));
        end
      end
    end
  endtask

  task automatic barrier(input logic [511:0] command);
    int waited;
    logic short;
    waited = 0;
    do begin
      short = 1'b0;
      for (int instrument = 0; instrument < SLOTS; instrument++) begin
        if (received[instrument] < command[8 + 16 * instrument +: 16]) short = 1'b1;
      end
      if (short) begin
        if (core_reset_hit) return;
        core_edge();
        waited++;
      end
    end while (short && waited < STALL_LIMIT);
    if (short) begin
      for (int instrument = 0; instrument < SLOTS; instrument++) begin
        if (received[instrument] < command[8 + 16 * instrument +: 16])
          fail($sformatf("instrument %0d stopped at record %0d of %0d, next expected %s", instrument,
                         received[instrument], command[8 + 16 * instrument +: 16],
                         describe(expected[expect_start[instrument] + received[instrument]])));
      end
    end
    repeat (command[279:264]) core_edge();
  endtask

  task automatic check_config(input int wanted);
    logic [31:0] data;
    register_read(ADDRESS_CONFIG, data);
    lanes = data[3:0];
    instruments = 2 * lanes;
    scratch_address = ADDRESS_BASE + 12'(4 * (instruments - 1));
    $display("design has LANES = %0d", lanes);
    if (lanes != wanted || data[12:8] != 2 * lanes || lanes * 2 > SLOTS) begin
      fail($sformatf("case files are for LANES = %0d, CONFIG reads 0x%h", wanted, data));
      finish_run();
    end
  endtask

  // bus chains

  function automatic string transfer_name(input logic [511:0] command);
    return $sformatf("%s of 0x%h (htrans %0d, hsize %0d)", command[40] ? "write" : "read", command[19:8],
                     command[49:48], command[46:44]);
  endfunction

  task automatic ahb_address(input logic [511:0] command);
    ahb_hsel = 1'b1;
    ahb_haddr = command[19:8];
    ahb_hwrite = command[40];
    ahb_hsize = command[46:44];
    ahb_htrans = command[49:48];
    ahb_hburst = command[58:56];
  endtask

  // Each transfer after the first drives its address phase during the data
  // phase before it, so that the slave samples it at the edge that ends that
  // data phase, as with a master that issues back to back. A refused transfer
  // must show ERROR from its first data cycle, since it never crosses.
  task automatic ahb_chain(input int count);
    int waited;
    int cycles;
    int result;
    int wanted;
    logic error_first;
    logic error_second;
    logic [511:0] command;
    fabric_align();
    ahb_address(chain[0]);
    waited = 0;
    do begin
      @(fabric_sample);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < STALL_LIMIT);
    fabric_edge();

    for (int index = 0; index < count; index++) begin
      command = chain[index];
      ahb_hwdata = command[103:72];
      if (index + 1 < count) begin
        ahb_address(chain[index + 1]);
      end else begin
        ahb_idle();
        ahb_hburst = 3'd0;
      end

      cycles = 0;
      error_first = 1'b0;
      do begin
        @(fabric_sample);
        cycles++;
        error_second = error_first;
        if (error_second && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
          fail($sformatf("%s: hreadyout %b hresp %b after the first ERROR cycle", transfer_name(command),
                         ahb_hreadyout, ahb_hresp));
        error_first = !error_second && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
      end while (ahb_hreadyout !== 1'b1 && cycles < STALL_LIMIT);

      result = ahb_hresp === 1'b1 ? RESULT_ERROR : RESULT_OKAY;
      wanted = command[104] ? RESULT_OKAY : RESULT_ERROR;
      if (cycles >= STALL_LIMIT)
        fail($sformatf("%s never ended", transfer_name(command)));
      else if (result != wanted)
        fail($sformatf("%s, transfer %0d of %0d, ended with %s, expected %s", transfer_name(command), index + 1,
                       count, result_name(result), result_name(wanted)));
      else if (result == RESULT_ERROR && cycles != 2)
        fail($sformatf("%s ended with ERROR after %0d data cycles, not 2", transfer_name(command), cycles));
      else if (command[49] == 1'b0 && cycles != 1)
        fail("IDLE or BUSY transfer was not answered at once");
      else if (command[53] && ahb_hrdata !== command[167:136])
        fail($sformatf("%s gave 0x%h, expected 0x%h", transfer_name(command), ahb_hrdata, command[167:136]));
      fabric_edge();
    end
  endtask

  // bit 12 of the control operand pipelines the next command behind this one
  task automatic load_chain(input logic [511:0] first, inout int position, output int count);
    if (first[7:0] != OP_AHB) begin
      fail($sformatf("command 0x%h at line %0d is no transfer", first[7:0], position));
      finish_run();
    end
    chain[0] = first;
    count = 1;
    while (chain[count - 1][52] && count < CHAIN_MAX) begin
      chain[count] = commands[position];
      position++;
      if (chain[count][7:0] != OP_AHB) begin
        fail($sformatf("chained command 0x%h at line %0d is no transfer", chain[count][7:0], position));
        finish_run();
      end
      count++;
    end
    if (chain[count - 1][52]) begin
      fail($sformatf("chain at line %0d is longer than %0d", position, CHAIN_MAX));
      finish_run();
    end
  endtask

  task automatic set_ready(input logic [511:0] command);
    ready_mode = command[47:40];
    ready_high = command[55:48];
    ready_period = command[63:56] == 0 ? 1 : command[63:56];
    ready_state = command[103:72] | 32'h1;
    ready_count = 0;
  endtask

  function automatic logic [31:0] operand(input logic [511:0] command, input int position);
    return command[8 + 32 * position +: 32];
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] address;
    int position;
    int result;
    logic [511:0] command;

    errors = 0;
    records_checked = 0;
    core_drive_time = -1.0;
    core_stretch_ps = 0;
    fabric_drive_time = -1.0;
    ahb_now = 1'b0;
    finished = 1'b0;
    checking = 1'b0;
    core_cycle = 0;
    lanes = 0;
    instruments = SLOTS;
    segment_open = 1'b0;
    segment_prefix = 1'b0;
    fill_held = 1'b0;
    fill_last = '0;
    accepted_records = 0;
    window_begin_armed = 1'b0;
    window_end_armed = 1'b0;
    window_figure = 0;
    window_edge = 0;
    window_records = 0;
    window_accesses = 0;
    window_cycles = 0;
    window_events = 0;
    probe_armed = 1'b0;
    probe_instrument = 0;
    probe_index = 0;
    probe_edge = 0;
    span_armed = 1'b0;
    span_started = 1'b0;
    span_figure = 0;
    span_instrument = 0;
    span_index = 0;
    span_limit = 0;
    span_edge = 0;
    pace_armed = 1'b0;
    pace_figure = 0;
    pace_instrument = 0;
    pace_next = 0;
    pace_stride = 1;
    pace_left = 0;
    pace_tolerance = 0;
    pace_seen = 1'b0;
    pace_edge = 0;
    pace_shortest = 0;
    pace_longest = 0;
    ready_mode = 0;
    ready_high = 0;
    ready_period = 1;
    ready_state = 32'h1;
    ready_count = 0;
    core_reset_hit = 1'b0;
    reset_busy = 1'b0;
    inflight_busy = 1'b0;
    scratch_known(32'h0);
    ahb_data_phase = 1'b0;
    ahb_error_first = 1'b0;
    fabric_reset_edge = 1'b0;
    ahb_seen = 1'b0;
    for (int index = 0; index < FIGURES; index++) figure_value[index] = -1;
    for (int instrument = 0; instrument < SLOTS; instrument++) begin
      expect_start[instrument] = 0;
      expect_count[instrument] = 0;
      received[instrument] = 0;
    end
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    rpl_tdata = '0;
    rpl_tvalid = 1'b0;
    ord_tdata = '0;
    ord_tvalid = 1'b0;
    fill_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int index = 0; index < COMMANDS; index++) commands[index] = {504'h0, OP_END};
    $readmemh({"tests/cases/", test_name, ".hex"}, commands);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expected);
    if (commands[0][7:0] != OP_CONFIG) begin
      fail($sformatf("no case file for test %s", test_name));
      finish_run();
    end

    // power-on reset, longer than the minimum
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (2) core_edge();
    checking = 1'b1;
    #19.37;
    rst_fabric_n = 1'b1;
    #1.21;
    rst_core_n = 1'b1;
    do begin
      ahb_transfer(ADDRESS_ID, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, data, result);
    end while (result != RESULT_OKAY && core_cycle < 2000);
    if (data !== ID_VALUE) fail($sformatf("ID reads 0x%h", data));

    position = 0;
    while (!finished) begin
      command = commands[position];
      position++;
      if (core_reset_hit && command[7:0] inside {OP_STEP, OP_BARRIER, OP_IDLE, OP_WINDOW}) continue;
      case (command[7:0])
        OP_STEP: drive_step(command);
        OP_WRITE: register_write(operand(command, 0), operand(command, 1));
        OP_READ: begin
          address = operand(command, 0);
          register_read(address[11:0], data);
          if ((data & operand(command, 2)) !== (operand(command, 1) & operand(command, 2)))
            fail($sformatf("register 0x%h reads 0x%h, expected 0x%h", address[11:0], data, operand(command, 1)));
        end
        OP_AHB: begin
          int count;
          load_chain(command, position, count);
          ahb_chain(count);
        end
        OP_CLOCK: core_stretch_ps = operand(command, 0);
        OP_CONFIG: check_config(operand(command, 0));
        OP_SEGMENT: begin
          close_segment();
          for (int instrument = 0; instrument < SLOTS; instrument++) begin
            received[instrument] = 0;
            expect_count[instrument] = 0;
          end
          segment_prefix = command[8];
          set_ready(command);
          core_reset_hit = 1'b0;
          segment_open = 1'b1;
        end
        OP_EXPECT: begin
          expect_start[operand(command, 0)] = operand(command, 1);
          expect_count[operand(command, 0)] = operand(command, 2);
        end
        OP_BARRIER: barrier(command);
        OP_RESET: begin
          int count;
          reset_busy = 1'b1;
          reset_command = command;
          count = 0;
          // the transfers that the reset sequence sends itself follow the command
          if (operand(command, 7) != 0) begin
            position++;
            load_chain(commands[position - 1], position, count);
            if (count != operand(command, 7)) begin
              fail($sformatf("reset at line %0d names %0d refused transfers, the chain holds %0d", position,
                             operand(command, 7), count));
              finish_run();
            end
          end
          fork
            reset_sequence(operand(reset_command, 0), operand(reset_command, 1), operand(reset_command, 2),
                           operand(reset_command, 3), operand(reset_command, 4), operand(reset_command, 5),
                           operand(reset_command, 6), count, operand(reset_command, 8));
          join_none
        end
        OP_RESET_WAIT: begin
          int waited;
          waited = 0;
          rpl_tvalid = 1'b0;
          ord_tvalid = 1'b0;
          while (reset_busy && waited < STALL_LIMIT) core_wait("reset sequence", waited);
        end
        OP_WINDOW: begin
          window_figure = operand(command, 1);
          if (operand(command, 0) == 0) begin
            window_begin_armed = 1'b1;
          end else begin
            window_end_armed = 1'b1;
            window_accesses = operand(command, 2);
            window_events = operand(command, 3);
            window_cycles = operand(command, 4);
          end
        end
        OP_FIGURE: begin
          int figure;
          figure = operand(command, 0);
          case (figure)
            FIGURE_MULTI: $display("FIGURE multi_lane_events_per_kcycle %0d", figure_value[figure]);
            FIGURE_SINGLE: $display("FIGURE single_lane_events_per_kcycle %0d", figure_value[figure]);
            FIGURE_LATENCY: $display("FIGURE fill_latency_cycles %0d", figure_value[figure]);
            FIGURE_MIXED: $display("FIGURE single_lane_mixed_events_per_kcycle %0d", figure_value[figure]);
            FIGURE_SAME_LEVEL: $display("FIGURE same_level_trades_per_kcycle %0d", figure_value[figure]);
            FIGURE_SPENT_BURST: $display("FIGURE spent_trade_burst_cycles %0d", figure_value[figure]);
            FIGURE_WALK_BURST: $display("FIGURE walk_trade_burst_cycles %0d", figure_value[figure]);
            FIGURE_WALK_SPREAD: $display("FIGURE walk_position_spread_cycles %0d", figure_value[figure]);
            FIGURE_CANCEL_SUCCESSOR: $display("FIGURE cancel_successor_events_per_kcycle %0d", figure_value[figure]);
            FIGURE_SPENT_SHORT: $display("FIGURE spent_short_events_per_kcycle %0d", figure_value[figure]);
            FIGURE_LEVEL_UPDATE: $display("FIGURE level_update_events_per_kcycle %0d", figure_value[figure]);
            FIGURE_EMPTIED_LEVEL: $display("FIGURE emptied_level_events_per_kcycle %0d", figure_value[figure]);
            FIGURE_TAIL_INSERT: $display("FIGURE tail_insert_events_per_kcycle %0d", figure_value[figure]);
            default: begin
              fail($sformatf("unknown figure %0d", figure));
              finish_run();
            end
          endcase
          if (figure_value[figure] < 0) fail("figure was not measured");
          else if (figure == FIGURE_MULTI && figure_value[figure] < MULTI_LANE_MIN)
            fail($sformatf("multi-lane rate %0d events per kcycle, below %0d", figure_value[figure],
                           MULTI_LANE_MIN));
          else if (figure == FIGURE_SINGLE && figure_value[figure] < SINGLE_LANE_MIN)
            fail($sformatf("single-lane rate %0d events per kcycle, below %0d", figure_value[figure],
                           SINGLE_LANE_MIN));
          else if (figure == FIGURE_SAME_LEVEL && figure_value[figure] < SINGLE_LANE_MIN)
            fail($sformatf("same-level rate %0d trades per kcycle, below %0d", figure_value[figure],
                           SINGLE_LANE_MIN));
          else if (figure == FIGURE_MIXED && figure_value[figure] < SINGLE_LANE_MIN)
            fail($sformatf("mixed single-lane rate %0d events per kcycle, below %0d", figure_value[figure],
                           SINGLE_LANE_MIN));
          else if (figure == FIGURE_CANCEL_SUCCESSOR && figure_value[figure] < SINGLE_LANE_MIN)
            fail($sformatf("rate after cancels %0d events per kcycle, below %0d", figure_value[figure],
                           SINGLE_LANE_MIN));
          else if (figure == FIGURE_SPENT_SHORT && figure_value[figure] < SINGLE_LANE_MIN)
            fail($sformatf("rate behind trades spent short of their price %0d events per kcycle, below %0d",
                           figure_value[figure], SINGLE_LANE_MIN));
          else if (figure == FIGURE_LEVEL_UPDATE && figure_value[figure] < SINGLE_LANE_MIN)
            fail($sformatf("rate with level word updates %0d events per kcycle, below %0d", figure_value[figure],
                           SINGLE_LANE_MIN));
          else if (figure == FIGURE_EMPTIED_LEVEL && figure_value[figure] < SINGLE_LANE_MIN)
            fail($sformatf("rate behind trades that empty a level %0d events per kcycle, below %0d",
                           figure_value[figure], SINGLE_LANE_MIN));
          else if (figure == FIGURE_TAIL_INSERT && figure_value[figure] < SINGLE_LANE_MIN)
            fail($sformatf("rate with inserts behind tails %0d events per kcycle, below %0d",
                           figure_value[figure], SINGLE_LANE_MIN));
          else if (figure == FIGURE_LATENCY && figure_value[figure] > LATENCY_MAX)
            fail($sformatf("fill latency %0d cycles, above %0d", figure_value[figure], LATENCY_MAX));
        end
        OP_SPAN: begin
          if (span_armed) fail("span armed while another is open");
          span_armed = 1'b1;
          span_started = 1'b0;
          span_figure = operand(command, 0);
          span_instrument = operand(command, 1);
          span_index = operand(command, 2);
          span_limit = operand(command, 3);
          if (span_figure >= FIGURES) begin
            fail($sformatf("span for unknown figure %0d", span_figure));
            finish_run();
          end
        end
        OP_PACE: begin
          if (pace_armed) fail("pace armed while another is open");
          pace_armed = 1'b1;
          pace_seen = 1'b0;
          pace_figure = operand(command, 0);
          pace_instrument = operand(command, 1);
          pace_next = operand(command, 2);
          pace_stride = operand(command, 3);
          pace_left = operand(command, 4);
          pace_tolerance = operand(command, 5);
          pace_shortest = 64'h7FFF_FFFF_FFFF_FFFF;
          pace_longest = 0;
          if (pace_figure >= FIGURES || pace_left < 2) begin
            fail($sformatf("pace for figure %0d over %0d records", pace_figure, pace_left));
            finish_run();
          end
        end
        OP_READY: set_ready(command);
        OP_IDLE: repeat (operand(command, 0)) core_edge();
        OP_END: begin
          close_segment();
          if (probe_armed) fail("latency probe never saw its fill");
          if (span_armed) fail("span never saw its last record");
          if (pace_armed) fail("pace never saw its last record");
          finish_run();
        end
        default: begin
          fail($sformatf("unknown command 0x%h at line %0d", command[7:0], position));
          finish_run();
        end
      endcase
    end
  end

endmodule
