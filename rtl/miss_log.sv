// Miss log

module miss_log (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_active,
  input  logic        read_active,

  input  logic        write_valid,
  input  logic [11:0] write_pointer,
  input  logic [63:0] write_entry,

  input  logic        read_valid,
  input  logic [11:0] read_pointer,
  output logic [63:0] read_data,

  output logic        held_valid,
  output logic [3:0]  held_bank,
  input  logic        read_meets_held
);

  logic        log_clk;
  logic        park_clk;
  logic [15:0] write_select;
  logic [15:0] read_select;
  logic [15:0] bank_enable;
  logic [63:0] bank_data [16];
  logic [3:0]  read_bank_q;

  // Parked write
  logic        park_valid_q;
  logic [11:0] park_pointer_q;
  logic [63:0] park_entry_q;
  logic        bypass_q;
  logic        park_meets;
  logic        write_meets;
  logic        park_drain_q;
  logic        write_direct;
  logic        park_load;
  logic        park_valid_next;
  logic        bus_valid;
  logic [11:0] bus_pointer;
  logic [63:0] bus_entry;

  // Open the gate for the registered write and the parked one as well
  clock_gate log_gate (
    .clk       (clk),
    .enable    (write_active | write_valid | park_valid_q | read_active | reset),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  // Find the writes that meet the read in its bank
  assign park_meets = park_valid_q & read_valid & (park_pointer_q[3:0] == read_pointer[3:0]);
  assign write_meets = write_valid & read_valid & (write_pointer[3:0] == read_pointer[3:0]);

  // Drain the parked write whenever its bank is not read, and park the new write behind it.
  // The read always keeps its bank, so a log write never delays a read. The new write goes
  // straight to its bank only while the parked one waits or none is parked.
  assign write_direct = write_valid & !write_meets & !park_drain_q;
  assign park_load = write_valid & !write_direct;
  assign park_valid_next = park_load | (park_valid_q & !park_drain_q);

  // Check that the parked write and the new one never wait on the same read, and that the
  // registered drain matches the read it was decided for
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(park_meets & write_meets));
      assert (park_drain_q == (park_valid_q & !park_meets));
    end
  end

  // Tell replay which bank the parked write holds in the next cycle
  assign held_valid = park_valid_next;
  assign held_bank = park_load ? write_pointer[3:0] : park_pointer_q[3:0];

  // Decide the drain a cycle ahead from the read being loaded, so that the write data select
  // comes from a flop. The banks are clocked early and leave the write path little time.
  always_ff @(posedge log_clk) begin
    if (reset) begin
      park_valid_q <= 1'b0;
      park_drain_q <= 1'b0;
    end else begin
      park_valid_q <= park_valid_next;
      park_drain_q <= park_valid_next & !read_meets_held;
    end
  end

  clock_gate park_gate (
    .clk       (clk),
    .enable    (park_load | reset),
    .scan_en   (scan_en),
    .gated_clk (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_pointer_q <= write_pointer;
    park_entry_q <= write_entry;
  end

  // Drive one write a cycle
  assign bus_valid = park_drain_q | write_direct;
  assign bus_pointer = park_drain_q ? park_pointer_q : write_pointer;
  assign bus_entry = park_drain_q ? park_entry_q : write_entry;

  // Decode the banks
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      write_select[b] = bus_valid & (bus_pointer[3:0] == 4'(b));
      read_select[b] = read_valid & (read_pointer[3:0] == 4'(b));
    end
  end

  assign bank_enable = write_select | read_select;

  for (genvar b = 0; b < 16; b++) begin : banks
    log_bank bank (
      .clk        (log_clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (write_select[b]),
      .address    (write_select[b] ? bus_pointer[11:4] : read_pointer[11:4]),
      .write_data (bus_entry),
      .read_data  (bank_data[b])
    );
  end

  // Remember the bank read this cycle, and whether the read was of the parked entry
  // A parked entry that is read stays parked in the next cycle, so it can be selected then.
  always_ff @(posedge log_clk) begin
    if (reset) begin
      read_bank_q <= 4'd0;
      bypass_q <= 1'b0;
    end else begin
      if (read_valid) begin
        read_bank_q <= read_pointer[3:0];
      end
      bypass_q <= park_meets & (park_pointer_q[11:4] == read_pointer[11:4]);
    end
  end

  // Select the read bank a cycle after the read
  assign read_data = bypass_q ? park_entry_q : bank_data[read_bank_q];

endmodule
