# Signal pins placed from a table written by flow/grade/pin_table.py, in place of those that place_pins chose, so
# that a layout keeps an earlier release's pins to the database unit. Every signal port must have a row and every
# row a port.
proc pin_table_apply {table} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rows [dict create]
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {[string match {#*} $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 7} {
      close $file
      error "$table: unparsed row: $line"
    }
    dict set rows [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $rows $name]} {
      error "$table: no row for port $name"
    }
    lassign [dict get $rows $name] layer_name x0 y0 x1 y1 status
    dict unset rows $name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "$table: no layer $layer_name for port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    # DEF's FIXED is the database's FIRM
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM COVER COVER} $status]
    incr placed
  }
  if {[dict size $rows]} {
    error "$table: rows for ports the design lacks: [dict keys $rows]"
  }
  puts "pins: $placed placed from $table"
}
