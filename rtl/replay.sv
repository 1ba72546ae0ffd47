// Replay streams

module replay (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        replay_enable,
  input  logic [6:0]  replay_length,

  input  logic        hit_valid,
  input  logic [11:0] hit_pointer,
  input  logic [11:0] log_head,
  input  logic        next_write_valid,
  input  logic        write_valid,
  input  logic [11:0] write_pointer,
  input  logic        held_valid,
  input  logic [3:0]  held_bank,
  output logic        read_meets_held,

  output logic        read_active,
  output logic        read_valid,
  output logic [11:0] read_pointer,
  input  logic [63:0] read_data,

  output logic        candidate_valid,
  output logic [63:0] candidate_entry,
  input  logic        candidate_take,

  output logic        event_stream,
  output logic [3:0]  stream_active
);

  logic        replay_clk;
  logic [3:0]  stream_clk;
  logic        active_q;

  // Stream state
  logic [3:0]  stream_valid_q;
  logic [3:0]  stream_fresh_q;
  logic [11:0] stream_before_q [4];
  logic [11:0] stream_pointer_q [4];
  logic [11:0] stream_end_q [4];
  logic [3:0]  valid_next;
  logic [3:0]  fresh_next;
  logic [11:0] before_next [4];
  logic [11:0] pointer_next [4];
  logic [11:0] end_next [4];
  logic [3:0]  empty;
  logic [3:0]  last;

  // Shared state
  logic [1:0]  last_grant_q;
  logic        request_valid_q;
  logic [1:0]  request_stream_q;
  logic [11:0] request_pointer_q;
  logic        read_valid_q;
  logic [3:0]  queue_valid_q;
  logic [63:0] queue_q [4];
  logic        event_stream_q;

  // Start and merge
  logic [11:0] start;
  logic [11:0] available;
  logic        clamped;
  logic [11:0] length_end;
  logic [11:0] new_end;
  logic        start_request;
  logic [11:0] start_offset [4];
  logic [11:0] pointer_offset [4];
  logic [11:0] end_offset [4];
  logic [11:0] end_distance [4];
  logic [3:0]  covers;
  logic [3:0]  ahead;
  logic [3:0]  extend;
  logic [3:0]  merge;
  logic [3:0]  launch;
  logic [3:0]  lap;
  logic [3:0]  pending_next;

  // Read choice
  logic        request_valid_next;
  logic [1:0]  request_stream_next;
  logic [2:0]  in_flight;
  logic        room;
  logic        crowded;
  logic [3:0]  held_here;
  logic [3:0]  blocked;
  logic        launch_held;
  logic        launch_blocked;
  logic [3:0]  eligible;
  logic [3:0]  fresh_ready;
  logic [3:0]  first_grant;
  logic [3:0]  turn_grant;
  logic [3:0]  choice;
  logic        launch_read;
  logic [1:0]  launch_index;
  logic [3:0]  grant;
  logic [1:0]  grant_index;
  logic [11:0] grant_pointer;

  // Candidate queue
  logic        take;
  logic [3:0]  shifted_valid;
  logic [3:0]  push_here;

  // Keep the shared clock running while a stream, a read or a candidate is live
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b1;
    end else begin
      active_q <= (|stream_valid_q) | hit_valid | read_valid_q | (|queue_valid_q);
    end
  end

  // Open the shared gate on a hit as well, since a launch sets the stream event in that cycle
  clock_gate replay_gate (
    .clk       (clk),
    .enable    (active_q | hit_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : stream_gates
    clock_gate stream_gate (
      .clk       (clk),
      .enable    (stream_valid_q[s] | hit_valid | reset),
      .scan_en   (scan_en),
      .gated_clk (stream_clk[s])
    );
  end

  // Clamp the new range to the log head
  // The start is the hit pointer plus one. Each difference below is taken from the hit pointer
  // itself, with the one folded into the other operand, to keep the increment off these paths.
  // The new end is the head when the head is nearer than the length, so no sum waits on the clamp.
  assign start = hit_pointer + 12'd1;
  assign available = log_head + ~hit_pointer;
  assign clamped = available < {5'd0, replay_length};
  assign length_end = hit_pointer + {5'd0, replay_length} + 12'd1;
  assign new_end = clamped ? log_head : length_end;
  assign start_request = hit_valid & replay_enable & (available != 12'd0) & (replay_length != 7'd0);

  // Measure the start against each stream from its base
  // A stream keeps the position before its base, so the start offset is the hit pointer minus it.
  // The stream's own offsets come from its registers alone and settle while the start is summed.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      start_offset[s] = hit_pointer - stream_before_q[s];
      pointer_offset[s] = stream_pointer_q[s] + ~stream_before_q[s];
      end_offset[s] = stream_end_q[s] + ~stream_before_q[s];
      covers[s] = stream_valid_q[s] & (start_offset[s] < end_offset[s]);
      ahead[s] = start_offset[s] > pointer_offset[s];
    end
  end

  // Move a merged stream's end out when the new range reaches past it. The new range is the
  // shorter of the distance to the head and the length, so each is compared on its own.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      end_distance[s] = stream_end_q[s] + ~hit_pointer;
      extend[s] = (available > end_distance[s]) & ({5'd0, replay_length} > end_distance[s]);
    end
  end

  // Find the streams with nothing left and with one entry left
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      empty[s] = stream_end_q[s] == stream_pointer_q[s];
      last[s] = stream_end_q[s] == stream_pointer_q[s] + 12'd1;
    end
  end

  // Merge into the first stream that covers the start, else launch the first idle stream
  always_comb begin
    merge = '0;
    launch = '0;
    if (start_request) begin
      if (covers[0]) begin
        merge[0] = 1'b1;
      end else if (covers[1]) begin
        merge[1] = 1'b1;
      end else if (covers[2]) begin
        merge[2] = 1'b1;
      end else if (covers[3]) begin
        merge[3] = 1'b1;
      end else if (!stream_valid_q[0]) begin
        launch[0] = 1'b1;
      end else if (!stream_valid_q[1]) begin
        launch[1] = 1'b1;
      end else if (!stream_valid_q[2]) begin
        launch[2] = 1'b1;
      end else if (!stream_valid_q[3]) begin
        launch[3] = 1'b1;
      end
    end
  end

  // Read the log from the request register
  assign read_valid = request_valid_q;
  assign read_pointer = request_pointer_q;

  // End a stream when a log write lands on its pointer
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lap[s] = stream_valid_q[s] & write_valid & (write_pointer == stream_pointer_q[s]);
    end
  end

  // Count the queue entries and the reads in flight
  always_comb begin
    in_flight = 3'(read_valid_q) + 3'(request_valid_q);
    for (int i = 0; i < 4; i++) begin
      in_flight = in_flight + 3'(queue_valid_q[i]);
    end
  end

  // Load the request register when the queue can take one more entry
  assign room = in_flight <= 3'd3;

  // Keep reads out of a bank that two log writes wait for
  // A parked write that is still held when the next write reaches its bank must drain in the
  // next cycle, so no read is loaded into that bank. This needs the park held by reads of its
  // bank in every cycle since it was parked, fifteen or more.
  assign crowded = next_write_valid & held_valid & (held_bank == log_head[3:0]);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held_here[s] = stream_pointer_q[s][3:0] == held_bank;
      blocked[s] = crowded & held_here[s];
    end
  end

  // Compare the hit pointer itself, as a new stream's first entry is the one after it
  assign launch_held = hit_pointer[3:0] == held_bank - 4'd1;
  assign launch_blocked = crowded & launch_held;

  // Choose the next read: a stream waiting for its first read, a new stream, then round robin
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      eligible[s] = stream_valid_q[s] & !lap[s] & !empty[s] & !blocked[s];
    end
  end

  assign fresh_ready = eligible & stream_fresh_q;

  always_comb begin
    first_grant = '0;
    if (fresh_ready[0]) begin
      first_grant[0] = 1'b1;
    end else if (fresh_ready[1]) begin
      first_grant[1] = 1'b1;
    end else if (fresh_ready[2]) begin
      first_grant[2] = 1'b1;
    end else if (fresh_ready[3]) begin
      first_grant[3] = 1'b1;
    end
  end

  always_comb begin
    logic [1:0] candidate;
    logic       found;
    turn_grant = '0;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      candidate = last_grant_q + 2'(i);
      if (!found && eligible[candidate]) begin
        turn_grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign choice = room ? ((|fresh_ready) ? first_grant : turn_grant) : 4'd0;

  // The launch is the late term here, so it only masks the choice made from the registers
  assign launch_read = (|launch) & room & !launch_blocked & !(|fresh_ready);
  assign grant = launch_read ? 4'd0 : choice;

  // Tell the log whether the loaded read keeps the parked write waiting
  assign read_meets_held = launch_read ? launch_held : (|(choice & held_here));

  always_comb begin
    launch_index = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (launch[s]) begin
        launch_index = 2'(s);
      end
    end
  end

  always_comb begin
    grant_index = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (choice[s]) begin
        grant_index = 2'(s);
      end
    end
  end

  always_comb begin
    grant_pointer = '0;
    for (int s = 0; s < 4; s++) begin
      grant_pointer = grant_pointer | ({12{choice[s]}} & stream_pointer_q[s]);
    end
  end

  // Work out the request register for the next cycle
  always_comb begin
    request_valid_next = 1'b0;
    request_stream_next = request_stream_q;
    if (launch_read) begin
      request_valid_next = 1'b1;
      request_stream_next = launch_index;
    end else if (|choice) begin
      request_valid_next = 1'b1;
      request_stream_next = grant_index;
    end
  end

  // A stream stays active while it has entries left or a read requested
  // A choice that a launch displaces leaves its stream with entries, so the choice stands in
  // for the grant and keeps the hit arithmetic out of this term.
  assign pending_next = choice;

  // Update each stream. The pointer moves when a read is requested.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      valid_next[s] = stream_valid_q[s];
      fresh_next[s] = stream_fresh_q[s] & !grant[s];
      before_next[s] = stream_before_q[s];
      pointer_next[s] = stream_pointer_q[s];
      end_next[s] = stream_end_q[s];
      if (lap[s]) begin
        valid_next[s] = 1'b0;
        fresh_next[s] = 1'b0;
      end else if (launch[s]) begin
        valid_next[s] = 1'b1;
        fresh_next[s] = !launch_read;
        before_next[s] = hit_pointer;
        pointer_next[s] = launch_read ? start + 12'd1 : start;
        end_next[s] = new_end;
      end else if (merge[s] & ahead[s]) begin
        pointer_next[s] = start;
        end_next[s] = extend[s] ? new_end : stream_end_q[s];
        valid_next[s] = 1'b1;
      end else if (merge[s]) begin
        pointer_next[s] = stream_pointer_q[s] + 12'(choice[s]);
        end_next[s] = extend[s] ? new_end : stream_end_q[s];
        valid_next[s] = extend[s] | !(choice[s] ? last[s] : empty[s]) | pending_next[s];
      end else if (grant[s]) begin
        pointer_next[s] = stream_pointer_q[s] + 12'd1;
        valid_next[s] = !last[s] | pending_next[s];
      end else begin
        valid_next[s] = stream_valid_q[s] & (!empty[s] | pending_next[s]);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : streams
    logic        valid_q;
    logic        fresh_q;
    logic [11:0] before_q;
    logic [11:0] pointer_q;
    logic [11:0] end_q;

    always_ff @(posedge stream_clk[s]) begin
      if (reset) begin
        valid_q <= 1'b0;
        fresh_q <= 1'b0;
        before_q <= 12'd0;
        pointer_q <= 12'd0;
        end_q <= 12'd0;
      end else begin
        valid_q <= valid_next[s];
        fresh_q <= fresh_next[s];
        before_q <= before_next[s];
        pointer_q <= pointer_next[s];
        end_q <= end_next[s];
      end
    end

    assign stream_valid_q[s] = valid_q;
    assign stream_fresh_q[s] = fresh_q;
    assign stream_before_q[s] = before_q;
    assign stream_pointer_q[s] = pointer_q;
    assign stream_end_q[s] = end_q;
  end

  // Track the request, the read in flight and the round robin
  always_ff @(posedge replay_clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
      request_stream_q <= 2'd0;
      read_valid_q <= 1'b0;
      last_grant_q <= 2'd0;
      event_stream_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid_next;
      request_stream_q <= request_stream_next;
      read_valid_q <= request_valid_q;
      if (launch_read | (|choice)) begin
        last_grant_q <= request_stream_next;
      end
      event_stream_q <= |launch;
    end
  end

  always_ff @(posedge replay_clk) begin
    if (launch_read) begin
      request_pointer_q <= start;
    end else if (|choice) begin
      request_pointer_q <= grant_pointer;
    end
  end

  // Shift the candidate queue on a take and append the read data a cycle after the read
  assign take = candidate_take & queue_valid_q[0];
  assign shifted_valid = take ? {1'b0, queue_valid_q[3:1]} : queue_valid_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i == 0) begin
        push_here[i] = read_valid_q & !shifted_valid[i];
      end else begin
        push_here[i] = read_valid_q & !shifted_valid[i] & shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge replay_clk) begin
    if (reset) begin
      queue_valid_q <= 4'd0;
    end else begin
      queue_valid_q <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge replay_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_here[i]) begin
        queue_q[i] <= read_data;
      end else if (take & (i < 3)) begin
        queue_q[i] <= queue_q[(i + 1) % 4];
      end
    end
  end

  assign read_active = active_q;
  assign candidate_valid = queue_valid_q[0];
  assign candidate_entry = queue_q[0];
  assign event_stream = event_stream_q;
  assign stream_active = stream_valid_q;

endmodule
