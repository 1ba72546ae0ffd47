// Voltri-IPF top-level testbench

module ipf_tb;
  import ipf_tb_pkg::*;

  // Run options
  real period_ns = 1.111;
  string test_name = "workload";
  int seed = 1;
  string vector_file = "tests/cases/predecode_vectors.hex";
  longint cycle_limit = 20000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit rst_drive = 1'b0;
  bit rst_history [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // Port signals
  logic miss_valid = 1'b0;
  logic miss_ready;
  logic [1:0] miss_kind = '0;
  logic [41:0] miss_line = '0;
  logic [3:0] miss_slot = '0;
  logic [15:0] miss_context = '0;
  logic btb_valid;
  logic btb_ready = 1'b0;
  logic [255:0] btb_record;
  logic fill_valid = 1'b0;
  logic [5:0] fill_tag = '0;
  logic [511:0] fill_data = '0;
  logic prefetch_valid;
  logic prefetch_ready = 1'b0;
  logic [41:0] prefetch_line;
  logic [5:0] prefetch_tag;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

`ifdef IPF_TB_TRACKER_DEPTH
  ipf #(.TRACKER_DEPTH(TRACKER_DEPTH)) dut (
`else
  ipf dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_kind(miss_kind),
    .miss_line(miss_line),
    .miss_slot(miss_slot),
    .miss_context(miss_context),
    .btb_valid(btb_valid),
    .btb_ready(btb_ready),
    .btb_record(btb_record),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .prefetch_valid(prefetch_valid),
    .prefetch_ready(prefetch_ready),
    .prefetch_line(prefetch_line),
    .prefetch_tag(prefetch_tag),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Bench state

  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] plan_state = 64'h2545_F491_4F6C_DD1D;

  // Log and index models
  logic [63:0] history [$];
  int line_positions [logic [41:0]][$];
  int logged = 0;
  int window_grace = 64;
  bit log_enable = 1'b1;
  bit index_valid [INDEX_SETS][INDEX_WAYS];
  logic [16:0] index_tags [INDEX_SETS][INDEX_WAYS];
  logic [11:0] index_pointer [INDEX_SETS][INDEX_WAYS];
  logic [1:0] index_confidence [INDEX_SETS][INDEX_WAYS];
  int model_hits = 0;

  // Register shadows and counter expectations
  logic [31:0] control_shadow = CONTROL_RESET;
  logic [31:0] context_shadow = '0;
  longint expect_misses = 0;
  longint expect_hits = 0;
  longint expect_prefetches = 0;
  longint expect_records = 0;
  longint expect_drops = 0;

  // Miss source
  logic [63:0] miss_queue [$];
  int miss_idle_percent = 0;
  bit miss_offering = 1'b0;
  longint miss_accepted = 0;
  longint last_miss_cycle = -1;
  int junk_index = 0;
  int filler_index = 0;
  bit intake_strict = 1'b0;
  longint miss_taken [logic [41:0]];

  // Output sinks
  int prefetch_ready_percent = 100;
  int btb_ready_percent = 100;

  // Requests seen on the prefetch channel and the L2 model
  typedef struct {
    logic [41:0] line;
    logic [5:0] tag;
    logic [511:0] data;
    longint issue_cycle;
    longint fill_cycle;
    bit stale;
  } request_t;

  localparam int L2_FIXED = 0;
  localparam int L2_RANDOM = 1;
  localparam int L2_HOLD = 2;

  request_t requests [$];
  int issue_queue [$];
  int tag_owner [64];
  int line_owner [logic [41:0]];
  int fill_plan [longint];
  int held [$];
  int l2_mode = L2_FIXED;
  int l2_latency = FILL_LATENCY;
  int l2_latency_max = FILL_LATENCY;
  int stray_percent = 0;
  bit offer_everything = 1'b0;
  logic [511:0] line_data [logic [41:0]];
  longint fills_returned = 0;
  longint prefetch_count = 0;
  longint record_count = 0;
  longint last_record_cycle = -1;
  logic [41:0] last_prefetch_line = '0;
  bit prefetch_seen = 1'b0;
  logic [41:0] watch_line = '0;
  longint watch_cycle = -1;
  longint first_offer [logic [41:0]];
  logic [41:0] prefetch_trace [$];
  bit trace_prefetches = 1'b0;
  longint prefetch_trace_cycles [$];

  // Previous cycle of each output channel, for the hold rule
  bit prefetch_stalled = 1'b0;
  logic [47:0] prefetch_held = '0;
  bit btb_stalled = 1'b0;
  logic [255:0] btb_held = '0;

  // Register port driver
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    int id;
  } access_t;

  access_t reg_queue [$];
  access_t reg_issued [longint];
  bit reg_will_ack [longint];
  logic [31:0] reg_result [int];
  bit reg_done [int];
  bit reg_acked [int];
  int reg_next_id = 0;
  int reg_idle_percent = 0;

  // Predecode vectors
  logic [767:0] vectors [64];
  logic [191:0] vector_branches [logic [63:0]];
  bit vector_checked [logic [63:0]];

  // Utilities

  function automatic logic [63:0] random64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int random(int range);
    logic [63:0] value;
    value = random64();
    return int'(value[62:32] % 31'(range));
  endfunction

  // Draw from the plan generator, which the cycle loop never touches
  function automatic int plan_random(int range);
    plan_state ^= plan_state << 13;
    plan_state ^= plan_state >> 7;
    plan_state ^= plan_state << 17;
    return int'(plan_state[62:32] % 31'(range));
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 8; i++) value[64*i +: 64] = random64();
    return value;
  endfunction

  function automatic logic [1:0] random_kind();
    return 2'(1 + random(3));
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0 && issue_queue.size() != 0) begin
        $display("ERROR cycle %0d: %0d requests still without a record at the end", cycle, issue_queue.size());
        errors++;
      end
      $display("cycles %0d, misses %0d, prefetches %0d, records %0d, errors %0d", cycle, miss_accepted,
               prefetch_count, record_count, errors);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reset stages as the port sees them, from rst_n of this and the three earlier cycles
  function automatic bit port_reset_now();
    return !rst_history[1] || !rst_history[2];
  endfunction

  function automatic bit port_reset_next();
    return !rst_history[0] || !rst_history[1];
  endfunction

  function automatic bit logic_reset_now();
    return !rst_history[2];
  endfunction

  function automatic bit outputs_quiet_now();
    return !rst_history[2] || !rst_history[3];
  endfunction

  // Instruction mix for fills

  function automatic logic [31:0] random_instruction();
    logic [31:0] word;
    int choice;
    logic [4:0] link;
    word = 32'(random64());
    choice = random(100);
    if (choice < 22) begin
      case (random(4))
        0: link = 5'd1;
        1: link = 5'd5;
        2: link = 5'd0;
        default: link = 5'(random(32));
      endcase
      word[11:7] = link;
      word[6:0] = OPCODE_JAL;
    end else if (choice < 48) begin
      word[6:0] = OPCODE_BRANCH;
    end else if (choice < 55) begin
      word[6:0] = OPCODE_JALR;
    end
    return word;
  endfunction

  function automatic logic [511:0] make_fill_data(logic [41:0] line);
    logic [511:0] data;
    if (line_data.exists(line)) return line_data[line];
    for (int i = 0; i < 16; i++) data[32*i +: 32] = random_instruction();
    return data;
  endfunction

  // Index model

  function automatic void index_clear();
    for (int s = 0; s < INDEX_SETS; s++) begin
      for (int w = 0; w < INDEX_WAYS; w++) begin
        index_valid[s][w] = 1'b0;
        index_tags[s][w] = '0;
        index_pointer[s][w] = '0;
        index_confidence[s][w] = '0;
      end
    end
  endfunction

  function automatic bit index_lookup(logic [41:0] line, logic [11:0] position);
    int set;
    int victim;
    logic [16:0] tag;
    set = index_set(line);
    tag = index_tag(line);
    for (int w = 0; w < INDEX_WAYS; w++) begin
      if (index_valid[set][w] && index_tags[set][w] == tag) begin
        index_pointer[set][w] = position;
        if (index_confidence[set][w] != 2'd3) index_confidence[set][w] += 2'd1;
        return 1'b1;
      end
    end
    victim = -1;
    for (int w = 0; w < INDEX_WAYS; w++) begin
      if (victim < 0 && !index_valid[set][w]) victim = w;
    end
    if (victim < 0) begin
      victim = 0;
      for (int w = 1; w < INDEX_WAYS; w++) begin
        if (index_confidence[set][w] < index_confidence[set][victim]) victim = w;
      end
    end
    index_valid[set][victim] = 1'b1;
    index_tags[set][victim] = tag;
    index_pointer[set][victim] = position;
    index_confidence[set][victim] = 2'd0;
    return 1'b0;
  endfunction

  // A stream may read an entry written since reset and not yet overwritten
  function automatic bit log_holds(logic [41:0] line, logic [63:0] entry, bit whole);
    int low;
    int position;
    if (!line_positions.exists(line)) return 1'b0;
    low = logged - (LOG_ENTRIES - 1) - window_grace;
    for (int i = line_positions[line].size() - 1; i >= 0; i--) begin
      position = line_positions[line][i];
      if (position < low) return 1'b0;
      if (!whole || history[position] == entry) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Reset of every model while the design's logic is in reset

  task automatic reset_models();
    history.delete();
    line_positions.delete();
    logged = 0;
    index_clear();
    model_hits = 0;
    control_shadow = CONTROL_RESET;
    context_shadow = '0;
    log_enable = 1'b1;
    expect_misses = 0;
    expect_hits = 0;
    expect_prefetches = 0;
    expect_records = 0;
    expect_drops = 0;
    foreach (issue_queue[i]) requests[issue_queue[i]].stale = 1'b1;
    issue_queue.delete();
  endtask

  // Input drivers

  task automatic drive_miss();
    logic [63:0] word;
    if (!miss_offering && miss_queue.size() == 0 && offer_everything) begin
      miss_queue.push_back(make_entry(random_kind(), make_line(31, junk_index), 4'(random(16)), 16'hBEEF));
      junk_index++;
    end
    if (miss_offering || (miss_queue.size() > 0 && random(100) >= miss_idle_percent)) begin
      word = miss_queue[0];
      miss_valid = 1'b1;
      miss_offering = 1'b1;
    end else begin
      word = random64();
      miss_valid = 1'b0;
    end
    miss_kind = word[63:62];
    miss_line = word[61:20];
    miss_slot = word[19:16];
    miss_context = word[15:0];
  endtask

  function automatic void schedule_fill(int code, longint when);
    while (fill_plan.exists(when)) when++;
    fill_plan[when] = code;
  endfunction

  task automatic drive_fill();
    int code;
    int id;
    int tag;
    fill_valid = 1'b0;
    fill_tag = 6'(random(64));
    fill_data = random_wide();
    if (fill_plan.exists(cycle)) begin
      code = fill_plan[cycle];
      fill_plan.delete(cycle);
      fill_valid = 1'b1;
      if (code >= 0) begin
        id = code;
        fill_tag = requests[id].tag;
        fill_data = requests[id].data;
        requests[id].fill_cycle = cycle;
        if (tag_owner[requests[id].tag] == id) tag_owner[requests[id].tag] = -1;
        if (line_owner.exists(requests[id].line) && line_owner[requests[id].line] == id)
          line_owner.delete(requests[id].line);
        if (requests[id].stale && !port_reset_now()) expect_drops++;
        fills_returned++;
      end else begin
        fill_tag = 6'(-code - 1);
        if (!port_reset_now()) expect_drops++;
      end
    end else if (offer_everything || (stray_percent > 0 && random(100) < stray_percent)) begin
      // Strays during traffic use out-of-range tags, because a free in-range tag may already be allocated
      tag = TRACKER_DEPTH + random(64 - TRACKER_DEPTH);
      fill_valid = 1'b1;
      fill_tag = 6'(tag);
      if (!port_reset_now()) expect_drops++;
    end
  endtask

  task automatic drive_register();
    access_t access;
    if (reg_queue.size() == 0 && offer_everything) begin
      access = '{write: 1'b0, address: REG_STATUS, data: '0, check: 1'b0, expected: '0, mask: '0, id: reg_next_id};
      reg_next_id++;
      reg_queue.push_back(access);
    end
    if (reg_queue.size() > 0 && random(100) >= reg_idle_percent) begin
      access = reg_queue.pop_front();
      reg_req = 1'b1;
      reg_write = access.write;
      reg_addr = access.address;
      reg_wdata = access.data;
      reg_issued[cycle] = access;
      reg_will_ack[cycle] = !port_reset_now() && !port_reset_next();
    end else begin
      reg_req = 1'b0;
      reg_write = 1'(random(2));
      reg_addr = 12'(random(4096));
      reg_wdata = 32'(random64());
    end
  endtask

  // Monitors

  task automatic accept_miss(logic [63:0] word);
    bit hit;
    miss_accepted++;
    last_miss_cycle = cycle;
    miss_taken[entry_line(word)] = cycle;
    if (log_enable) begin
      history.push_back(word);
      line_positions[entry_line(word)].push_back(logged);
      hit = index_lookup(entry_line(word), 12'(logged));
      logged++;
      expect_misses++;
      if (hit) begin
        model_hits++;
        expect_hits++;
      end
    end
  endtask

  task automatic accept_prefetch();
    request_t request;
    int id;
    int tag;
    tag = int'(prefetch_tag);
    if (tag >= TRACKER_DEPTH) fail($sformatf("prefetch tag %0d is not below the tracker depth %0d", tag, TRACKER_DEPTH));
    else if (tag_owner[tag] >= 0)
      fail($sformatf("prefetch tag %0d reused while line %h is outstanding", tag, requests[tag_owner[tag]].line));
    if (line_owner.exists(prefetch_line))
      fail($sformatf("line %h requested again while outstanding (tag %0d)", prefetch_line,
                     requests[line_owner[prefetch_line]].tag));
    if (!log_holds(prefetch_line, '0, 1'b0))
      fail($sformatf("prefetched line %h is not a readable logged miss", prefetch_line));
    id = requests.size();
    request.line = prefetch_line;
    request.tag = prefetch_tag;
    request.data = make_fill_data(prefetch_line);
    request.issue_cycle = cycle;
    request.fill_cycle = -1;
    request.stale = 1'b0;
    requests.push_back(request);
    tag_owner[prefetch_tag] = id;
    line_owner[prefetch_line] = id;
    issue_queue.push_back(id);
    prefetch_count++;
    expect_prefetches++;
    last_prefetch_line = prefetch_line;
    prefetch_seen = 1'b1;
    if (trace_prefetches) begin
      prefetch_trace.push_back(prefetch_line);
      prefetch_trace_cycles.push_back(cycle);
    end
    case (l2_mode)
      L2_FIXED: schedule_fill(id, cycle + l2_latency);
      L2_RANDOM: schedule_fill(id, cycle + l2_latency + random(l2_latency_max - l2_latency + 1));
      default: held.push_back(id);
    endcase
  endtask

  task automatic accept_record();
    int id;
    logic [63:0] entry;
    logic [191:0] expected;
    entry = btb_record[63:0];
    record_count++;
    expect_records++;
    last_record_cycle = cycle;
    if (issue_queue.size() == 0) begin
      fail($sformatf("record for line %h with no request waiting for one", entry_line(entry)));
      return;
    end
    id = issue_queue.pop_front();
    if (requests[id].fill_cycle < 0)
      fail($sformatf("record for line %h leaves before its fill (tag %0d)", requests[id].line, requests[id].tag));
    if (entry_line(entry) != requests[id].line) begin
      fail($sformatf("record line %h out of issue order, expected line %h", entry_line(entry), requests[id].line));
      return;
    end
    if (!log_holds(entry_line(entry), entry, 1'b1))
      fail($sformatf("record entry %h is not a readable logged miss", entry));
    expected = predecode(requests[id].data, entry);
    if (btb_record[255:64] != expected)
      fail($sformatf("record branches for line %h slot %0d: expected %h, seen %h", requests[id].line,
                     entry_slot(entry), expected, btb_record[255:64]));
    if (vector_branches.exists(entry)) begin
      vector_checked[entry] = 1'b1;
      if (btb_record[255:64] != vector_branches[entry])
        fail($sformatf("record branches for vector entry %h: expected %h, seen %h", entry,
                       vector_branches[entry], btb_record[255:64]));
    end
  endtask

  task automatic check_read(access_t access, logic [31:0] value);
    int index;
    index = int'(access.address[11:2]);
    if (access.check && ((value ^ access.expected) & access.mask) != 0)
      fail($sformatf("register %h read %h, expected %h under mask %h", access.address, value,
                     access.expected, access.mask));
    case (index)
      0: if (value != control_shadow) fail($sformatf("CONTROL read %h, expected %h", value, control_shadow));
      1: if (value != context_shadow) fail($sformatf("CONTEXT read %h, expected %h", value, context_shadow));
      2: begin
        if (value[31:16] != 16'd0) fail($sformatf("STATUS spare field reads %h", value[31:16]));
        if (int'(value[13:8]) > TRACKER_DEPTH) fail($sformatf("STATUS shows %0d tracker entries", value[13:8]));
      end
      3, 4, 5, 6, 7, 8, 9: ;
      default: if (value != 32'd0) fail($sformatf("unused address %h reads %h", access.address, value));
    endcase
  endtask

  task automatic apply_write(access_t access);
    case (int'(access.address[11:2]))
      0: begin
        control_shadow = access.data & CONTROL_MASK;
        log_enable = access.data[0];
      end
      1: context_shadow = access.data & CONTEXT_MASK;
      3: expect_drops = 0;
      4: expect_misses = 0;
      5: expect_hits = 0;
      7: expect_prefetches = 0;
      9: expect_records = 0;
      default: ;
    endcase
  endtask

  task automatic monitor_register();
    access_t access;
    bit expect_ack;
    expect_ack = reg_issued.exists(cycle - 2) && reg_will_ack[cycle - 2];
    if (reg_ack !== expect_ack && !(outputs_quiet_now() && reg_ack)) begin
      if (reg_ack) fail("reg_ack with no request two cycles earlier");
      else fail($sformatf("request of cycle %0d to %h not acknowledged", cycle - 2, reg_issued[cycle - 2].address));
    end
    if (reg_issued.exists(cycle - 2)) begin
      access = reg_issued[cycle - 2];
      reg_result[access.id] = reg_rdata;
      reg_acked[access.id] = reg_ack;
      if (reg_ack && expect_ack) begin
        if (access.write) apply_write(access);
        else check_read(access, reg_rdata);
      end
      reg_done[access.id] = 1'b1;
      reg_issued.delete(cycle - 2);
      reg_will_ack.delete(cycle - 2);
    end
  endtask

  task automatic monitor();
    logic [63:0] word;
    if (logic_reset_now()) reset_models();

    // Check handshake outputs stay low while the logic behind them is in reset
    if (cycle >= 2 && outputs_quiet_now()) begin
      if (miss_ready) fail("miss_ready high during reset");
      if (prefetch_valid) fail("prefetch_valid high during reset");
      if (btb_valid) fail("btb_valid high during reset");
      if (reg_ack) fail("reg_ack high during reset");
    end

    if (cycle >= 2) begin
      // Check the hold rule on both output channels
      if (prefetch_stalled && !outputs_quiet_now() && (!prefetch_valid || {prefetch_line, prefetch_tag} != prefetch_held))
        fail("prefetch request withdrawn or changed before its handshake");
      if (btb_stalled && !outputs_quiet_now() && (!btb_valid || btb_record != btb_held))
        fail("BTB record withdrawn or changed before its handshake");
      prefetch_stalled = prefetch_valid && !prefetch_ready;
      prefetch_held = {prefetch_line, prefetch_tag};
      btb_stalled = btb_valid && !btb_ready;
      btb_held = btb_record;

      if (intake_strict && miss_valid && !miss_ready) fail("miss offered and not taken");
      if (miss_valid && miss_ready) begin
        word = miss_queue.pop_front();
        miss_offering = 1'b0;
        accept_miss(word);
      end
      prefetch_seen = 1'b0;
      if (prefetch_valid && watch_cycle < 0 && prefetch_line == watch_line) watch_cycle = cycle;
      if (prefetch_valid && first_offer.exists(prefetch_line) && first_offer[prefetch_line] < 0)
        first_offer[prefetch_line] = cycle;
      if (prefetch_valid && prefetch_ready) accept_prefetch();
      if (btb_valid && btb_ready) accept_record();
      monitor_register();
    end

    if (cycle % 1000 == 0)
      $display("cycle %0d: misses %0d, logged %0d, prefetches %0d, records %0d", cycle, miss_accepted, logged,
               prefetch_count, record_count);
  endtask

  // Drive inputs at the falling edge, then check what the next rising edge will take
  task automatic step();
    cycle++;
    rst_n = rst_drive;
    rst_history[3] = rst_history[2];
    rst_history[2] = rst_history[1];
    rst_history[1] = rst_history[0];
    rst_history[0] = rst_drive;
    drive_miss();
    drive_fill();
    drive_register();
    prefetch_ready = random(100) < prefetch_ready_percent;
    btb_ready = random(100) < btb_ready_percent;
    monitor();
    if (cycle >= cycle_limit) begin
      fail($sformatf("cycle limit %0d reached", cycle_limit));
      finish_run();
    end
  endtask

  // The sequence waits on this event, so it always sees the state after the cycle's checks
  event cycle_done;

  always @(negedge clk) begin
    step();
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_misses();
    int guard;
    guard = 0;
    while (miss_queue.size() > 0) begin
      tick();
      guard++;
      if (guard > 20000) begin
        fail("miss queue does not drain");
        finish_run();
      end
    end
  endtask

  function automatic int post_access(bit write, logic [11:0] address, logic [31:0] data, bit check,
                                     logic [31:0] expected, logic [31:0] mask);
    access_t access;
    access = '{write: write, address: address, data: data, check: check, expected: expected, mask: mask,
               id: reg_next_id};
    reg_next_id++;
    reg_queue.push_back(access);
    return access.id;
  endfunction

  task automatic wait_access(int id);
    int guard;
    guard = 0;
    while (!reg_done.exists(id)) begin
      tick();
      guard++;
      if (guard > 2000) begin
        fail("register request never completes");
        finish_run();
      end
    end
  endtask

  task automatic reg_write_wait(logic [11:0] address, logic [31:0] data);
    int id;
    id = post_access(1'b1, address, data, 1'b0, '0, '0);
    wait_access(id);
  endtask

  task automatic reg_read_wait(logic [11:0] address, output logic [31:0] value);
    int id;
    id = post_access(1'b0, address, '0, 1'b0, '0, '0);
    wait_access(id);
    value = reg_result[id];
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    int id;
    id = post_access(1'b0, address, '0, 1'b1, expected, mask);
    wait_access(id);
  endtask

  task automatic log_miss(logic [41:0] line);
    miss_queue.push_back(make_entry(random_kind(), line, 4'(random(16)), 16'h5A5A));
  endtask

  // Return held fills: the first one at the given cycle, the rest one a cycle after it
  task automatic release_held(longint when);
    foreach (held[i]) schedule_fill(held[i], when + i);
    held.delete();
  endtask

  // Wait until every request has its fill and its record and no prefetch has come for a while
  task automatic drain(int quiet = 100);
    int idle;
    int guard;
    logic [31:0] status;
    miss_idle_percent = 0;
    wait_misses();
    prefetch_ready_percent = 100;
    btb_ready_percent = 100;
    if (l2_mode == L2_HOLD) l2_mode = L2_FIXED;
    release_held(cycle + 2);
    idle = 0;
    guard = 0;
    while (idle < quiet) begin
      tick();
      guard++;
      if (prefetch_valid || btb_valid || issue_queue.size() > 0 || fill_plan.num() > 0) idle = 0;
      else idle++;
      if (guard > 10000) begin
        fail($sformatf("no drain: %0d requests without a record", issue_queue.size()));
        finish_run();
      end
    end
    reg_read_wait(REG_STATUS, status);
    if (status[7:4] != 4'd0) fail($sformatf("STATUS shows active streams %b after drain", status[7:4]));
    if (status[13:8] != 6'd0) fail($sformatf("STATUS shows %0d tracker entries after drain", status[13:8]));
  endtask

  task automatic check_counters(bit exact_streams = 1'b0, longint streams = 0);
    logic [31:0] value;
    logic [31:0] hits;
    reg_read_wait(REG_MISSES, value);
    if (value != 32'(expect_misses)) fail($sformatf("MISSES %0d, expected %0d", value, expect_misses));
    reg_read_wait(REG_HITS, hits);
    if (hits != 32'(expect_hits)) fail($sformatf("HITS %0d, expected %0d", hits, expect_hits));
    reg_read_wait(REG_PREFETCHES, value);
    if (value != 32'(expect_prefetches)) fail($sformatf("PREFETCHES %0d, expected %0d", value, expect_prefetches));
    reg_read_wait(REG_RECORDS, value);
    if (value != 32'(expect_records)) fail($sformatf("RECORDS %0d, expected %0d", value, expect_records));
    reg_read_wait(REG_DROPPED_FILLS, value);
    if (value != 32'(expect_drops)) fail($sformatf("DROPPED_FILLS %0d, expected %0d", value, expect_drops));
    reg_read_wait(REG_STREAMS, value);
    if (exact_streams && value != 32'(streams)) fail($sformatf("STREAMS %0d, expected %0d", value, streams));
    if (value > hits) fail($sformatf("STREAMS %0d exceeds HITS %0d", value, hits));
    reg_read_wait(REG_DUPLICATES, value);
    $display("counters: misses %0d, hits %0d, prefetches %0d, records %0d, dropped fills %0d, duplicates %0d",
             expect_misses, expect_hits, expect_prefetches, expect_records, expect_drops, value);
  endtask

  // Clear every counter while the design is quiet
  task automatic clear_counters();
    for (int a = 3; a <= 9; a++) reg_write_wait(12'(a * 4), 32'(random64()));
    expect_drops = 0;
    expect_misses = 0;
    expect_hits = 0;
    expect_prefetches = 0;
    expect_records = 0;
  endtask

  // Hold rst_n low and wait for the index clear to end
  task automatic apply_reset(int low_cycles);
    longint rise;
    longint ready_cycle;
    rst_drive = 1'b0;
    wait_cycles(low_cycles);
    rst_drive = 1'b1;
    tick();
    rise = cycle;
    ready_cycle = -1;
    while (ready_cycle < 0) begin
      tick();
      if (miss_ready) ready_cycle = cycle;
      if (cycle > rise + 400) begin
        fail("miss_ready still low 400 cycles after reset");
        finish_run();
      end
    end
    $display("reset released in cycle %0d, miss_ready high after %0d cycles", rise, ready_cycle - rise);
    if (ready_cycle - rise < 258) fail($sformatf("miss_ready high %0d cycles after reset, before the index clear ends",
                                                 ready_cycle - rise));
  endtask

  // Reset in traffic with a transfer offered in every cycle around both edges
  task automatic reset_with_offers(int low_cycles);
    longint rise;
    int first;
    int second;
    int check;
    int later;
    $display("reset with transfers offered at both edges, cycle %0d", cycle);
    offer_everything = 1'b1;
    wait_cycles(3);
    rst_drive = 1'b0;
    wait_cycles(4);
    offer_everything = 1'b0;
    wait_cycles(low_cycles - 7);
    offer_everything = 1'b1;
    wait_cycles(3);
    reg_queue.delete();
    first = post_access(1'b1, REG_CONTEXT, 32'h0000_1111, 1'b0, '0, '0);
    second = post_access(1'b1, REG_CONTEXT, 32'h0000_2222, 1'b0, '0, '0);
    check = post_access(1'b0, REG_CONTEXT, '0, 1'b1, 32'h0, 32'hFFFF_FFFF);
    void'(post_access(1'b1, REG_CONTEXT, 32'h0000_3333, 1'b0, '0, '0));
    later = post_access(1'b0, REG_CONTEXT, '0, 1'b1, 32'h3333, 32'hFFFF_FFFF);
    void'(post_access(1'b0, REG_STATUS, '0, 1'b1, 32'h1, 32'h1));
    rst_drive = 1'b1;
    tick();
    rise = cycle;
    wait_cycles(6);
    offer_everything = 1'b0;
    release_held(cycle + 4);
    l2_mode = L2_FIXED;
    miss_queue.delete();
    miss_offering = 1'b0;
    wait_access(later);
    if (reg_acked[first] || reg_acked[second]) fail("register request in the cycles after rst_n rose was acknowledged");
    if (!reg_acked[check] || !reg_acked[later]) fail("register request after reset not acknowledged");
    while (!miss_ready) begin
      tick();
      if (cycle > rise + 400) begin
        fail("miss_ready still low 400 cycles after reset");
        finish_run();
      end
    end
    $display("reset released in cycle %0d, miss_ready high after %0d cycles", rise, cycle - rise);
    if (cycle - rise < 258) fail("miss_ready high before the index clear ends");
  endtask

  // Log a trigger line and a run of new lines after it
  task automatic log_run(int region, int first, int count, output logic [41:0] lines [$]);
    lines.delete();
    for (int i = 0; i < count; i++) begin
      lines.push_back(make_line(region, first + i));
      log_miss(make_line(region, first + i));
    end
  endtask

  // Collect prefetched lines for a while
  task automatic trace_start();
    prefetch_trace.delete();
    prefetch_trace_cycles.delete();
    trace_prefetches = 1'b1;
  endtask

  task automatic expect_trace(string label, logic [41:0] expected [$]);
    trace_prefetches = 1'b0;
    if (prefetch_trace.size() != expected.size())
      fail($sformatf("%s: %0d lines prefetched, expected %0d", label, prefetch_trace.size(), expected.size()));
    foreach (expected[i]) begin
      if (i < prefetch_trace.size() && prefetch_trace[i] != expected[i]) begin
        fail($sformatf("%s: prefetch %0d is line %h, expected %h", label, i, prefetch_trace[i], expected[i]));
        break;
      end
    end
  endtask

  // Tests

  task automatic startup();
    for (int t = 0; t < 64; t++) tag_owner[t] = -1;
    index_clear();
    apply_reset(6);
  endtask

  // Sustained replay along a long history at 28-cycle fills
  task automatic test_workload();
    localparam int SEGMENT = REPLAY_LENGTH_MAX;
    localparam int SEGMENTS = 20;
    localparam int WINDOW = 2048;
    logic [41:0] lines [$];
    int position_of [logic [41:0]];
    int chain;
    int spare;
    int last;
    longint start;
    longint first;
    longint window_count;
    real rate;
    startup();
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, REPLAY_LENGTH_MAX));

    // Chain lines take sets 0 to 63 and the rest sets 64 to 511, so chain lines stay in the index
    spare = 0;
    for (int p = 0; p <= SEGMENTS * SEGMENT; p++) begin
      if (p % SEGMENT == 0) lines.push_back(make_line(1, p / SEGMENT));
      else begin
        lines.push_back(make_line(2, (spare / 448) * 512 + 64 + spare % 448));
        spare++;
      end
      position_of[lines[p]] = p;
      log_miss(lines[p]);
    end
    start = cycle;
    wait_misses();
    $display("logged %0d lines in %0d cycles", lines.size(), cycle - start);

    // Miss each chain line when replay is halfway through the segment before it
    chain = 0;
    log_miss(lines[0]);
    first = -1;
    last = 0;
    window_count = 0;
    while (last < SEGMENTS * SEGMENT) begin
      tick();
      if (prefetch_seen) begin
        if (first < 0) first = cycle;
        if (position_of.exists(last_prefetch_line)) begin
          if (position_of[last_prefetch_line] > last) last = position_of[last_prefetch_line];
          if (position_of[last_prefetch_line] == chain * SEGMENT + 64 && chain + 1 < SEGMENTS) begin
            chain++;
            log_miss(lines[chain * SEGMENT]);
          end
        end
        if (first >= 0 && cycle >= first + 100 && cycle < first + 100 + WINDOW) window_count++;
      end
      if (first >= 0 && cycle > first + 100 + WINDOW && last < SEGMENTS * SEGMENT && cycle > first + 6000) begin
        fail("replay stopped before the end of the history");
        break;
      end
      if (first < 0 && cycle > start + 20000) begin
        fail("no replay");
        break;
      end
    end
    if (cycle < first + 100 + WINDOW) fail("replay ended inside the measurement window");
    rate = real'(window_count) / real'(WINDOW);
    $display("FIGURE window_start_ns %0.1f", real'(first + 100) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(first + 100 + WINDOW) * period_ns);
    $display("replayed %0d lines from cycle %0d to %0d", prefetch_count, first, cycle);
    $display("FIGURE lines_per_cycle %0.3f", rate);
    if (rate < 0.9) fail($sformatf("lines per cycle %0.3f below 0.9", rate));
    drain();
    check_counters();
  endtask

  // Fill to record with nothing earlier outstanding
  task automatic measure_fill_to_record(int trials, int limit, output int worst);
    logic [41:0] trigger;
    logic [41:0] follower;
    longint fill_cycle;
    longint records_before;
    int latency;
    worst = 0;
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 1));
    l2_mode = L2_HOLD;
    for (int t = 0; t < trials; t++) begin
      trigger = make_line(3, 256 + 2 * t + 16 * limit);
      follower = make_line(3, 257 + 2 * t + 16 * limit);
      log_miss(trigger);
      log_miss(follower);
      wait_misses();
      wait_cycles(10);
      log_miss(trigger);
      wait_misses();
      while (held.size() == 0) begin
        tick();
        if (cycle > last_miss_cycle + 100) begin
          fail("no prefetch after an index hit");
          return;
        end
      end
      wait_cycles(20);
      records_before = record_count;
      fill_cycle = cycle + 1;
      release_held(fill_cycle);
      while (record_count == records_before) begin
        tick();
        if (cycle > fill_cycle + 100) begin
          fail("no record after a fill");
          return;
        end
      end
      latency = int'(last_record_cycle - fill_cycle);
      $display("fill to record: %0d cycles", latency);
      if (latency > worst) worst = latency;
    end
    l2_mode = L2_FIXED;
    if (worst > limit) fail($sformatf("fill to record %0d cycles, over %0d", worst, limit));
  endtask

  // Miss to first prefetch on an index hit with three other streams replaying
  task automatic measure_miss_to_prefetch(int trials, int limit, int region, output int worst);
    logic [41:0] starts [3];
    logic [41:0] targets [$];
    longint miss_cycle;
    logic [31:0] status;
    int latency;
    worst = 0;
    l2_mode = L2_FIXED;
    l2_latency = FILL_LATENCY;
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, REPLAY_LENGTH_MAX));
    // Keep each trigger in a set of its own, so no earlier traffic evicts it
    for (int s = 0; s < 3; s++) begin
      starts[s] = make_line(region + s, 480 + 8 * s);
      log_miss(starts[s]);
      for (int j = 1; j < 140; j++) log_miss(make_line(region + s, 300 + j));
    end
    wait_misses();
    wait_cycles(5);
    for (int s = 0; s < 3; s++) log_miss(starts[s]);
    wait_misses();
    wait_cycles(40);
    for (int t = 0; t < trials; t++) begin
      log_run(region + 3, 448 + 8 * t, 4, targets);
      wait_misses();
      wait_cycles(6);
      reg_read_wait(REG_STATUS, status);
      if ($countones(status[7:4]) < 3)
        fail($sformatf("only streams %b replay when the hit comes", status[7:4]));
      watch_line = targets[1];
      watch_cycle = -1;
      log_miss(targets[0]);
      wait_misses();
      miss_cycle = last_miss_cycle;
      while (watch_cycle < 0) begin
        tick();
        if (cycle > miss_cycle + 100) begin
          fail("no prefetch after an index hit");
          return;
        end
      end
      latency = int'(watch_cycle - miss_cycle);
      $display("miss to prefetch: %0d cycles", latency);
      if (latency > worst) worst = latency;
      wait_cycles(50);
    end
    if (worst > limit) fail($sformatf("miss to prefetch %0d cycles, over %0d", worst, limit));
  endtask

  // Log a head line and a run of fresh lines, 40 unless told
  // The fresh sets start at the other parity from the head's set, so consecutive lines alternate
  // index macros and every miss is taken in the cycle it is offered. An offset that is a multiple
  // of 512 gives new lines in the same sets.
  task automatic log_history(int region, int number, int head_set, output logic [41:0] head,
                             output logic [41:0] first, input int count = 40, input int offset = 0);
    int base;
    base = offset + 128 + 48 * number + ((head_set % 2 == 0) ? 1 : 0);
    head = make_line(region, offset + head_set);
    first = make_line(region, base);
    log_miss(head);
    for (int i = 0; i < count; i++) log_miss(make_line(region, base + i));
  endtask

  // Log filler lines in sets 400 to 499
  task automatic log_filler(int region, int count);
    for (int i = 0; i < count; i++) begin
      log_miss(make_line(region, 4096 + 512 * (filler_index / 100) + 400 + filler_index % 100));
      filler_index++;
    end
    wait_misses();
    wait_cycles(4);
  endtask

  function automatic int log_bank(int position);
    return ((position % 16) + 16) % 16;
  endfunction

  function automatic int last_position(logic [41:0] line);
    return line_positions[line][line_positions[line].size() - 1];
  endfunction

  // Settings shared by the stream start cases
  task automatic stream_case_begin();
    drain();
    clear_counters();
    reg_write_wait(REG_CONTROL, CONTROL_RESET);
    reg_write_wait(REG_CONTEXT, 32'h0000_5A5A);
    l2_mode = L2_FIXED;
    l2_latency = 20;
    prefetch_ready_percent = 100;
    btb_ready_percent = 100;
    intake_strict = 1'b1;
  endtask

  task automatic stream_case_end(longint streams);
    drain();
    intake_strict = 1'b0;
    l2_latency = FILL_LATENCY;
    check_counters(1'b1, streams);
  endtask

  // Miss the head lines in consecutive cycles, then the lines in after, and time each stream
  // Stream k's first request is the first cycle in which its first line is offered.
  task automatic time_stream_starts(string label, logic [41:0] heads [$], logic [41:0] firsts [$],
                                    logic [41:0] after [$], output int latency [$]);
    longint start;
    int hits;
    foreach (firsts[k]) first_offer[firsts[k]] = -1;
    hits = model_hits;
    foreach (heads[k]) log_miss(heads[k]);
    foreach (after[k]) log_miss(after[k]);
    wait_misses();
    start = miss_taken[heads[0]];
    foreach (heads[k]) begin
      if (miss_taken[heads[k]] != start + k)
        fail($sformatf("%s: head %0d taken in cycle %0d, expected %0d", label, k, miss_taken[heads[k]], start + k));
    end
    if (model_hits - hits != heads.size())
      fail($sformatf("%s: %0d of %0d head misses hit the bench index model", label, model_hits - hits, heads.size()));
    wait_first_requests(label, start, heads, firsts, latency);
  endtask

  // Wait for every stream's first line and report each stream's miss to first request
  task automatic wait_first_requests(string label, longint start, logic [41:0] heads [$], logic [41:0] firsts [$],
                                     output int latency [$]);
    bit waiting;
    waiting = 1'b1;
    while (waiting) begin
      waiting = 1'b0;
      foreach (firsts[k]) if (first_offer[firsts[k]] < 0) waiting = 1'b1;
      if (waiting) tick();
      if (cycle > start + 100) begin
        fail($sformatf("%s: a stream made no first request within 100 cycles", label));
        break;
      end
    end

    latency.delete();
    foreach (firsts[k]) begin
      if (first_offer[firsts[k]] < 0) latency.push_back(100);
      else latency.push_back(int'(first_offer[firsts[k]] - miss_taken[heads[k]]));
      $display("%s: stream %0d missed in cycle %0d, first request in cycle %0d, %0d cycles", label, k,
               miss_taken[heads[k]], first_offer[firsts[k]], latency[k]);
    end
  endtask

  // Four streams started in consecutive cycles, with no log write in the way of a first read
  task automatic stream_starts_consecutive(output int worst);
    logic [41:0] heads [$];
    logic [41:0] firsts [$];
    logic [41:0] after [$];
    logic [41:0] head;
    logic [41:0] first;
    int latency [$];
    $display("four streams started in consecutive cycles");
    stream_case_begin();
    for (int k = 0; k < 4; k++) begin
      log_history(10, k, 64 + k, head, first);
      heads.push_back(head);
      firsts.push_back(first);
    end
    wait_misses();
    wait_cycles(10);
    time_stream_starts("consecutive starts", heads, firsts, after, latency);
    worst = 0;
    foreach (latency[k]) begin
      if (latency[k] > worst) worst = latency[k];
      if (latency[k] > 9)
        fail($sformatf("consecutive starts: stream %0d miss to first prefetch %0d cycles, over 9", k, latency[k]));
      if (latency[k] != 7)
        fail($sformatf("consecutive starts: stream %0d miss to first prefetch %0d cycles, expected 7", k, latency[k]));
    end
    stream_case_end(4);
  endtask

  // Five heads in consecutive cycles, the fifth with every stream busy, then four fresh lines
  // Stream 0's first entry shares a log bank with the third hit and stream 2's with the fifth,
  // so both first reads meet a log write. The padding is computed from the log model, so the
  // placement holds whatever was logged before.
  task automatic stream_starts_with_log_writes(output int worst);
    logic [41:0] heads [$];
    logic [41:0] firsts [$];
    logic [41:0] after [$];
    logic [41:0] head;
    logic [41:0] first;
    int latency [$];
    int pad;
    int head_position;
    $display("four streams started with log writes on their first reads' banks");
    stream_case_begin();

    // Log histories 0 and 1, then pad so that stream 2's first entry is two banks after stream 0's
    for (int k = 0; k < 2; k++) begin
      log_history(11, k, 64 + k, head, first);
      heads.push_back(head);
      firsts.push_back(first);
    end
    wait_misses();
    wait_cycles(4);
    pad = log_bank(last_position(firsts[0]) + 2 - (logged + 1));
    log_filler(11, pad);

    // Log histories 2 to 4, then pad so that the fifth hit's entry shares stream 2's bank
    for (int k = 2; k < 5; k++) begin
      log_history(11, k, 64 + k, head, first);
      heads.push_back(head);
      firsts.push_back(first);
    end
    wait_misses();
    wait_cycles(4);
    pad = log_bank(last_position(firsts[2]) - 4 - logged);
    log_filler(11, pad);
    head_position = logged;
    $display("stream 0 first entry %0d, stream 2 first entry %0d, hits from position %0d",
             last_position(firsts[0]), last_position(firsts[2]), head_position);
    if (log_bank(last_position(firsts[0])) != log_bank(head_position + 2) ||
        log_bank(last_position(firsts[2])) != log_bank(head_position + 4))
      fail("histories not placed on the banks of the third and fifth hits");
    wait_cycles(10);

    // The fifth hit starts nothing, so only four first lines are timed
    firsts.delete(4);
    for (int i = 0; i < 4; i++) after.push_back(make_line(11, 2048 + 69 + i));
    time_stream_starts("starts with log writes", heads, firsts, after, latency);
    if (last_position(heads[0]) != head_position)
      fail($sformatf("first hit logged at %0d, expected %0d", last_position(heads[0]), head_position));
    worst = 0;
    foreach (latency[k]) begin
      if (latency[k] > worst) worst = latency[k];
      if (latency[k] > 9)
        fail($sformatf("starts with log writes: stream %0d miss to first prefetch %0d cycles, over 9", k, latency[k]));
      if (latency[k] > 8)
        fail($sformatf("starts with log writes: stream %0d miss to first prefetch %0d cycles, over 8", k, latency[k]));
    end
    stream_case_end(4);
  endtask

  // Log a history for each head, padded so that its first entry lies offsets[k] banks after the
  // position of the first timed miss
  // The padding is computed from the log model, so the placement holds whatever was logged
  // before. A negative offset leaves that history where it falls.
  task automatic place_histories(int region, int offset, int count, int head_sets [$], int offsets [$],
                                 output logic [41:0] heads [$], output logic [41:0] firsts [$],
                                 output int head_position);
    logic [41:0] head;
    logic [41:0] first;
    int anchor;
    heads.delete();
    firsts.delete();
    anchor = -1;
    foreach (offsets[k]) begin
      if (anchor >= 0 && offsets[k] >= 0)
        log_filler(region, log_bank(last_position(firsts[anchor]) - offsets[anchor] + offsets[k] - 1 - logged));
      log_history(region, k, head_sets[k], head, first, count, offset);
      wait_misses();
      wait_cycles(4);
      heads.push_back(head);
      firsts.push_back(first);
      if (anchor < 0 && offsets[k] >= 0) anchor = k;
    end

    // Pad up to the first timed miss
    log_filler(region, log_bank(last_position(firsts[anchor]) - offsets[anchor] - logged));
    head_position = logged;

    // Check every first entry's bank
    foreach (offsets[k]) begin
      if (offsets[k] >= 0 && log_bank(last_position(firsts[k]) - head_position) != offsets[k])
        fail($sformatf("stream %0d first entry %0d lies %0d banks after position %0d, expected %0d", k,
                       last_position(firsts[k]), log_bank(last_position(firsts[k]) - head_position),
                       head_position, offsets[k]));
    end
  endtask

  // Check the first miss's position and every stream's latency
  task automatic check_stream_case(string label, logic [41:0] first_miss, int head_position, int latency [$],
                                   output int worst);
    if (last_position(first_miss) != head_position)
      fail($sformatf("%s: first miss logged at %0d, expected %0d", label, last_position(first_miss), head_position));
    worst = 0;
    foreach (latency[k]) begin
      if (latency[k] > worst) worst = latency[k];
      if (latency[k] > 9)
        fail($sformatf("%s: stream %0d miss to first prefetch %0d cycles, over 9", label, k, latency[k]));
    end
  endtask

  // Heads in consecutive cycles over placed histories, then fresh lines
  // Head k goes to set 64 + k and the fresh lines to the sets after the last head's. A negative
  // offset marks a hit that finds every stream busy, whose stream is not timed.
  task automatic stream_starts_placed(string label, int region, int count, int offsets [$], int fresh,
                                      output int worst);
    int head_sets [$];
    logic [41:0] heads [$];
    logic [41:0] firsts [$];
    logic [41:0] after [$];
    int latency [$];
    int head_position;
    stream_case_begin();

    // Place the histories
    foreach (offsets[k]) head_sets.push_back(64 + k);
    place_histories(region, 0, count, head_sets, offsets, heads, firsts, head_position);
    $display("%s: first entries %0d, %0d, %0d and %0d, hits from position %0d", label, last_position(firsts[0]),
             last_position(firsts[1]), last_position(firsts[2]), last_position(firsts[3]), head_position);
    wait_cycles(10);

    // Time the streams
    for (int k = offsets.size() - 1; k >= 0; k--) if (offsets[k] < 0) firsts.delete(k);
    for (int i = 0; i < fresh; i++) after.push_back(make_line(region, 2048 + 64 + offsets.size() + i));
    time_stream_starts(label, heads, firsts, after, latency);
    check_stream_case(label, heads[0], head_position, latency, worst);
    stream_case_end(firsts.size());
  endtask

  // Four heads over histories of 34 entries, then ten fresh lines
  // The first entries lie two banks apart from the third hit's bank on, so the log writes of
  // every second cycle meet them in turn.
  task automatic stream_starts_alternate_writes(output int worst);
    $display("four streams whose first entries meet the log writes of every second cycle");
    stream_starts_placed("alternate writes", 12, 33, '{2, 4, 6, 8}, 10, worst);
  endtask

  // Five heads, the fifth with every stream busy, then four fresh lines
  // Streams 1 and 2 have their first entries in the bank of the fifth hit's log write, which comes
  // within two cycles of both starts. Stream 0's lies in the third hit's bank and stream 3's in
  // the third fresh line's.
  task automatic stream_starts_shared_bank(output int worst);
    $display("two waiting first reads in the bank of one log write");
    stream_starts_placed("shared bank", 13, 40, '{2, 4, 4, 7, -1}, 4, worst);
  endtask

  // Five heads, the fifth with every stream busy, then four fresh lines
  // The first entries lie in the banks of the third and fifth hits and of the first and third
  // fresh lines, so the first fresh line's write comes while streams 1 to 3 may all still wait.
  task automatic stream_starts_three_waiting(output int worst);
    $display("a log write that meets three waiting first reads");
    stream_starts_placed("three waiting", 14, 40, '{2, 4, 5, 7, -1}, 4, worst);
  endtask

  // Offer one slot of a schedule a cycle and time each stream from its head's miss
  task automatic time_schedule(string label, bit slot_used [$], logic [41:0] slot_lines [$],
                               logic [41:0] heads [$], logic [41:0] firsts [$], output int latency [$]);
    longint start;
    int first_slot;
    int hits;
    foreach (firsts[k]) first_offer[firsts[k]] = -1;
    hits = model_hits;
    foreach (slot_used[i]) begin
      if (slot_used[i]) log_miss(slot_lines[i]);
      tick();
    end
    wait_misses();

    // Check each miss's cycle
    first_slot = -1;
    start = 0;
    foreach (slot_used[i]) begin
      if (!slot_used[i]) continue;
      if (first_slot < 0) begin
        first_slot = i;
        start = miss_taken[slot_lines[i]];
      end else if (miss_taken[slot_lines[i]] != start + i - first_slot) begin
        fail($sformatf("%s: miss of slot %0d taken in cycle %0d, expected %0d", label, i, miss_taken[slot_lines[i]],
                       start + i - first_slot));
      end
    end
    if (model_hits - hits != heads.size())
      fail($sformatf("%s: %0d of %0d head misses hit the bench index model", label, model_hits - hits, heads.size()));
    wait_first_requests(label, start, heads, firsts, latency);
  endtask

  // Bursts of up to four starts among fresh misses, with idle gaps between bursts
  // Three heads in four get their first entry in the bank of a log write just after their start,
  // since only those make a first read wait. The plans use their own generator, so a seed gives
  // the same bursts whatever the design's timing.
  task automatic stream_starts_random(int bursts, output int worst);
    bit slot_used [$];
    logic [41:0] slot_lines [$];
    int slot_position [$];
    int head_slots [$];
    int head_sets [$];
    int offsets [$];
    logic [41:0] heads [$];
    logic [41:0] firsts [$];
    logic [41:0] first_miss;
    int latency [$];
    int head_position;
    int starts;
    int spacing;
    int target;
    int offset;
    int next;
    int misses;
    int burst_worst;
    int streams;
    string label;
    string pattern;
    string banks;
    $display("%0d bursts of stream starts among fresh misses", bursts);
    plan_state ^= 64'(seed) * 64'h0000_0100_0000_01B3;
    stream_case_begin();
    worst = 0;
    streams = 0;
    for (int b = 0; b < bursts; b++) begin
      label = $sformatf("random burst %0d", b);
      offset = 512 * (b + 1);

      // Plan the starts
      starts = (plan_random(4) != 0) ? 4 : 1 + plan_random(3);
      head_slots.delete();
      head_slots.push_back(plan_random(5));
      for (int k = 1; k < starts; k++) begin
        spacing = (plan_random(4) != 0) ? 1 : 2 + plan_random(2);
        head_slots.push_back(head_slots[k - 1] + spacing);
      end

      // Fill the other slots
      // Nine slots in ten get a fresh miss. Sets alternate parity from miss to miss, so every
      // miss is taken in its slot.
      slot_used.delete();
      slot_lines.delete();
      slot_position.delete();
      head_sets.delete();
      misses = 0;
      next = 0;
      for (int i = 0; i < head_slots[starts - 1] + 12; i++) begin
        slot_position.push_back(misses);
        if (next < starts && i == head_slots[next]) begin
          head_sets.push_back(64 + 2 * next + misses % 2);
          slot_used.push_back(1'b1);
          slot_lines.push_back('0);
          misses++;
          next++;
        end else if (plan_random(10) != 0) begin
          slot_used.push_back(1'b1);
          slot_lines.push_back(make_line(16, offset + 72 + 2 * i + misses % 2));
          misses++;
        end else begin
          slot_used.push_back(1'b0);
          slot_lines.push_back('0);
        end
      end

      // Choose the first entries' banks
      // A stream that starts in slot s meets the log writes of the misses of slots s + 2 on.
      offsets.delete();
      foreach (head_slots[k]) begin
        target = head_slots[k] + 2 + plan_random(3);
        if (plan_random(4) != 0 && target < slot_used.size() && slot_used[target])
          offsets.push_back(slot_position[target] % 16);
        else
          offsets.push_back(plan_random(16));
      end

      // Place the histories
      // The wait lets the last burst's index write-backs drain, since a head of the same set
      // parity right after its last miss may be refused.
      wait_cycles(4);
      place_histories(16, offset, 33, head_sets, offsets, heads, firsts, head_position);
      drain(20);
      foreach (head_slots[k]) slot_lines[head_slots[k]] = heads[k];

      // Find the first miss
      foreach (slot_used[i]) begin
        if (slot_used[i]) begin
          first_miss = slot_lines[i];
          break;
        end
      end

      // Report the plan: H for a head, m for a fresh miss, a dot for an idle cycle
      pattern = "";
      next = 0;
      foreach (slot_used[i]) begin
        if (next < starts && i == head_slots[next]) begin
          pattern = {pattern, "H"};
          next++;
        end else begin
          pattern = {pattern, slot_used[i] ? "m" : "."};
        end
      end
      banks = $sformatf("%0d", offsets[0]);
      for (int k = 1; k < starts; k++) banks = $sformatf("%s %0d", banks, offsets[k]);
      $display("%s: misses %s from position %0d, first entries %s banks after it", label, pattern, head_position,
               banks);

      // Time the streams
      time_schedule(label, slot_used, slot_lines, heads, firsts, latency);
      check_stream_case(label, first_miss, head_position, latency, burst_worst);
      if (burst_worst > worst) worst = burst_worst;
      streams += starts;
    end
    $display("random bursts: worst miss to first prefetch %0d cycles over %0d streams", worst, streams);
    stream_case_end(streams);
  endtask

  // Misses on a schedule over one-entry histories, one slot a cycle
  // In the schedule H is a head, m a fresh miss and a dot an idle cycle. Head k's first entry lies
  // offsets[k] banks after the first miss's log position. Sets follow the parity of the miss count,
  // so every miss is taken in its slot. A design that meets 9 cycles frees every one-entry stream
  // in time for the next hit, so a hit that starts nothing fails too.
  task automatic short_stream_burst(string label, int region, string schedule, int offsets [$], output int worst);
    int head_sets [$];
    logic [41:0] fresh_lines [$];
    logic [41:0] heads [$];
    logic [41:0] firsts [$];
    bit slot_used [$];
    logic [41:0] slot_lines [$];
    int latency [$];
    int head_position;
    int head_set;
    int fresh_set;
    int misses;
    int next_head;
    int next_fresh;
    string banks;

    // Choose the sets
    head_set = 80;
    fresh_set = 112;
    misses = 0;
    for (int i = 0; i < schedule.len(); i++) begin
      if (schedule[i] == "H") begin
        if (head_set % 2 != misses % 2) head_set++;
        head_sets.push_back(head_set);
        head_set++;
      end else if (schedule[i] == "m") begin
        if (fresh_set % 2 != misses % 2) fresh_set++;
        fresh_lines.push_back(make_line(region, 2048 + fresh_set));
        fresh_set++;
      end
      if (schedule[i] != ".") misses++;
    end
    if (head_sets.size() != offsets.size())
      fail($sformatf("%s: %0d heads in the schedule and %0d offsets", label, head_sets.size(), offsets.size()));

    // Place the histories
    place_histories(region, 0, 1, head_sets, offsets, heads, firsts, head_position);
    drain(20);
    banks = $sformatf("%0d", offsets[0]);
    for (int k = 1; k < offsets.size(); k++) banks = $sformatf("%s %0d", banks, offsets[k]);
    $display("%s: misses %s from position %0d, first entries %s banks after it", label, schedule, head_position,
             banks);

    // Fill the slots
    next_head = 0;
    next_fresh = 0;
    for (int i = 0; i < schedule.len(); i++) begin
      slot_used.push_back(schedule[i] != ".");
      if (schedule[i] == "H") begin
        slot_lines.push_back(heads[next_head]);
        next_head++;
      end else if (schedule[i] == "m") begin
        slot_lines.push_back(fresh_lines[next_fresh]);
        next_fresh++;
      end else begin
        slot_lines.push_back('0);
      end
    end

    // Time the streams
    time_schedule(label, slot_used, slot_lines, heads, firsts, latency);
    check_stream_case(label, slot_lines[0], head_position, latency, worst);
  endtask

  task automatic short_streams_placed(string label, int region, string schedule, int offsets [$], output int worst);
    stream_case_begin();
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 1));
    short_stream_burst(label, region, schedule, offsets, worst);
    stream_case_end(offsets.size());
  endtask

  // Five hits, a fresh miss right after them and one three cycles later
  // The first entries lie in the banks of the log writes that follow the starts, two of them in
  // one bank.
  task automatic short_streams_five(output int worst);
    $display("five one-entry streams started while first reads wait");
    short_streams_placed("five short streams", 17, "HHHHHm..m", '{2, 4, 5, 5, 6}, worst);
  endtask

  // Seven hits, then a fresh miss three cycles after the last
  task automatic short_streams_seven(output int worst);
    $display("seven one-entry streams started in consecutive cycles");
    short_streams_placed("seven short streams", 18, "HHHHHHH..m", '{2, 4, 5, 5, 6, 7, 7}, worst);
  endtask

  // Eight hits, then a fresh miss two cycles after the last
  task automatic short_streams_eight(output int worst);
    $display("eight one-entry streams, three first entries in one bank");
    short_streams_placed("eight short streams", 19, "HHHHHHHH.m", '{2, 4, 5, 5, 6, 8, 8, 8}, worst);
  endtask

  // Sixteen hits, each first entry in the bank of one of the three misses after its own
  task automatic short_streams_long_run(output int worst);
    $display("sixteen one-entry streams started in consecutive cycles");
    short_streams_placed("long run of short streams", 20, "HHHHHHHHHHHHHHHH.mm..m",
                         '{2, 3, 3, 4, 7, 7, 8, 8, 10, 12, 13, 13, 14, 0, 0, 0}, worst);
  endtask

  // Draw the schedule of one random burst from its own seed
  // Eight to twelve hits in consecutive cycles are followed by fresh misses that resume after a
  // gap of one or two cycles. Fifteen first entries in sixteen lie in the bank of the second or
  // third miss after their own, whose log write comes while the first read may still wait, and
  // the rest in any bank.
  function automatic void plan_short_burst(int burst_seed, output string schedule, output int offsets [$]);
    int hits;
    plan_state = 64'h2545_F491_4F6C_DD1D ^ (64'(burst_seed) * 64'h0000_0100_0000_01B3);
    schedule = "";
    offsets.delete();
    hits = 8 + plan_random(5);
    for (int k = 0; k < hits; k++) begin
      if (plan_random(16) != 0) offsets.push_back((k + 2 + plan_random(2)) % 16);
      else offsets.push_back(plan_random(16));
      schedule = {schedule, "H"};
    end
    if (plan_random(2) != 0) schedule = {schedule, "m"};
    schedule = {schedule, (plan_random(2) != 0) ? ".." : "."};
    repeat (1 + plan_random(3)) schedule = {schedule, "m"};
  endfunction

  // Random bursts of one-entry-stream hits, each burst in a region of its own
  // Regions 24 to 30 hold up to seven bursts. A burst has at most twelve hits, so no more than
  // twelve first entries in a row share a bank.
  task automatic short_streams_random(int bursts, output int worst);
    string schedule;
    int offsets [$];
    int burst_seed;
    int burst_worst;
    int streams;
    $display("%0d random bursts of one-entry streams", bursts);
    stream_case_begin();
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 1));
    worst = 0;
    streams = 0;
    for (int b = 0; b < bursts; b++) begin
      burst_seed = 100 * seed + b;
      plan_short_burst(burst_seed, schedule, offsets);
      short_stream_burst($sformatf("short random burst %0d", burst_seed), 24 + b, schedule, offsets, burst_worst);
      if (burst_worst > worst) worst = burst_worst;
      streams += offsets.size();
    end
    $display("short random bursts: worst miss to first prefetch %0d cycles over %0d streams", worst, streams);
    stream_case_end(streams);
  endtask

  // Offer the lines back to back, each as soon as miss_ready allows, and time each stream
  task automatic time_offered(string label, logic [41:0] lines [$], logic [41:0] heads [$], logic [41:0] firsts [$],
                              output int latency [$]);
    longint start;
    int hits;
    string taken;
    foreach (firsts[k]) first_offer[firsts[k]] = -1;
    hits = model_hits;
    foreach (lines[i]) log_miss(lines[i]);
    wait_misses();
    start = miss_taken[lines[0]];
    taken = "";
    foreach (lines[i]) taken = $sformatf("%s %0d", taken, miss_taken[lines[i]] - start);
    $display("%s: misses taken in cycles%s after the first", label, taken);
    if (model_hits - hits != heads.size())
      fail($sformatf("%s: %0d of %0d head misses hit the bench index model", label, model_hits - hits, heads.size()));
    wait_first_requests(label, start, heads, firsts, latency);
  endtask

  // Misses offered back to back over placed histories, each as soon as miss_ready allows
  // In the schedule E and O are heads in even and odd index sets, from set 96 and 97 on, and e and
  // o fresh lines in even and odd sets, from set 130 and 131 on. Head k's first entry lies
  // offsets[k] banks after the first miss's log position. Four misses to even sets in a row fill
  // the index write-back buffer, so the miss after them is taken but waits in miss_in.
  task automatic held_start_placed(string label, int region, logic [31:0] control, int count, string schedule,
                                   int offsets [$], output int worst);
    int head_sets [$];
    logic [41:0] heads [$];
    logic [41:0] firsts [$];
    logic [41:0] lines [$];
    int latency [$];
    int head_position;
    int even_set;
    int odd_set;
    int next;
    string banks;
    stream_case_begin();
    reg_write_wait(REG_CONTROL, control);

    // Choose the head sets
    even_set = 96;
    odd_set = 97;
    for (int i = 0; i < schedule.len(); i++) begin
      if (schedule[i] == "E") begin
        head_sets.push_back(even_set);
        even_set += 2;
      end else if (schedule[i] == "O") begin
        head_sets.push_back(odd_set);
        odd_set += 2;
      end
    end

    // Place the histories
    place_histories(region, 0, count, head_sets, offsets, heads, firsts, head_position);
    drain(20);
    banks = $sformatf("%0d", log_bank(last_position(firsts[0]) - head_position));
    for (int k = 1; k < firsts.size(); k++)
      banks = $sformatf("%s %0d", banks, log_bank(last_position(firsts[k]) - head_position));
    $display("%s: misses %s from position %0d, first entries %s banks after it", label, schedule, head_position,
             banks);

    // Offer the misses
    even_set = 130;
    odd_set = 131;
    next = 0;
    for (int i = 0; i < schedule.len(); i++) begin
      if (schedule[i] == "E" || schedule[i] == "O") begin
        lines.push_back(heads[next]);
        next++;
      end else if (schedule[i] == "e") begin
        lines.push_back(make_line(region, 2048 + even_set));
        even_set += 2;
      end else begin
        lines.push_back(make_line(region, 2048 + odd_set));
        odd_set += 2;
      end
    end
    intake_strict = 1'b0;
    time_offered(label, lines, heads, firsts, latency);
    check_stream_case(label, lines[0], head_position, latency, worst);
    stream_case_end(heads.size());
  endtask

  // Four misses to even sets, then a hit whose first entry lies in the bank of the next miss's write
  // CONTROL keeps its reset value and no other stream is active.
  task automatic held_start(output int worst);
    $display("a hit held in miss_in whose first read meets a log write");
    held_start_placed("held hit", 21, CONTROL_RESET, 1, "eeeeEe", '{5}, worst);
  endtask

  // Three long streams replay while the held hit starts
  task automatic held_start_with_streams(output int worst);
    $display("a held hit with three streams replaying");
    held_start_placed("held hit with three streams", 22, CONTROL_RESET, 40, "OOOeeeeEe", '{-1, -1, -1, 8}, worst);
  endtask

  // Two hits among the misses to even sets, whose first reads may still wait when the held hit starts
  task automatic held_start_after_starts(output int worst);
    $display("a held hit after two starts on log write banks");
    held_start_placed("held hit after two starts", 23, CONTROL_RESET, 40, "eeEEEe", '{3, 4, 5}, worst);
  endtask

  task automatic test_latency();
    int fill_worst;
    int miss_worst;
    int case_worst;
    startup();
    measure_fill_to_record(4, 8, fill_worst);
    measure_miss_to_prefetch(3, 9, 4, miss_worst);
    stream_starts_consecutive(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    stream_starts_with_log_writes(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    stream_starts_alternate_writes(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    stream_starts_shared_bank(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    stream_starts_three_waiting(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    stream_starts_random(32, case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    short_streams_five(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    short_streams_seven(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    short_streams_eight(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    short_streams_long_run(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    short_streams_random(7, case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    held_start(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    held_start_with_streams(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    held_start_after_starts(case_worst);
    if (case_worst > miss_worst) miss_worst = case_worst;
    $display("FIGURE fill_to_record_cycles %0d", fill_worst);
    $display("FIGURE miss_to_prefetch_cycles %0d", miss_worst);
    drain();
    check_counters();
  endtask

  task automatic test_idle();
    startup();
    reg_expect(REG_CONTROL, CONTROL_RESET);
    $display("idle with logging on");
    $display("FIGURE idle_start_ns %0.1f", real'(cycle) * period_ns);
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", real'(cycle) * period_ns);
    if (prefetch_count != 0 || record_count != 0) fail("activity while idle");
    check_counters(1'b1, 0);
  endtask

  // Sustained replay at TRACKER_DEPTH 28 and fills of exactly 28 cycles
  // A hit every 90 cycles lands 110 lines further on, inside the running stream, so the merge
  // keeps one stream supplied and the tracker sets the rate. Fresh misses every third cycle add
  // log writes that meet the stream's reads.
  task automatic test_depth28();
    localparam int LINES = 1580;
    localparam int SETS = 400;
    localparam int HIT_SPACING = 90;
    localparam int HIT_STRIDE = 110;
    localparam int WINDOW = 800;
    logic [41:0] lines [$];
    longint first;
    longint window_count;
    int step_count;
    int hit_count;
    int fresh_count;
    real rate;
    if (TRACKER_DEPTH != 28) begin
      fail($sformatf("the depth 28 run needs a bench built with TRACKER_DEPTH 28, not %0d", TRACKER_DEPTH));
      return;
    end
    startup();
    l2_mode = L2_FIXED;
    l2_latency = 28;
    reg_write_wait(REG_CONTEXT, 32'h0000_5A5A);
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b0, REPLAY_LENGTH_MAX));
    intake_strict = 1'b1;

    // Log the history in sets 0 to 399, at most four lines a set
    for (int i = 0; i < LINES; i++) begin
      lines.push_back(make_line(10, (i / SETS) * 512 + i % SETS));
      log_miss(lines[i]);
    end
    wait_misses();
    $display("logged %0d lines in sets 0 to %0d", LINES, SETS - 1);
    wait_cycles(5);
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, REPLAY_LENGTH_MAX));

    // Hit the history every 90 cycles and log a fresh line in sets 400 to 511 every third cycle
    first = -1;
    window_count = 0;
    step_count = 0;
    hit_count = 0;
    fresh_count = 0;
    while (first < 0 || cycle < first + 100 + WINDOW) begin
      if (step_count % HIT_SPACING == 0) begin
        if (hit_count * HIT_STRIDE >= LINES) begin
          fail("history too short for the measurement window");
          break;
        end
        log_miss(lines[hit_count * HIT_STRIDE]);
        hit_count++;
      end
      if (step_count % 3 == 1) begin
        log_miss(make_line(11, (fresh_count / 112) * 512 + 400 + fresh_count % 112));
        fresh_count++;
      end
      tick();
      step_count++;
      if (prefetch_seen) begin
        if (first < 0) first = cycle;
        if (cycle >= first + 100 && cycle < first + 100 + WINDOW) window_count++;
      end
      if (first < 0 && step_count > 500) begin
        fail("no replay");
        break;
      end
    end
    rate = real'(window_count) / real'(WINDOW);
    $display("%0d hits and %0d fresh misses, %0d requests in %0d cycles from cycle %0d", hit_count, fresh_count,
             window_count, WINDOW, first + 100);
    $display("FIGURE depth28_lines_per_cycle %0.3f", rate);
    if (rate < 0.9) fail($sformatf("lines per cycle %0.3f below 0.9 at TRACKER_DEPTH 28", rate));
    drain();
    intake_strict = 1'b0;
    check_counters();
  endtask

  // Random misses from a small pool, random back-pressure, out-of-order fills
  task automatic test_random();
    logic [41:0] pool [$];
    logic [41:0] line;
    logic [31:0] value;
    int length;
    startup();
    l2_mode = L2_RANDOM;
    l2_latency = 1;
    l2_latency_max = 60;
    for (int i = 0; i < 150; i++) pool.push_back(make_line(8, random(1 << 14)));
    for (int i = 0; i < 10; i++) pool.push_back({4'(random(16)), 24'hFFFFFF, 14'(random(1 << 14))});
    for (int i = 0; i < 10; i++) pool.push_back({4'(random(16)), 24'h000000, 14'(random(1 << 14))});
    length = 1 + random(REPLAY_LENGTH_MAX);
    if (random(2) == 0) length = 4 + random(28);
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, length));
    $display("replay length %0d", length);
    stray_percent = 2;
    for (int phase = 0; phase < 6; phase++) begin
      prefetch_ready_percent = 30 + random(71);
      btb_ready_percent = 20 + random(81);
      miss_idle_percent = random(60);
      $display("phase %0d: prefetch_ready %0d%%, btb_ready %0d%%, miss idle %0d%%", phase, prefetch_ready_percent,
               btb_ready_percent, miss_idle_percent);
      for (int c = 0; c < 450; c++) begin
        if (miss_queue.size() < 2) begin
          if (random(100) < 70) line = pool[random(pool.size())];
          else line = make_line(9, random(1 << 18));
          miss_queue.push_back(make_entry(2'(random(4)), line, 4'(random(16)), 16'(random(65536))));
        end
        if (reg_queue.size() == 0 && random(100) < 4) begin
          case (random(4))
            0: void'(post_access(1'b0, REG_STATUS, '0, 1'b0, '0, '0));
            1: void'(post_access(1'b0, REG_CONTROL, '0, 1'b0, '0, '0));
            2: void'(post_access(1'b0, 12'(4 * (3 + random(7))), '0, 1'b0, '0, '0));
            default: void'(post_access(1'b1, REG_CONTEXT, 32'(random64()), 1'b0, '0, '0));
          endcase
        end
        tick();
      end
      if (phase == 2) begin
        length = 1 + random(REPLAY_LENGTH_MAX);
        void'(post_access(1'b1, REG_CONTROL, control_word(1'b1, 1'b1, length), 1'b0, '0, '0));
        $display("replay length %0d", length);
      end
    end
    stray_percent = 0;
    miss_queue.delete();
    miss_offering = 1'b0;
    drain();
    reg_read_wait(REG_CONTROL, value);
    check_counters();
    $display("index hits %0d, requests %0d", model_hits, prefetch_count);
    if (model_hits == 0 || prefetch_count == 0) fail("random traffic made no replay");
  endtask

  // Reset alone in mid-traffic
  task automatic test_reset();
    logic [41:0] run [$];
    logic [41:0] expected [$];
    logic [41:0] first;
    longint prefetches_before;
    startup();
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 64));
    log_run(12, 0, 200, run);
    first = run[0];
    wait_misses();
    log_miss(first);
    wait_misses();

    // Reset with streams running, fills out and some fills held back by the L2
    wait_cycles(25);
    l2_mode = L2_HOLD;
    wait_cycles(6);
    $display("%0d fills held back over the reset", held.size());
    reset_with_offers(12);
    wait_cycles(40);

    // Check the index was cleared
    prefetches_before = prefetch_count;
    log_miss(first);
    wait_misses();
    wait_cycles(40);
    if (prefetch_count != prefetches_before) fail("a line logged before reset hits the index after it");
    if (model_hits != 0) fail("bench index model reports a hit after reset");

    // Check traffic after reset
    expected.delete();
    for (int i = 1; i <= 3; i++) begin
      log_miss(run[i]);
      expected.push_back(run[i]);
    end
    expected.push_back(first);
    wait_misses();
    trace_start();
    log_miss(first);
    wait_misses();
    wait_cycles(60);
    expect_trace("replay after reset", expected);
    drain();
    check_counters(1'b1, 1);
  endtask

  task automatic test_registers();
    logic [41:0] run [$];
    logic [41:0] expected [$];
    logic [31:0] value;
    longint write_cycle;
    longint low;
    longint high;
    longint clear_misses [$];
    int ids [$];
    for (int t = 0; t < 64; t++) tag_owner[t] = -1;
    index_clear();

    // Reset values, read while the index clears
    rst_drive = 1'b0;
    wait_cycles(6);
    rst_drive = 1'b1;
    wait_cycles(3);
    reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_CONTEXT, 32'h0);
    for (int a = 3; a <= 9; a++) reg_expect(12'(4 * a), 32'h0);
    while (!miss_ready) tick();
    reg_expect(REG_STATUS, 32'h0);
    $display("reset values checked");

    // Read and write
    reg_write_wait(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h0000_7F03);
    reg_write_wait(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);
    reg_write_wait(REG_CONTROL, CONTROL_RESET);
    reg_write_wait(REG_CONTEXT, 32'hFFFF_FFFF);
    reg_expect(REG_CONTEXT, 32'h0000_FFFF);
    reg_write_wait(REG_CONTEXT, 32'hA5C3_1234);
    reg_expect(REG_CONTEXT, 32'h0000_1234);
    reg_write_wait(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(12'h001, CONTROL_RESET);
    reg_expect(12'h003, CONTROL_RESET);
    reg_write_wait(12'h006, 32'h0000_0042);
    reg_expect(REG_CONTEXT, 32'h42);
    $display("read and write checked");

    // Unused addresses read zero and ignore writes
    for (int a = 10; a < 1024; a += 37) begin
      reg_write_wait(12'(4 * a), 32'hFFFF_FFFF);
      reg_expect(12'(4 * a), 32'h0);
    end
    reg_write_wait(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'hFFC, 32'h0);
    reg_expect(12'h028, 32'h0);
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_CONTEXT, 32'h42);
    for (int a = 3; a <= 9; a++) reg_expect(12'(4 * a), 32'h0);
    $display("unused addresses checked");

    // Count one stream of three lines
    log_run(13, 0, 3, run);
    log_miss(run[0]);
    wait_misses();
    drain();
    check_counters(1'b1, 1);
    reg_expect(REG_DUPLICATES, 32'h0);
    reg_expect(REG_PREFETCHES, 32'd3);

    // Dropped fills: a free tag, the last tag, and out-of-range tags
    schedule_fill(-1 - 7, cycle + 2);
    schedule_fill(-1 - (TRACKER_DEPTH - 1), cycle + 3);
    schedule_fill(-1 - TRACKER_DEPTH, cycle + 4);
    schedule_fill(-1 - 63, cycle + 5);
    wait_cycles(10);
    reg_expect(REG_DROPPED_FILLS, 32'd4);

    // Clear on write, any value
    for (int a = 3; a <= 9; a++) begin
      reg_write_wait(12'(4 * a), 32'(random64()));
      reg_expect(12'(4 * a), 32'h0);
    end
    expect_drops = 0;
    expect_misses = 0;
    expect_hits = 0;
    expect_prefetches = 0;
    expect_records = 0;
    $display("counters checked");

    // Logging off: misses are taken and dropped
    reg_write_wait(REG_CONTROL, control_word(1'b0, 1'b1, 32));
    log_miss(run[0]);
    log_miss(run[0]);
    wait_misses();
    wait_cycles(40);
    reg_expect(REG_MISSES, 32'h0);
    reg_expect(REG_HITS, 32'h0);
    if (prefetch_count != 3) fail("prefetch with logging off");
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 32));

    // Replay off: hits are counted, no stream starts
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b0, 32));
    log_miss(run[1]);
    wait_misses();
    wait_cycles(40);
    reg_expect(REG_HITS, 32'h1);
    reg_expect(REG_STREAMS, 32'h0);
    if (prefetch_count != 3) fail("prefetch with replay off");

    // Replay length two, then zero
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 2));
    log_run(13, 100, 5, run);
    wait_misses();
    trace_start();
    log_miss(run[0]);
    wait_misses();
    wait_cycles(60);
    expected = '{run[1], run[2]};
    expect_trace("replay length 2", expected);
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 0));
    trace_start();
    log_miss(run[1]);
    wait_misses();
    wait_cycles(60);
    expected.delete();
    expect_trace("replay length 0", expected);
    drain();
    check_counters(1'b1, 1);
    $display("control fields checked");

    // Writes and reads while traffic runs
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, REPLAY_LENGTH_MAX));
    log_run(14, 0, 150, run);
    wait_misses();
    log_miss(run[0]);
    for (int i = 0; i < 60; i++) log_miss(make_line(15, i));
    wait_cycles(20);
    reg_write_wait(REG_CONTEXT, 32'h0000_7777);
    reg_expect(REG_CONTEXT, 32'h7777);
    reg_read_wait(REG_STATUS, value);
    if (value[7:4] == 4'd0) fail("STATUS shows no active stream during replay");
    $display("STATUS during traffic: %h", value);
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 20));
    reg_expect(REG_CONTROL, control_word(1'b1, 1'b1, 20));

    // Clear MISSES while a miss is taken every cycle
    for (int i = 0; i < 60; i++) log_miss(make_line(15, 100 + i));
    for (int i = 0; i < 20; i++) begin
      tick();
      if (miss_valid && miss_ready) clear_misses.push_back(cycle);
    end
    void'(post_access(1'b1, REG_MISSES, 32'hFFFF_FFFF, 1'b0, '0, '0));
    tick();
    write_cycle = cycle;
    if (miss_valid && miss_ready) clear_misses.push_back(cycle);
    while (miss_queue.size() > 0) begin
      tick();
      if (miss_valid && miss_ready) clear_misses.push_back(cycle);
    end
    wait_misses();
    wait_cycles(10);
    reg_read_wait(REG_MISSES, value);
    low = 0;
    high = 0;
    foreach (clear_misses[i]) begin
      if (clear_misses[i] >= write_cycle + 2) low++;
      if (clear_misses[i] >= write_cycle - 2) high++;
    end
    $display("MISSES after a clear in traffic: %0d (bounds %0d to %0d)", value, low, high + 4);
    if (value < low || value > high + 4) fail("MISSES after a clear in traffic out of bounds");
    expect_misses = value;
    drain();
    clear_counters();

    // Back-to-back requests, each acknowledged two cycles later
    ids.push_back(post_access(1'b1, REG_CONTEXT, 32'h1, 1'b0, '0, '0));
    ids.push_back(post_access(1'b0, REG_CONTEXT, '0, 1'b1, 32'h1, 32'hFFFF_FFFF));
    ids.push_back(post_access(1'b1, REG_CONTEXT, 32'h2, 1'b0, '0, '0));
    ids.push_back(post_access(1'b0, REG_CONTEXT, '0, 1'b1, 32'h2, 32'hFFFF_FFFF));
    ids.push_back(post_access(1'b0, REG_CONTROL, '0, 1'b1, control_word(1'b1, 1'b1, 20), 32'hFFFF_FFFF));
    ids.push_back(post_access(1'b1, REG_CONTROL, control_word(1'b1, 1'b1, 33), 1'b0, '0, '0));
    ids.push_back(post_access(1'b0, REG_CONTROL, '0, 1'b1, control_word(1'b1, 1'b1, 33), 32'hFFFF_FFFF));
    ids.push_back(post_access(1'b0, REG_STATUS, '0, 1'b1, 32'h0, 32'hFFFF_FFFF));
    ids.push_back(post_access(1'b0, 12'h400, '0, 1'b1, 32'h0, 32'hFFFF_FFFF));
    ids.push_back(post_access(1'b1, REG_HITS, 32'h0, 1'b0, '0, '0));
    ids.push_back(post_access(1'b0, REG_HITS, '0, 1'b1, 32'h0, 32'hFFFF_FFFF));
    ids.push_back(post_access(1'b1, REG_CONTEXT, 32'hFFFF_0003, 1'b0, '0, '0));
    ids.push_back(post_access(1'b0, REG_CONTEXT, '0, 1'b1, 32'h3, 32'hFFFF_FFFF));
    ids.push_back(post_access(1'b0, REG_MISSES, '0, 1'b1, 32'h0, 32'hFFFF_FFFF));
    wait_access(ids[ids.size() - 1]);
    foreach (ids[i]) if (!reg_acked[ids[i]]) fail($sformatf("back-to-back request %0d not acknowledged", i));
    $display("back-to-back requests checked");
    check_counters();
  endtask

  // Review case 1: ready held high, one transfer per handshake and one line a cycle
  task automatic review_ready();
    logic [41:0] run [$];
    logic [41:0] expected [$];
    longint span;
    $display("review 1: ready held high");
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 40));
    log_run(16, 0, 42, run);
    wait_misses();
    wait_cycles(5);
    expected = run[2:41];
    trace_start();
    log_miss(run[1]);
    wait_misses();
    wait_cycles(120);
    expect_trace("ready held high", expected);
    if (prefetch_trace_cycles.size() == 40) begin
      span = prefetch_trace_cycles[39] - prefetch_trace_cycles[0] + 1;
      $display("40 requests in %0d cycles", span);
      if (span > 42) fail($sformatf("40 requests took %0d cycles with ready held high", span));
    end

    // Replay the same lines again from the entry before them, now that every fill has been taken
    expected = run[1:40];
    trace_start();
    log_miss(run[0]);
    wait_misses();
    wait_cycles(120);
    expect_trace("same lines after their fills", expected);

    // Random ready on both outputs
    prefetch_ready_percent = 50;
    btb_ready_percent = 50;
    log_run(16, 100, 41, run);
    wait_misses();
    expected = run[1:40];
    trace_start();
    log_miss(run[0]);
    wait_misses();
    wait_cycles(300);
    expect_trace("random ready", expected);
    drain();
  endtask

  // Review case 2: L, M, L shortly after reset must not read past the head
  task automatic review_head();
    logic [41:0] expected [$];
    $display("review 2: repeat shortly after reset");
    for (int i = 0; i < 60; i++) log_miss(make_line(17, i));
    wait_misses();
    drain();
    apply_reset(5);
    trace_start();
    log_miss(make_line(18, 0));
    log_miss(make_line(18, 1));
    log_miss(make_line(18, 0));
    wait_misses();
    wait_cycles(100);
    expected = '{make_line(18, 1), make_line(18, 0)};
    expect_trace("L, M, L after reset", expected);
    drain();
    check_counters(1'b1, 1);
  endtask

  // Review case 3: intake rates and back-to-back misses to one set
  task automatic review_intake();
    longint start;
    longint taken;
    longint first_taken;
    longint span;
    real rate;
    int order [$];
    $display("review 3: intake and index read-modify-write");
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 4));
    for (int i = 0; i < 256; i++) log_miss(make_line(19, 1024 + i));
    start = cycle + 1;
    wait_misses();
    rate = 256.0 / real'(cycle - start + 1);
    $display("sequential intake %0.3f misses a cycle", rate);
    if (rate < 0.98) fail($sformatf("sequential intake %0.3f, expected one a cycle", rate));
    for (int i = 0; i < 256; i++) log_miss(make_line(20, i * 512 + random(512)));
    start = cycle + 1;
    wait_misses();
    rate = 256.0 / real'(cycle - start + 1);
    $display("random-set intake %0.3f misses a cycle", rate);
    if (rate < 0.7) fail($sformatf("random-set intake %0.3f, expected about three in four", rate));
    drain();
    check_counters();

    // Five lines of one set back to back, then repeats that hit and one that was evicted
    for (int i = 0; i < 5; i++) log_miss(make_line(21, i * 512 + 7));
    log_miss(make_line(21, 1 * 512 + 7));
    log_miss(make_line(21, 0 * 512 + 7));
    log_miss(make_line(21, 2 * 512 + 7));
    log_miss(make_line(21, 2 * 512 + 7));
    log_miss(make_line(21, 4 * 512 + 7));
    log_miss(make_line(21, 3 * 512 + 7));
    log_miss(make_line(21, 6 * 512 + 7));
    log_miss(make_line(21, 6 * 512 + 7));
    wait_misses();
    drain();
    $display("one set back to back: %0d index hits in the model", model_hits);
    check_counters();

    // Offer seven misses around two write-backs for macro 0, the newer one updated again at once
    // With the older row drained first, the update of set 10 stays in its row and no miss waits.
    log_miss(make_line(30, 8));
    log_miss(make_line(30, 10));
    log_miss(make_line(30, 512 + 10));
    log_miss(make_line(30, 9));
    log_miss(make_line(30, 12));
    log_miss(make_line(30, 11));
    log_miss(make_line(30, 13));
    taken = miss_accepted;
    first_taken = -1;
    while (miss_queue.size() > 0) begin
      tick();
      if (first_taken < 0 && miss_accepted > taken) first_taken = last_miss_cycle;
    end
    span = last_miss_cycle - first_taken + 1;
    $display("seven misses around two macro 0 write-backs taken in %0d cycles", span);
    if (span != 7) fail($sformatf("seven misses around two macro 0 write-backs took %0d cycles, expected 7", span));
    drain();
    check_counters();

    // Lines whose partial tags differ in one bit must not hit each other
    for (int k = 0; k < 17; k++) begin
      log_miss(make_line(21, 9 + 512 * 3) ^ (42'd1 << (9 + k)));
      log_miss(make_line(21, 9 + 512 * 3));
    end
    wait_misses();
    drain();
    check_counters();

    // Random misses over three sets, back to back
    for (int i = 0; i < 400; i++) log_miss(make_line(21, 11 + 2 * random(3) + 512 * random(6)));
    wait_misses();
    drain();
    $display("three sets back to back: %0d index hits in the model", model_hits);
    check_counters();
  endtask

  // Review case 4: reset while gated units are idle with lines outstanding
  task automatic review_idle_reset();
    logic [41:0] run [$];
    logic [41:0] expected [$];
    logic [31:0] status;
    $display("review 4: reset with idle gated units");
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 10));
    log_run(22, 0, 11, run);
    wait_misses();
    l2_mode = L2_HOLD;
    log_miss(run[0]);
    wait_misses();
    wait_cycles(60);
    reg_read_wait(REG_STATUS, status);
    if (held.size() != 10 || status[13:8] != 6'd10)
      fail($sformatf("%0d lines outstanding, STATUS shows %0d tracker entries; expected 10", held.size(), status[13:8]));
    rst_drive = 1'b0;
    wait_cycles(4);
    rst_drive = 1'b1;
    wait_cycles(10);
    release_held(cycle + 1);
    l2_mode = L2_FIXED;
    while (!miss_ready) tick();
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_DROPPED_FILLS, 32'd10);
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 10));
    log_run(22, 0, 11, run);
    wait_misses();
    expected = run[1:10];
    trace_start();
    log_miss(run[0]);
    wait_misses();
    wait_cycles(60);
    expect_trace("same lines after reset", expected);
    drain();
  endtask

  // Review case 5: stray and out-of-range fill tags
  task automatic review_stray();
    logic [41:0] run [$];
    $display("review 5: stray and out-of-range fill tags");
    clear_counters();
    schedule_fill(-1 - 0, cycle + 2);
    schedule_fill(-1 - 5, cycle + 3);
    schedule_fill(-1 - (TRACKER_DEPTH - 1), cycle + 4);
    schedule_fill(-1 - TRACKER_DEPTH, cycle + 5);
    schedule_fill(-1 - 47, cycle + 6);
    schedule_fill(-1 - 63, cycle + 7);
    if (requests.size() > 0) schedule_fill(-1 - int'(requests[requests.size() - 1].tag), cycle + 8);
    wait_cycles(12);
    reg_expect(REG_DROPPED_FILLS, 32'(expect_drops));
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 60));
    log_run(23, 0, 61, run);
    wait_misses();
    stray_percent = 10;
    log_miss(run[0]);
    wait_misses();
    wait_cycles(150);
    stray_percent = 0;
    drain();
    check_counters();
  endtask

  // Review case 8: transfers at both reset edges, then traffic
  task automatic review_reset_edges();
    logic [41:0] run [$];
    $display("review 8: transfers at both reset edges");
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 40));
    log_run(24, 0, 60, run);
    wait_misses();
    log_miss(run[0]);
    wait_misses();
    wait_cycles(20);
    reset_with_offers(9);
    wait_cycles(30);
    log_run(24, 0, 20, run);
    log_miss(run[0]);
    wait_misses();
    drain();
    check_counters(1'b1, 1);
  endtask

  // Review case 9: a hit inside a stalled stream whose end lies two entries behind the head
  // Round k holds streams 0 to k-1 busy on short runs, so stream k takes the case.
  task automatic review_extend();
    logic [41:0] run [$];
    logic [41:0] later;
    logic [41:0] line;
    logic [31:0] status;
    bit requested [logic [41:0]];
    int first;
    $display("review 9: merge into a stream that ends just behind the head");
    for (int k = 0; k < 4; k++) begin
      first = 1000 * (k + 1);

      // Log k blocking runs of nine lines, then the target run of ten
      for (int j = 0; j < k; j++) begin
        for (int i = 0; i < 9; i++) log_miss(make_line(26, first + 100 * j + i));
      end
      log_run(26, first + 500, 10, run);
      later = make_line(26, first + 600);
      wait_misses();
      wait_cycles(5);

      // Start the blocking streams with eight entries each, more than a stalled channel lets them read
      prefetch_ready_percent = 0;
      trace_start();
      reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 8));
      for (int j = 0; j < k; j++) begin
        log_miss(make_line(26, first + 100 * j));
        wait_misses();
        wait_cycles(3);
      end

      // Start the target stream clamped at the head, log one new line, then hit run[5 + k]
      // That hit leaves seven entries to the head against five to the stream's end, so the
      // merge must move the end out to the head and the new line is replayed.
      reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 32));
      log_miss(run[0]);
      wait_misses();
      wait_cycles(10);
      log_miss(later);
      wait_misses();
      wait_cycles(5);
      log_miss(run[5 + k]);
      wait_misses();
      wait_cycles(10);
      reg_read_wait(REG_STATUS, status);
      if (status[7:4] != 4'((1 << (k + 1)) - 1))
        fail($sformatf("STATUS shows active streams %b before the release, expected %b", status[7:4],
                       4'((1 << (k + 1)) - 1)));

      // Release the channel and check the target stream's lines
      drain();
      trace_prefetches = 1'b0;
      requested.delete();
      foreach (prefetch_trace[i]) requested[prefetch_trace[i]] = 1'b1;
      // Entries between the target stream's pointer and the merged start may be skipped
      for (int i = 0; i < 10; i++) begin
        if ((i == 0 || i >= 5 + k) && !requested.exists(run[i]))
          fail($sformatf("round %0d: target line %h was not replayed", k, run[i]));
      end
      if (!requested.exists(later))
        fail($sformatf("round %0d: line %h logged after stream %0d started was not replayed", k, later, k));
      for (int j = 0; j < k; j++) begin
        for (int i = 0; i < 9; i++) begin
          line = make_line(26, first + 100 * j + i);
          if (!requested.exists(line)) fail($sformatf("round %0d: blocking line %h was not replayed", k, line));
        end
      end
      $display("round %0d: %0d lines replayed over %0d streams", k, prefetch_trace.size(), k + 1);
    end
    check_counters();
  endtask

  // Review case 10: with four streams active, a hit far ahead of the last stream's pointer
  task automatic review_skip();
    logic [41:0] expected [$];
    bit requested [logic [41:0]];
    logic [31:0] status;
    logic [41:0] line;
    $display("review 10: merge moves the fourth stream's pointer forward");
    clear_counters();
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 40));
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 41; i++) log_miss(make_line(29, 100 * k + i));
    end
    wait_misses();
    wait_cycles(5);

    // Start four streams over disjoint runs while the prefetch channel is stalled
    prefetch_ready_percent = 0;
    trace_start();
    for (int k = 0; k < 4; k++) begin
      log_miss(make_line(29, 100 * k));
      wait_misses();
      wait_cycles(3);
    end

    // Hit entry 20 of the last run: only stream 3 covers its start entry 21
    // With the channel stalled no more than six entries have been read, two in the prefetch
    // skid and four in the candidate queue, so stream 3 must skip entries 7 to 20.
    log_miss(make_line(29, 320));
    wait_misses();
    wait_cycles(10);
    reg_read_wait(REG_STATUS, status);
    if (status[7:4] != 4'b1111) fail($sformatf("STATUS shows active streams %b before the release, expected 1111", status[7:4]));
    drain();
    trace_prefetches = 1'b0;
    foreach (prefetch_trace[i]) requested[prefetch_trace[i]] = 1'b1;
    $display("%0d lines requested by four streams and a merge", prefetch_trace.size());
    for (int i = 7; i < 20; i++) begin
      line = make_line(29, 300 + i);
      if (requested.exists(line)) fail($sformatf("line %h behind the merged start entry was replayed", line));
    end
    for (int i = 21; i < 41; i++) begin
      line = make_line(29, 300 + i);
      if (!requested.exists(line)) fail($sformatf("line %h after the merged start entry was not replayed", line));
    end
    for (int k = 0; k < 4; k++) begin
      line = make_line(29, 100 * k);
      if (!requested.exists(line)) fail($sformatf("trigger line %h logged before the merge was not replayed", line));
    end
    check_counters(1'b1, 4);
  endtask

  task automatic test_review();
    int worst;
    startup();
    review_ready();
    review_head();
    review_intake();
    review_idle_reset();
    review_stray();
    $display("review 6: miss to prefetch with three streams replaying");
    measure_miss_to_prefetch(2, 9, 25, worst);
    drain();
    $display("review 7: fill to record through the bypass");
    measure_fill_to_record(2, 6, worst);
    drain();
    review_reset_edges();
    review_extend();
    review_skip();
  endtask

  // Predecode vectors replayed from the log
  task automatic test_vectors();
    logic [41:0] trigger;
    logic [63:0] entry;
    int handle;
    int missing;
    bit seen [logic [41:0]];
    startup();
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", vector_file));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i < 64; i++) vectors[i] = '0;
    $readmemh(vector_file, vectors);
    trigger = make_line(26, 0);
    for (int i = 0; i < 64; i++) begin
      entry = vectors[i][63:0];
      if (seen.exists(entry_line(entry)) || entry_line(entry) == trigger)
        fail($sformatf("vector %0d repeats line %h", i, entry_line(entry)));
      seen[entry_line(entry)] = 1'b1;
      if (predecode(vectors[i][575:64], entry) != vectors[i][767:576])
        fail($sformatf("vector %0d: file gives branches %h, the specification's rules give %h", i,
                       vectors[i][767:576], predecode(vectors[i][575:64], entry)));
      vector_branches[entry] = vectors[i][767:576];
      line_data[entry_line(entry)] = vectors[i][575:64];
    end
    $display("read 64 vectors from %s", vector_file);
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, 64));
    log_miss(trigger);
    for (int i = 0; i < 64; i++) miss_queue.push_back(vectors[i][63:0]);
    wait_misses();
    wait_cycles(5);
    log_miss(trigger);
    wait_misses();
    drain();
    missing = 0;
    for (int i = 0; i < 64; i++) if (!vector_checked.exists(vectors[i][63:0])) missing++;
    if (missing != 0) fail($sformatf("%0d vectors got no record", missing));
    $display("%0d of 64 vector records checked", 64 - missing);
    check_counters();
  endtask

  // Misses on A, B, C, D in consecutive cycles over a logged A B C D E ...
  task automatic test_overlap();
    logic [41:0] run [$];
    int first_position;
    int begin_at;
    real rate;
    longint span;
    startup();
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, REPLAY_LENGTH_MAX));
    for (int i = 0; i < 20; i++) log_miss(make_line(27, i));
    log_run(28, 0, 200, run);
    wait_misses();
    wait_cycles(5);
    trace_start();
    for (int i = 0; i < 4; i++) log_miss(run[i]);
    wait_misses();
    wait_cycles(250);
    trace_prefetches = 1'b0;
    if (model_hits != 4) fail($sformatf("%0d of the four misses hit the bench index model", model_hits));
    begin_at = -1;
    for (int i = 1; i <= 4; i++) if (prefetch_trace.size() > 0 && prefetch_trace[0] == run[i]) begin_at = i;
    if (begin_at < 0) fail("overlapping replay does not start at B, C, D or E");
    else begin
      $display("replay from position %0d to %0d of the run", begin_at, begin_at + prefetch_trace.size() - 1);
      if (begin_at + prefetch_trace.size() - 1 != 3 + REPLAY_LENGTH_MAX)
        fail($sformatf("replay ends at run position %0d, expected %0d", begin_at + prefetch_trace.size() - 1,
                       3 + REPLAY_LENGTH_MAX));
      foreach (prefetch_trace[i]) begin
        if (begin_at + i < run.size() && prefetch_trace[i] != run[begin_at + i]) begin
          fail($sformatf("overlapping replay: prefetch %0d is %h, expected %h", i, prefetch_trace[i], run[begin_at + i]));
          break;
        end
      end
      span = prefetch_trace_cycles[prefetch_trace_cycles.size() - 1] - prefetch_trace_cycles[0] + 1;
      rate = real'(prefetch_trace.size()) / real'(span);
      $display("%0d lines in %0d cycles, %0.3f lines a cycle", prefetch_trace.size(), span, rate);
      if (rate < 0.9) fail($sformatf("overlapping replay at %0.3f lines a cycle", rate));
    end
    drain();
    check_counters(1'b1, 1);
  endtask

  // A stalled stream lapped by the log head
  task automatic test_lap();
    logic [41:0] run [$];
    logic [31:0] status;
    int hits;
    startup();
    window_grace = 1 << 20;
    reg_write_wait(REG_CONTROL, control_word(1'b1, 1'b1, REPLAY_LENGTH_MAX));

    // A stalled stream survives a head that passes half a log ahead of it
    log_run(28, 0, 150, run);
    wait_misses();
    prefetch_ready_percent = 0;
    trace_start();
    log_miss(run[0]);
    wait_misses();
    wait_cycles(30);
    for (int i = 0; i < LOG_ENTRIES / 2 + 100; i++) log_miss(make_line(27, i));
    wait_misses();
    reg_read_wait(REG_STATUS, status);
    if (status[7:4] == 4'd0) fail("stream ended before the head reached it");
    prefetch_ready_percent = 100;
    wait_cycles(200);
    expect_trace("stalled stream, head half a log ahead", run[1:REPLAY_LENGTH_MAX]);
    drain();

    // Then one that the head laps
    log_run(29, 0, 150, run);
    wait_misses();
    prefetch_ready_percent = 0;
    trace_start();
    log_miss(run[0]);
    wait_misses();
    wait_cycles(30);
    reg_read_wait(REG_STATUS, status);
    if (status[7:4] == 4'd0) fail("no active stream while the prefetch channel is stalled");
    hits = model_hits;
    for (int i = 0; i < LOG_ENTRIES + 100; i++) log_miss(make_line(30, i));
    wait_misses();
    if (model_hits != hits) fail("lapping misses hit the bench index model");
    wait_cycles(10);
    reg_read_wait(REG_STATUS, status);
    if (status[7:4] != 4'd0) fail($sformatf("stream still active (%b) after the head lapped it", status[7:4]));
    prefetch_ready_percent = 100;
    wait_cycles(200);
    trace_prefetches = 1'b0;
    $display("%0d lines released after the lap", prefetch_trace.size());
    if (prefetch_trace.size() == 0 || prefetch_trace.size() > 16)
      fail($sformatf("%0d lines released after the lap", prefetch_trace.size()));
    foreach (prefetch_trace[i]) begin
      if (prefetch_trace[i] != run[i + 1]) begin
        fail($sformatf("after the lap: prefetch %0d is %h, expected %h", i, prefetch_trace[i], run[i + 1]));
        break;
      end
    end
    drain();
    check_counters(1'b1, 2);
  endtask

  // Clock, watchdog and run selection

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  end

  // Read the run options once; true when the named test was asked for
  bit options_read = 1'b0;

  function automatic bit selected(string name);
    if (!options_read) begin
      options_read = 1'b1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("vectors=%s", vector_file));
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      for (int t = 0; t < 64; t++) tag_owner[t] = -1;
      $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    end
    return test_name == name;
  endfunction

  // Each test has its own process, which keeps the simulator's generated code small
  initial if (selected("workload")) begin
    cycle_limit = 9000;
    test_workload();
    finish_run();
  end

  initial if (selected("latency")) begin
    cycle_limit = 24000;
    test_latency();
    finish_run();
  end

  initial if (selected("idle")) begin
    cycle_limit = 4000;
    test_idle();
    finish_run();
  end

  initial if (selected("depth28")) begin
    cycle_limit = 5000;
    test_depth28();
    finish_run();
  end

  initial if (selected("random")) begin
    cycle_limit = 6000;
    test_random();
    finish_run();
  end

  initial if (selected("reset")) begin
    cycle_limit = 3000;
    test_reset();
    finish_run();
  end

  initial if (selected("registers")) begin
    cycle_limit = 5000;
    test_registers();
    finish_run();
  end

  initial if (selected("review")) begin
    cycle_limit = 10000;
    test_review();
    finish_run();
  end

  initial if (selected("vectors")) begin
    cycle_limit = 3000;
    test_vectors();
    finish_run();
  end

  initial if (selected("overlap")) begin
    cycle_limit = 3000;
    test_overlap();
    finish_run();
  end

  initial if (selected("lap")) begin
    cycle_limit = 10000;
    test_lap();
    finish_run();
  end

  initial begin
    #1;
    if (!selected(test_name) || !(test_name inside {"workload", "latency", "idle", "depth28", "random", "reset",
                                                   "registers", "review", "vectors", "overlap", "lap"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Watchdog against a hang outside the cycle loop
  initial begin
    #1;
    #(period_ns * real'(cycle_limit + 1000));
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
