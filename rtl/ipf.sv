// Voltri-IPF top

module ipf #(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [1:0]   miss_kind,
  input  logic [41:0]  miss_line,
  input  logic [3:0]   miss_slot,
  input  logic [15:0]  miss_context,

  output logic         btb_valid,
  input  logic         btb_ready,
  output logic [255:0] btb_record,

  input  logic         fill_valid,
  input  logic [5:0]   fill_tag,
  input  logic [511:0] fill_data,

  output logic         prefetch_valid,
  input  logic         prefetch_ready,
  output logic [41:0]  prefetch_line,
  output logic [5:0]   prefetch_tag,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // Reset and scan
  logic reset;
  logic port_reset;

  reset_pipe reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .port_reset (port_reset)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // Control and status
  logic        log_enable;
  logic        replay_enable;
  logic [6:0]  replay_length;
  logic [15:0] current_context;
  logic        index_clearing;
  logic [3:0]  stream_active;
  logic [5:0]  entries_used;
  logic        event_miss;
  logic        event_hit;
  logic        event_stream;
  logic        event_prefetch;
  logic        event_duplicate;
  logic        event_fill_drop;
  logic        event_record;

  // Miss intake
  logic        entry_valid;
  logic [63:0] entry;
  logic        entry_take;

  miss_in miss_in (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .index_clearing (index_clearing),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_kind      (miss_kind),
    .miss_line      (miss_line),
    .miss_slot      (miss_slot),
    .miss_context   (miss_context),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .entry_take     (entry_take)
  );

  // Logging and index lookup
  logic [1:0]  index_accept;
  logic        lookup_valid;
  logic [41:0] lookup_line;
  logic [11:0] lookup_pointer;
  logic        write_valid;
  logic [11:0] write_pointer;
  logic [63:0] write_entry;
  logic [11:0] log_head;
  logic        hit_valid;
  logic [11:0] hit_pointer;

  logger logger (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .log_enable     (log_enable),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .entry_take     (entry_take),
    .index_accept   (index_accept),
    .lookup_valid   (lookup_valid),
    .lookup_line    (lookup_line),
    .lookup_pointer (lookup_pointer),
    .write_valid    (write_valid),
    .write_pointer  (write_pointer),
    .write_entry    (write_entry),
    .log_head       (log_head)
  );

  miss_index miss_index (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .lookup_valid   (lookup_valid),
    .lookup_line    (lookup_line),
    .lookup_pointer (lookup_pointer),
    .index_accept   (index_accept),
    .hit_valid      (hit_valid),
    .hit_pointer    (hit_pointer),
    .event_miss     (event_miss),
    .event_hit      (event_hit),
    .index_clearing (index_clearing)
  );

  // Miss log
  logic        read_active;
  logic        held_valid;
  logic [3:0]  held_bank;
  logic        read_meets_held;
  logic        read_valid;
  logic [11:0] read_pointer;
  logic [63:0] read_data;

  miss_log miss_log (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_active    (entry_valid),
    .read_active     (read_active),
    .write_valid     (write_valid),
    .write_pointer   (write_pointer),
    .write_entry     (write_entry),
    .read_valid      (read_valid),
    .read_pointer    (read_pointer),
    .read_data       (read_data),
    .held_valid      (held_valid),
    .held_bank       (held_bank),
    .read_meets_held (read_meets_held)
  );

  // Replay streams
  logic        candidate_valid;
  logic [63:0] candidate_entry;
  logic        candidate_take;

  replay replay (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .replay_enable    (replay_enable),
    .replay_length    (replay_length),
    .hit_valid        (hit_valid),
    .hit_pointer      (hit_pointer),
    .log_head         (log_head),
    .next_write_valid (lookup_valid),
    .write_valid      (write_valid),
    .write_pointer    (write_pointer),
    .held_valid       (held_valid),
    .held_bank        (held_bank),
    .read_meets_held  (read_meets_held),
    .read_active      (read_active),
    .read_valid       (read_valid),
    .read_pointer     (read_pointer),
    .read_data        (read_data),
    .candidate_valid  (candidate_valid),
    .candidate_entry  (candidate_entry),
    .candidate_take   (candidate_take),
    .event_stream     (event_stream),
    .stream_active    (stream_active)
  );

  // Fill capture
  logic         fill_q_valid;
  logic [5:0]   fill_q_tag;
  logic [511:0] fill_q_data;

  fill_capture fill_capture (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_tag     (fill_tag),
    .fill_data    (fill_data),
    .fill_q_valid (fill_q_valid),
    .fill_q_tag   (fill_q_tag),
    .fill_q_data  (fill_q_data)
  );

  // Outstanding lines
  logic        rob_room;
  logic [5:0]  rob_tail;
  logic        rob_alloc;
  logic        fill_lookup_valid;
  logic [63:0] fill_lookup_entry;
  logic [5:0]  fill_lookup_row;

  tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) tracker (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .candidate_entry (candidate_entry),
    .candidate_take  (candidate_take),
    .prefetch_valid  (prefetch_valid),
    .prefetch_ready  (prefetch_ready),
    .prefetch_line   (prefetch_line),
    .prefetch_tag    (prefetch_tag),
    .rob_room        (rob_room),
    .rob_tail        (rob_tail),
    .rob_alloc       (rob_alloc),
    .fill_q_valid    (fill_q_valid),
    .fill_q_tag      (fill_q_tag),
    .lookup_valid    (fill_lookup_valid),
    .lookup_entry    (fill_lookup_entry),
    .lookup_row      (fill_lookup_row),
    .event_prefetch  (event_prefetch),
    .event_duplicate (event_duplicate),
    .event_fill_drop (event_fill_drop),
    .entries_used    (entries_used)
  );

  // Predecode
  logic         record_valid;
  logic [255:0] record_data;
  logic [5:0]   record_row;

  predecoder predecoder (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .in_valid   (fill_lookup_valid),
    .in_data    (fill_q_data),
    .in_entry   (fill_lookup_entry),
    .in_row     (fill_lookup_row),
    .out_valid  (record_valid),
    .out_record (record_data),
    .out_row    (record_row)
  );

  // Reorder buffer
  logic         rob_used;
  logic [6:0]   head;
  logic         head_read;
  logic         head_pop;
  logic         head_bypass;
  logic         head_filled;
  logic [255:0] head_data;

  reorder reorder (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .rob_alloc       (rob_alloc),
    .rob_room        (rob_room),
    .rob_tail        (rob_tail),
    .rob_used        (rob_used),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_row      (record_row),
    .head            (head),
    .head_read       (head_read),
    .head_pop        (head_pop),
    .head_bypass     (head_bypass),
    .head_filled     (head_filled),
    .head_data       (head_data)
  );

  // Release in issue order
  record_release record_release (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .rob_used     (rob_used),
    .head_filled  (head_filled),
    .head_data    (head_data),
    .head         (head),
    .head_read    (head_read),
    .head_pop     (head_pop),
    .head_bypass  (head_bypass),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_row   (record_row),
    .btb_valid    (btb_valid),
    .btb_ready    (btb_ready),
    .btb_record   (btb_record),
    .event_record (event_record)
  );

  // Register port
  registers registers (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr[11:2]),
    .reg_wdata       (reg_wdata[15:0]),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .event_miss      (event_miss),
    .event_hit       (event_hit),
    .event_stream    (event_stream),
    .event_prefetch  (event_prefetch),
    .event_duplicate (event_duplicate),
    .event_fill_drop (event_fill_drop),
    .event_record    (event_record),
    .index_clearing  (index_clearing),
    .stream_active   (stream_active),
    .entries_used    (entries_used),
    .log_enable      (log_enable),
    .replay_enable   (replay_enable),
    .replay_length   (replay_length),
    .current_context (current_context)
  );

endmodule
