// Context filter ECO logic

// Every input is a net of the signed-off database. Register outputs come from
// the scan flops' QN pins, so they arrive inverted (suffix _n). Each *_old
// input is the net that now drives the pin that the matching *_new output
// takes over.
module context_filter (
  input         release_clk,
  input         core_clk,
  input         registers_clk,
  input         reset_n,

  input  [15:0] row_context_n,
  input  [15:0] spare_context_n,
  input  [15:0] current_context_n,
  input         row_valid_n,
  input         spare_valid_n,
  input         btb_valid_n,
  input         btb_ready,

  input         output_load_old,
  input         spare_load_old,
  input         btb_valid_d_old,
  input         spare_valid_d_old,
  output        output_load_new,
  output        spare_load_new,
  output        btb_valid_d_new,
  output        spare_valid_d_new,

  input         request,
  input         write_n,
  input  [9:0]  address_n,
  input         active_d_old,
  input  [15:0] rdata_d_old,
  output        active_d_new,
  output [15:0] rdata_d_new
);

  // Compare both skid candidates with CONTEXT
  // Equal inverted values are equal values, so the QN pins compare directly.
  wire row_match = &(row_context_n ~^ current_context_n);
  wire spare_match = &(spare_context_n ~^ current_context_n);

  wire row_valid = !row_valid_n;
  wire spare_valid = !spare_valid_n;
  wire btb_valid = !btb_valid_n;
  wire row_push = row_valid & !spare_valid;
  wire output_pop = btb_valid & btb_ready;

  // Gate the skid loads and the valid flags by the compare of the entry that moves
  // The spare entry and a row push never meet, so the spare flag selects the compare.
  wire move_match = spare_valid ? spare_match : row_match;

  assign output_load_new = output_load_old & move_match;
  assign spare_load_new = spare_load_old & row_match;
  assign btb_valid_d_new = btb_valid_d_old & (move_match | (btb_valid & !btb_ready));
  assign spare_valid_d_new = spare_valid_d_old & (spare_valid | row_match);

  // Pulse once for each dropped record
  reg event_context_drop;

  always @(posedge release_clk)
    if (!reset_n)
      event_context_drop <= 1'b0;
    else
      event_context_drop <= (row_push & !row_match) | (output_pop & spare_valid & !spare_match);

  // Sample the pulse and keep the register unit's gate open for it
  reg \registers.drop_q ;

  always @(posedge core_clk)
    if (!reset_n)
      \registers.drop_q <= 1'b0;
    else
      \registers.drop_q <= event_context_drop;

  assign active_d_new = active_d_old | (reset_n & event_context_drop);

  // Count drops up to the top value, a STATUS write clearing first
  wire status_selected = ~address_n == 10'h002;
  wire status_write = request & !write_n & status_selected;
  reg [15:0] \registers.drop_count_q ;

  always @(posedge registers_clk)
    if (!reset_n || status_write)
      \registers.drop_count_q <= 16'd0;
    else if (\registers.drop_q && \registers.drop_count_q != 16'hffff)
      \registers.drop_count_q <= \registers.drop_count_q + 16'd1;

  // Read the count in STATUS[31:16], where the frozen read data is 0
  assign rdata_d_new = rdata_d_old | ({16{status_selected}} & \registers.drop_count_q );

endmodule
