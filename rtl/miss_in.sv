// Miss input skid

module miss_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        index_clearing,

  input  logic        miss_valid,
  output logic        miss_ready,
  input  logic [1:0]  miss_kind,
  input  logic [41:0] miss_line,
  input  logic [3:0]  miss_slot,
  input  logic [15:0] miss_context,

  output logic        entry_valid,
  output logic [63:0] entry,
  input  logic        entry_take
);

  logic        ready_q;
  logic        capture_valid_q;
  logic [63:0] capture_q;
  logic        hold_valid_q;
  logic [63:0] hold_q;
  logic        entry_valid_q;
  logic        capture_head_q;

  logic        capture_stuck;
  logic        capture_move;
  logic        hold_valid_next;
  logic        capture_valid_next;
  logic        ready_next;
  logic        hold_clk;
  logic        capture_clk;

  // Hold the capture when both entries are full and the logger stalls
  assign capture_stuck = hold_valid_q & capture_valid_q & !entry_take;

  // Move the capture behind a stalled or draining hold entry
  assign capture_move = capture_valid_q & (hold_valid_q == entry_take);

  // Track occupancy
  assign hold_valid_next = hold_valid_q ? (capture_valid_q | !entry_take) : (capture_valid_q & !entry_take);
  assign capture_valid_next = ready_q ? miss_valid : capture_stuck;

  // Drop ready whenever both entries could be full next cycle, so the capture never overflows
  assign ready_next = !port_reset & !index_clearing & !(hold_valid_next & (ready_q | capture_stuck));

  // Sample the pins only with a transfer, so that a miss word changing while miss_valid is low clocks nothing
  clock_gate capture_gate (
    .clk       (clk),
    .enable    ((ready_q & miss_valid) | reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= {miss_kind, miss_line, miss_slot, miss_context};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
      entry_valid_q <= 1'b0;
      capture_head_q <= 1'b1;
    end else begin
      capture_valid_q <= capture_valid_next;
      hold_valid_q <= hold_valid_next;
      entry_valid_q <= hold_valid_next | capture_valid_next;
      capture_head_q <= !hold_valid_next;
    end
  end

  // Port handshake
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Second entry
  clock_gate hold_gate (
    .clk       (clk),
    .enable    (capture_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (capture_move) begin
      hold_q <= capture_q;
    end
  end

  // Present the oldest word
  assign miss_ready = ready_q;
  assign entry_valid = entry_valid_q;

  // Select the set bits with their own copy of the hold flag, inverted so that it stays a
  // separate flop. The index address then avoids the fanout of the full-width select.
  assign entry[63:29] = hold_valid_q ? hold_q[63:29] : capture_q[63:29];
  assign entry[28:20] = capture_head_q ? capture_q[28:20] : hold_q[28:20];
  assign entry[19:0] = hold_valid_q ? hold_q[19:0] : capture_q[19:0];

endmodule
