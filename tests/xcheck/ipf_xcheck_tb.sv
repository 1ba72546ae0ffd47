// Four-state reset and idle check

`timescale 1ns/1ps

module ipf_xcheck_tb;

  localparam real PERIOD = 1.111;
  localparam int POWER_ON_CYCLES = 3;
  localparam int RESET_CYCLES = 6;
  localparam int CLEAR_TIMEOUT = 400;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int FILL_LATENCY = 20;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_CONTEXT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_RECORDS = 12'h024;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         miss_valid = 1'b0;
  logic         miss_ready;
  logic [1:0]   miss_kind = 2'd0;
  logic [41:0]  miss_line = 42'd0;
  logic [3:0]   miss_slot = 4'd0;
  logic [15:0]  miss_context = 16'd0;
  logic         btb_valid;
  logic         btb_ready = 1'b1;
  logic [255:0] btb_record;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_tag = 6'd0;
  logic [511:0] fill_data = 512'd0;
  logic         prefetch_valid;
  logic         prefetch_ready = 1'b1;
  logic [41:0]  prefetch_line;
  logic [5:0]   prefetch_tag;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = 12'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  ipf dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // Count cycles from the first edge
  int cycle = -1;
  int reset_cycle = 1 << 30;
  int errors = 0;
  int prefetches = 0;
  int records = 0;
  int acks = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Replace the word after each macro write
  // The kit's fakeram models OR a write into the old word, so a word written after power-on
  // would stay unknown. Each word written is set to the write data at the next falling edge,
  // which gives the macro's real behaviour without editing the model.
  for (genvar b = 0; b < 16; b++) begin : log_write
    logic       pending = 1'b0;
    logic [7:0] address;
    logic [63:0] data;

    always @(posedge dut.miss_log.banks[b].bank.ram.clk) begin
      pending = dut.miss_log.banks[b].bank.ram.ce_in === 1'b1 && dut.miss_log.banks[b].bank.ram.we_in === 1'b1 && ^dut.miss_log.banks[b].bank.ram.addr_in !== 1'bx;
      address = dut.miss_log.banks[b].bank.ram.addr_in;
      data = dut.miss_log.banks[b].bank.ram.wd_in;
    end

    always @(negedge clk) begin
      if (pending)
        dut.miss_log.banks[b].bank.ram.mem[address] = data;
      pending = 1'b0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : index_write
    logic         pending = 1'b0;
    logic [7:0]   address;
    logic [127:0] data;

    always @(posedge dut.miss_index.banks[b].bank.ram.clk) begin
      pending = dut.miss_index.banks[b].bank.ram.ce_in === 1'b1 && dut.miss_index.banks[b].bank.ram.we_in === 1'b1 && ^dut.miss_index.banks[b].bank.ram.addr_in !== 1'bx;
      address = dut.miss_index.banks[b].bank.ram.addr_in;
      data = dut.miss_index.banks[b].bank.ram.wd_in;
    end

    always @(negedge clk) begin
      if (pending)
        dut.miss_index.banks[b].bank.ram.mem[address] = data;
      pending = 1'b0;
    end
  end

  // Watch every unit clock gate
  // Icarus takes a rise from 0 to X on a gated clock as a rising edge, so a gate with an
  // unknown enable still resets its flops in simulation. An unknown gated clock is therefore
  // reported as it stands. Gates behind port handshake flops must be known from cycle 2,
  // the others from cycle 3, once the registered reset has reached their enables.
  localparam int GATES = 24;

  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_port;
  string            gate_name [GATES];

  assign gate_clock = {
    dut.registers.field_gate.gated_clk,
    dut.miss_in.capture_gate.gated_clk,
    dut.registers.unit_gate.gated_clk,
    dut.record_release.gate.gated_clk,
    dut.tracker.gate.gated_clk,
    dut.reorder.gate.gated_clk,
    dut.predecoder.gate.gated_clk,
    dut.fill_capture.group[7].gate.gated_clk,
    dut.fill_capture.group[6].gate.gated_clk,
    dut.fill_capture.group[5].gate.gated_clk,
    dut.fill_capture.group[4].gate.gated_clk,
    dut.fill_capture.group[3].gate.gated_clk,
    dut.fill_capture.group[2].gate.gated_clk,
    dut.fill_capture.group[1].gate.gated_clk,
    dut.fill_capture.group[0].gate.gated_clk,
    dut.replay.stream_gates[3].stream_gate.gated_clk,
    dut.replay.stream_gates[2].stream_gate.gated_clk,
    dut.replay.stream_gates[1].stream_gate.gated_clk,
    dut.replay.stream_gates[0].stream_gate.gated_clk,
    dut.replay.replay_gate.gated_clk,
    dut.miss_log.log_gate.gated_clk,
    dut.miss_index.index_gate.gated_clk,
    dut.logger.logger_gate.gated_clk,
    dut.miss_in.hold_gate.gated_clk
  };

  assign gate_port = 24'b111 << 19;

  initial begin
    gate_name = '{"miss_in.hold_gate", "logger.logger_gate", "miss_index.index_gate", "miss_log.log_gate",
                  "replay.replay_gate", "replay.stream_gates[0]", "replay.stream_gates[1]",
                  "replay.stream_gates[2]", "replay.stream_gates[3]", "fill_capture.group[0]",
                  "fill_capture.group[1]", "fill_capture.group[2]", "fill_capture.group[3]",
                  "fill_capture.group[4]", "fill_capture.group[5]", "fill_capture.group[6]",
                  "fill_capture.group[7]", "predecoder.gate", "reorder.gate", "tracker.gate",
                  "record_release.gate", "registers.unit_gate", "miss_in.capture_gate",
                  "registers.field_gate"};
  end

  // Read every gate's enable inside the design
  // A gate held open while the block is idle changes power alone and no port shows it, so the
  // enables are read by hierarchical reference. The sign-off testbench may not do this.
  logic [GATES-1:0] gate_enable;

  assign gate_enable = {
    dut.registers.field_gate.enable,
    dut.miss_in.capture_gate.enable,
    dut.registers.unit_gate.enable,
    dut.record_release.gate.enable,
    dut.tracker.gate.enable,
    dut.reorder.gate.enable,
    dut.predecoder.gate.enable,
    dut.fill_capture.group[7].gate.enable,
    dut.fill_capture.group[6].gate.enable,
    dut.fill_capture.group[5].gate.enable,
    dut.fill_capture.group[4].gate.enable,
    dut.fill_capture.group[3].gate.enable,
    dut.fill_capture.group[2].gate.enable,
    dut.fill_capture.group[1].gate.enable,
    dut.fill_capture.group[0].gate.enable,
    dut.replay.stream_gates[3].stream_gate.enable,
    dut.replay.stream_gates[2].stream_gate.enable,
    dut.replay.stream_gates[1].stream_gate.enable,
    dut.replay.stream_gates[0].stream_gate.enable,
    dut.replay.replay_gate.enable,
    dut.miss_log.log_gate.enable,
    dut.miss_index.index_gate.enable,
    dut.logger.logger_gate.enable,
    dut.miss_in.hold_gate.enable
  };

  // Count idle cycles with each gate open
  logic idle_watch = 1'b0;
  int   idle_samples = 0;
  int   idle_open [GATES];
  int   idle_first [GATES];

  initial
    foreach (idle_open[g]) begin
      idle_open[g] = 0;
      idle_first[g] = -1;
    end

  always @(posedge clk) begin
    #(PERIOD / 4);
    if (idle_watch) begin
      idle_samples++;
      for (int g = 0; g < GATES; g++) begin
        if (gate_enable[g] !== 1'b0) begin
          if (idle_open[g] == 0)
            idle_first[g] = cycle - reset_cycle;
          idle_open[g]++;
        end
      end
    end
  end

  // Track the address behind each acknowledge
  logic [11:0] address_q [2];
  logic [11:0] ack_address;

  always @(posedge clk) begin
    address_q[0] <= reg_addr;
    address_q[1] <= address_q[0];
  end

  assign ack_address = address_q[1];

  task automatic report(input string what);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("xcheck: UNKNOWN %s in cycle %0d after rst_n fell", what, cycle - reset_cycle);
  endtask

  // Sample a quarter period after each rising edge
  // Reductions with XOR are used because $isunknown misreports here.
  always @(posedge clk) begin
    #(PERIOD / 4);
    if (cycle - reset_cycle >= 2) begin
      for (int g = 0; g < GATES; g++) begin
        if (gate_clock[g] === 1'bx || gate_clock[g] === 1'bz) begin
          if (gate_port[g] || cycle - reset_cycle >= 3)
            report($sformatf("clock of %s", gate_name[g]));
        end
      end

      if (^miss_ready === 1'bx)
        report("miss_ready");
      if (^prefetch_valid === 1'bx)
        report("prefetch_valid");
      if (^btb_valid === 1'bx)
        report("btb_valid");
      if (^reg_ack === 1'bx)
        report("reg_ack");

      if (prefetch_valid === 1'b1 && ^prefetch_line === 1'bx)
        report("prefetch_line with prefetch_valid");
      if (prefetch_valid === 1'b1 && ^prefetch_tag === 1'bx)
        report("prefetch_tag with prefetch_valid");
      if (btb_valid === 1'b1 && ^btb_record === 1'bx)
        report("btb_record with btb_valid");
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        report($sformatf("reg_rdata with reg_ack (address 0x%03h)", ack_address));
    end
  end

  // Count transfers at the edge that makes them
  always @(posedge clk) begin
    if (reg_ack === 1'b1)
      acks++;
    if (prefetch_valid === 1'b1 && prefetch_ready)
      prefetches++;
    if (btb_valid === 1'b1 && btb_ready)
      records++;
  end

  // Answer each prefetch with a fill after a fixed latency
  // The line holds a call, a backward branch and a jump among no-ops, so records carry branches.
  int         fill_due [$];
  logic [5:0] fill_tags [$];

  always @(posedge clk) begin
    if (prefetch_valid === 1'b1 && prefetch_ready) begin
      fill_due.push_back(cycle + FILL_LATENCY);
      fill_tags.push_back(prefetch_tag);
    end
  end

  function automatic logic [511:0] fill_line(input logic [5:0] tag);
    logic [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = 32'h0000_0013;
    line[32*2 +: 32] = 32'h0400_00ef;
    line[32*5 +: 32] = 32'hfe00_0ce3;
    line[32*(9 + tag[1:0]) +: 32] = 32'hf01f_f06f;
    return line;
  endfunction

  always @(negedge clk) begin
    if (fill_due.size() > 0 && fill_due[0] <= cycle) begin
      fill_valid <= 1'b1;
      fill_tag <= fill_tags[0];
      fill_data <= fill_line(fill_tags[0]);
      void'(fill_due.pop_front());
      void'(fill_tags.pop_front());
    end else begin
      fill_valid <= 1'b0;
    end
  end

  // Stall both outputs now and then
  always @(negedge clk) begin
    prefetch_ready <= cycle % 7 != 3;
    btb_ready <= cycle % 5 != 1;
  end

  // Drive one register read
  task automatic read_register(input logic [11:0] address);
    @(negedge clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    @(negedge clk);
    reg_req <= 1'b0;
  endtask

  // Offer one miss and wait for its handshake
  task automatic send_miss(input logic [41:0] line, input logic [3:0] slot);
    @(negedge clk);
    miss_valid <= 1'b1;
    miss_kind <= 2'b11;
    miss_line <= line;
    miss_slot <= slot;
    miss_context <= 16'h5a5a;
    do @(posedge clk); while (miss_ready !== 1'b1);
    @(negedge clk);
    miss_valid <= 1'b0;
  endtask

  // Give up on a run that hangs
  initial begin
    #(PERIOD * 2000);
    $display("xcheck: watchdog expired in cycle %0d", cycle);
    $display("XCHECK FAIL watchdog");
    $finish;
  end

  initial begin
    int wait_cycles;
    int idle_gates = 0;
    logic [41:0] base;

    // Power on with every register unknown
    $display("xcheck: power-on, %0d cycles with rst_n high", POWER_ON_CYCLES);
    repeat (POWER_ON_CYCLES) @(negedge clk);

    // Hold reset with quiet inputs
    rst_n <= 1'b0;
    reset_cycle = cycle;
    $display("xcheck: rst_n low in cycle 0 for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    $display("xcheck: rst_n high in cycle %0d", cycle - reset_cycle);

    // Read the registers around the end of reset
    read_register(ADDRESS_CONTROL);
    read_register(ADDRESS_CONTEXT);
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_RECORDS);
    read_register(ADDRESS_STATUS);

    // Wait for the index clear
    wait_cycles = 0;
    while (miss_ready !== 1'b1 && wait_cycles < CLEAR_TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (miss_ready !== 1'b1) begin
      $display("xcheck: miss_ready still low %0d cycles after reset", CLEAR_TIMEOUT);
      $display("XCHECK FAIL no intake");
      $finish;
    end
    $display("xcheck: miss_ready high in cycle %0d", cycle - reset_cycle);

    // Stay idle with every gate shut
    // No port carries traffic, and logging is enabled from reset, which is the idle case of the
    // power target.
    $display("xcheck: idle from cycle %0d for %0d cycles", cycle - reset_cycle, IDLE_CYCLES);
    idle_watch = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    idle_watch = 1'b0;
    for (int g = 0; g < GATES; g++) begin
      if (idle_open[g] > 0) begin
        idle_gates++;
        $display("xcheck: IDLE %s open in %0d of %0d idle cycles, first in cycle %0d", gate_name[g],
                 idle_open[g], idle_samples, idle_first[g]);
      end
    end
    if (idle_samples < IDLE_CYCLES) begin
      $display("xcheck: only %0d idle cycles sampled", idle_samples);
      $display("XCHECK FAIL idle phase not sampled");
      $finish;
    end
    $display("xcheck: %0d of %0d unit gates shut through %0d idle cycles", GATES - idle_gates, GATES,
             idle_samples);

    // Log twelve misses, then repeat two of them for index hits
    base = 42'h0123_4567_000;
    for (int i = 0; i < 12; i++)
      send_miss(base + 42'(i), 4'(i));
    send_miss(base, 4'd0);
    repeat (4) @(negedge clk);
    send_miss(base + 42'd5, 4'd3);
    $display("xcheck: 14 misses sent by cycle %0d", cycle - reset_cycle);

    // Let prefetches, fills and records run with register reads
    for (int i = 0; i < TRAFFIC_CYCLES / 20; i++) begin
      read_register(12'(4 * (i % 10)));
      repeat (18) @(negedge clk);
    end
    read_register(ADDRESS_STATUS);
    repeat (8) @(negedge clk);

    $display("xcheck: %0d prefetches, %0d records, %0d register acknowledges", prefetches, records, acks);
    if (prefetches == 0 || records == 0 || acks == 0) begin
      $display("XCHECK FAIL no traffic");
      $finish;
    end
    if (idle_gates > 0)
      $display("XCHECK FAIL %0d of %0d unit gates open while idle", idle_gates, GATES);
    if (errors > 0)
      $display("XCHECK FAIL %0d unknowns in %0d cycles", errors, cycle - reset_cycle);
    if (idle_gates > 0 || errors > 0)
      $finish;
    $display("XCHECK PASS %0d cycles", cycle - reset_cycle);
    $finish;
  end

endmodule
