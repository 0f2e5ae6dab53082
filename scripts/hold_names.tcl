# Names of the hold buffers in one layout database, one a line
read_db $::env(HOLD_ODB)
set out [open $::env(HOLD_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $out [$inst getName]
  }
}
close $out
