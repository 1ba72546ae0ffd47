// Voltri-IPF testbench definitions

package ipf_tb_pkg;

  // Must equal the design's TRACKER_DEPTH, which may be set anywhere from 28 to 48
  // Defining IPF_TB_TRACKER_DEPTH sets the depth of the bench and of the design together.
  // Without it the design is built with its own default and no parameter is overridden.
`ifdef IPF_TB_TRACKER_DEPTH
  localparam int TRACKER_DEPTH = `IPF_TB_TRACKER_DEPTH;
`else
  localparam int TRACKER_DEPTH = 48;
`endif

  localparam int LOG_ENTRIES = 4096;
  localparam int INDEX_SETS = 512;
  localparam int INDEX_WAYS = 4;
  localparam int REPLAY_LENGTH_MAX = 127;
  localparam int FILL_LATENCY = 28;

  // Register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_CONTEXT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DROPPED_FILLS = 12'h00C;
  localparam logic [11:0] REG_MISSES = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;
  localparam logic [11:0] REG_STREAMS = 12'h018;
  localparam logic [11:0] REG_PREFETCHES = 12'h01C;
  localparam logic [11:0] REG_DUPLICATES = 12'h020;
  localparam logic [11:0] REG_RECORDS = 12'h024;

  localparam logic [31:0] CONTROL_MASK = 32'h0000_7F03;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_2003;
  localparam logic [31:0] CONTEXT_MASK = 32'h0000_FFFF;

  // Branch types in a record
  localparam logic [1:0] BRANCH_NONE = 2'd0;
  localparam logic [1:0] BRANCH_CONDITIONAL = 2'd1;
  localparam logic [1:0] BRANCH_JUMP = 2'd2;
  localparam logic [1:0] BRANCH_CALL = 2'd3;

  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;

  function automatic logic [63:0] make_entry(logic [1:0] kind, logic [41:0] line, logic [3:0] slot,
                                             logic [15:0] context_id);
    return {kind, line, slot, context_id};
  endfunction

  function automatic logic [41:0] entry_line(logic [63:0] entry);
    return entry[61:20];
  endfunction

  function automatic logic [3:0] entry_slot(logic [63:0] entry);
    return entry[19:16];
  endfunction

  // Lines of region k never alias in the index with lines of another region while index < 2**20
  function automatic logic [41:0] make_line(int region, int index);
    logic [15:0] upper;
    upper = 16'(region << 11);
    return {upper, 26'(index)};
  endfunction

  function automatic logic [31:0] control_word(bit log_enable, bit replay_enable, int replay_length);
    logic [6:0] length;
    length = 7'(replay_length);
    return {17'd0, length, 6'd0, replay_enable, log_enable};
  endfunction

  function automatic int index_set(logic [41:0] line);
    return int'(line[8:0]);
  endfunction

  function automatic logic [16:0] index_tag(logic [41:0] line);
    return line[25:9] ^ {1'b0, line[41:26]};
  endfunction

  // Predecode one fill for the logged entry: {branch 3, branch 2, branch 1, branch 0}
  function automatic logic [191:0] predecode(logic [511:0] data, logic [63:0] entry);
    logic [191:0] branches;
    logic [41:0] line;
    logic [3:0] slot;
    logic [31:0] instruction;
    logic [47:0] pc;
    logic [47:0] offset;
    logic [47:0] target;
    logic [1:0] kind;
    logic [3:0] position;
    int count;
    branches = '0;
    line = entry[61:20];
    slot = entry[19:16];
    count = 0;
    for (int i = 0; i < 16; i++) begin
      instruction = data[32*i +: 32];
      position = 4'(i);
      pc = {line, position, 2'b00};
      kind = BRANCH_NONE;
      offset = '0;
      if (instruction[6:0] == OPCODE_JAL) begin
        kind = (instruction[11:7] == 5'd1 || instruction[11:7] == 5'd5) ? BRANCH_CALL : BRANCH_JUMP;
        offset = {{27{instruction[31]}}, instruction[31], instruction[19:12], instruction[20],
                  instruction[30:21], 1'b0};
      end else if (instruction[6:0] == OPCODE_BRANCH && instruction[14:12] != 3'b010 &&
                   instruction[14:12] != 3'b011) begin
        kind = BRANCH_CONDITIONAL;
        offset = {{35{instruction[31]}}, instruction[31], instruction[7], instruction[30:25],
                  instruction[11:8], 1'b0};
      end
      target = pc + offset;
      if (kind != BRANCH_NONE && target[47:44] == pc[47:44] && target[1] == 1'b0 &&
          position >= slot && count < 4) begin
        branches[48*count +: 48] = {kind, position, target[43:2]};
        count++;
      end
    end
    return branches;
  endfunction

endpackage
