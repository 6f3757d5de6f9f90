module lm_lane_fifo (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [2:0]                write_valid,
  input  lm_pkg::lane_event_t [2:0] write_data,
  output logic                      head_valid,
  output lm_pkg::lane_event_t       head_data,
  input  logic                      head_taken,
  input  logic                      head_back
);

  // One entry more than dispatch has credits, for an event that goes back to
  // the head after its credit was returned (see lm_lane).
  localparam int DEPTH = 7;

  // pointers are one-hot and the fill level is a thermometer code, so the late
  // issue decision only steers a final multiplexer
  lm_pkg::lane_event_t [DEPTH-1:0]  storage;
  logic [DEPTH-1:0]                 read_pointer;
  logic [DEPTH-1:0]                 write_pointer;
  logic [DEPTH-1:0]                 filled;
  logic [DEPTH-1:0]                 filled_written;
  logic [2:0][DEPTH-1:0]            target;
  logic [1:0]                       write_count;
  logic [DEPTH-1:0]                 entry_write;
  lm_pkg::lane_event_t [DEPTH-1:0]  entry_data;
  lm_pkg::lane_event_t              stored_head;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input logic [1:0] distance);
    case (distance)
      2'd0: return pointer;
      2'd1: return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
      2'd2: return {pointer[DEPTH-3:0], pointer[DEPTH-1:DEPTH-2]};
      default: return {pointer[DEPTH-4:0], pointer[DEPTH-1:DEPTH-3]};
    endcase
  endfunction

  function automatic logic [DEPTH-1:0] rotate_back(input logic [DEPTH-1:0] pointer);
    return {pointer[0], pointer[DEPTH-1:1]};
  endfunction

  // events of one cycle take consecutive entries in index order
  assign write_count = 2'(write_valid[0]) + 2'(write_valid[1]) + 2'(write_valid[2]);
  assign target[0] = write_pointer;
  assign target[1] = rotate(write_pointer, {1'b0, write_valid[0]});
  assign target[2] = rotate(write_pointer, 2'(write_valid[0]) + 2'(write_valid[1]));

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = 1'b0;
      entry_data[entry] = '0;
      for (int index = 0; index < 3; index++) begin
        if (write_valid[index] && target[index][entry]) begin
          entry_write[entry] = 1'b1;
          entry_data[entry] = write_data[index];
        end
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_store
    logic                entry_clock;
    lm_pkg::lane_event_t entry_event;

    lm_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_event <= entry_data[entry];
    end

    assign storage[entry] = entry_event;
  end

  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_head = stored_head | (storage[entry] & {$bits(lm_pkg::lane_event_t){read_pointer[entry]}});
    end
  end

  // An event that arrives at an empty FIFO is written all the same, and its
  // entry is read out again at once when issue takes it. This keeps the late
  // issue decision off the write enables.
  always_comb begin
    head_valid = filled[0] || write_valid != '0;
    if (filled[0]) begin
      head_data = stored_head;
    end else if (write_valid[0]) begin
      head_data = write_data[0];
    end else if (write_valid[1]) begin
      head_data = write_data[1];
    end else begin
      head_data = write_data[2];
    end
  end

  // fill level after this cycle's writes
  assign filled_written = DEPTH'({filled, 3'b111} >> (2'd3 - write_count));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      filled <= '0;
    end else begin
      write_pointer <= rotate(write_pointer, write_count);
      // the entry read last is still in place, since its slot is the last
      // that the writes can reach
      if (head_back) begin
        read_pointer <= rotate_back(read_pointer);
        filled <= {filled_written[DEPTH-2:0], 1'b1};
      end else if (head_taken) begin
        read_pointer <= rotate(read_pointer, 2'd1);
        filled <= filled_written >> 1;
      end else begin
        filled <= filled_written;
      end
    end
  end

endmodule
