# Voltri-IPF macro placement

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)

# Log banks
# Four columns of four, flush with the east edge and the south edge. Each pair
# of columns faces its pins into a shared channel, where the read mux sits; the
# pairs stand back to back. MY mirrors a column so that its pins face east.
# Stacked banks stand LOG_BANK_GAP apart: abutted, the lowest read data pin of
# a bank is too close on M4 to the obstruction of the bank below it.
set log_banks [find_macros fakeram_256x64]
set bank_width 16.72
set east_column [expr {$core_right - $bank_width}]
set log_columns [list \
  [expr {$east_column - 3 * $bank_width - 2 * $channel}] MY \
  [expr {$east_column - 2 * $bank_width - $channel}] R0 \
  [expr {$east_column - $bank_width - $channel}] MY \
  $east_column R0]
set log_left [lindex $log_columns 0]
foreach {x orient} $log_columns {
  place_column [lrange $log_banks 0 3] $x $core_bottom $orient $::env(LOG_BANK_GAP)
  set log_banks [lrange $log_banks 4 end]
}

# Index SRAMs
# One pair at the north, a channel west of the log banks, facing each other
# across a channel that holds the tag compare.
set index_banks [find_macros fakeram_256x128]
set index_height 84.0
set index_right [expr {$log_left - $channel}]
set index_bottom [expr {$core_top - $index_height}]
place_column [lindex $index_banks 0] [expr {$index_right - 2 * $bank_width - $channel}] $index_bottom MY
place_column [lindex $index_banks 1] [expr {$index_right - $bank_width}] $index_bottom R0

# Reorder SRAMs
# A two by two block west of centre, below the index, with its pins facing a
# shared channel between the predecoder below and the release logic above.
set rob_banks [find_macros fakeregfile_64x64]
set rob_width 8.36
set rob_height 28.0
set rob_left [expr {$core_left + 20.16}]
set rob_bottom [expr {$index_bottom - 2 * $rob_height - 2.16}]
place_column [lrange $rob_banks 0 1] $rob_left $rob_bottom MY
place_column [lrange $rob_banks 2 3] [expr {$rob_left + $rob_width + $channel}] $rob_bottom R0

require_legal_macros
