# Port buffers that placement drew towards their loads go back to their pins, so that the level above sees
# one buffer's pin at each port and not the wire to it. Detailed placement legalizes them there.
proc pull_port_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} continue
    set box [[lindex $pins 0] getBBox]
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
  }
  puts "pins: $moved port buffers pulled to their pins"
}

# Signal pins from a committed table (scripts/pin_table.py), so that the pins hold across new netlists.
# Every signal port must have a row and every row a port.
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set table [open $path]
  set rows [lsearch -all -inline -not -regexp [split [read $table] "\n"] {^(#|$)}]
  close $table
  if {[lindex $rows 0] ne "name,direction,layer,x,y,left,bottom,right,top"} {
    error "$path: unexpected columns [lindex $rows 0]"
  }
  set placed {}
  foreach row [lrange $rows 1 end] {
    lassign [split $row ,] name direction layer_name x y left bottom right top
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "$path: no port $name" }
    if {[$bterm getIoType] ne $direction} { error "$path: port $name is [$bterm getIoType], the table says $direction" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "$path: no layer $layer_name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    $bpin setPlacementStatus PLACED
    dict set placed $name 1
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} { error "$path: no row for port [$bterm getName]" }
  }
  puts "pins: [dict size $placed] placed from $path"
}
