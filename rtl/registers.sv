// Register port

module registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:2] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        event_miss,
  input  logic        event_hit,
  input  logic        event_stream,
  input  logic        event_prefetch,
  input  logic        event_duplicate,
  input  logic        event_fill_drop,
  input  logic        event_record,

  input  logic        index_clearing,
  input  logic [3:0]  stream_active,
  input  logic [5:0]  entries_used,

  output logic        log_enable,
  output logic        replay_enable,
  output logic [6:0]  replay_length,
  output logic [15:0] current_context
);

  localparam logic [9:0] ADDRESS_CONTROL = 10'h000;
  localparam logic [9:0] ADDRESS_CONTEXT = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_DROPPED_FILLS = 10'h003;
  localparam logic [9:0] ADDRESS_MISSES = 10'h004;
  localparam logic [9:0] ADDRESS_HITS = 10'h005;
  localparam logic [9:0] ADDRESS_STREAMS = 10'h006;
  localparam logic [9:0] ADDRESS_PREFETCHES = 10'h007;
  localparam logic [9:0] ADDRESS_DUPLICATES = 10'h008;
  localparam logic [9:0] ADDRESS_RECORDS = 10'h009;

  localparam int COUNTERS = 7;

  // Sample the request and the event pulses
  // The request fields load only with a request, through a clock gate of their own, so that
  // data which the master changes between requests clocks nothing.
  logic                request_q;
  logic                blocked_q;
  logic                write_q;
  logic [9:0]          address_q;
  logic [15:0]         wdata_q;
  logic [COUNTERS-1:0] event_q;
  logic                active_q;
  logic [COUNTERS-1:0] event_in;
  logic                request;
  logic                field_clk;

  assign event_in = {event_record, event_duplicate, event_prefetch, event_stream, event_hit, event_miss, event_fill_drop};

  clock_gate field_gate (
    .clk       (clk),
    .enable    (reg_req | reset),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    write_q <= reg_write;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      event_q <= '0;
      active_q <= 1'b0;
    end else begin
      request_q <= reg_req;
      event_q <= event_in;
      active_q <= request | (|event_in);
    end
  end

  // Ignore requests sampled while the port is held in reset
  always_ff @(posedge clk) begin
    blocked_q <= port_reset;
  end

  assign request = request_q & !blocked_q;

  // Unit clock gate
  logic unit_clk;

  // Open the gate from the first reset stage, because the gated flops
  // include a port handshake that must be low from the second cycle of reset.
  clock_gate unit_gate (
    .clk       (clk),
    .enable    (active_q | request | port_reset),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Decode the write
  logic write_control;
  logic write_context;
  logic [COUNTERS-1:0] clear;

  assign write_control = request & write_q & address_q == ADDRESS_CONTROL;
  assign write_context = request & write_q & address_q == ADDRESS_CONTEXT;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++)
      clear[c] = request & write_q & address_q == ADDRESS_DROPPED_FILLS + 10'(c);
  end

  // Update CONTROL and CONTEXT
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      log_enable <= 1'b1;
      replay_enable <= 1'b1;
      replay_length <= 7'd32;
      current_context <= 16'd0;
    end else begin
      if (write_control) begin
        log_enable <= wdata_q[0];
        replay_enable <= wdata_q[1];
        replay_length <= wdata_q[14:8];
      end
      if (write_context)
        current_context <= wdata_q[15:0];
    end
  end

  // Count events, a write clearing the counter first
  logic [31:0] count_q [COUNTERS];

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (reset || clear[c])
        count_q[c] <= 32'd0;
      else if (event_q[c])
        count_q[c] <= count_q[c] + 32'd1;
    end
  end

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (address_q)
      ADDRESS_CONTROL: read_data = {17'd0, replay_length, 6'd0, replay_enable, log_enable};
      ADDRESS_CONTEXT: read_data = {16'd0, current_context};
      ADDRESS_STATUS: read_data = {16'd0, 2'd0, entries_used, stream_active, 3'd0, index_clearing};
      ADDRESS_DROPPED_FILLS: read_data = count_q[0];
      ADDRESS_MISSES: read_data = count_q[1];
      ADDRESS_HITS: read_data = count_q[2];
      ADDRESS_STREAMS: read_data = count_q[3];
      ADDRESS_PREFETCHES: read_data = count_q[4];
      ADDRESS_DUPLICATES: read_data = count_q[5];
      ADDRESS_RECORDS: read_data = count_q[6];
      default: read_data = 32'd0;
    endcase
  end

  // Acknowledge two cycles after the request
  always_ff @(posedge unit_clk) begin
    if (port_reset)
      reg_ack <= 1'b0;
    else
      reg_ack <= request;
  end

  always_ff @(posedge unit_clk) begin
    if (request)
      reg_rdata <= read_data;
  end

endmodule
