set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# Pins of every macro sit on its west edge: R0 faces west, MY faces east. The placer
# puts the pins on tracks, which can lift a macro over the north edge; it then goes down
# by one M4 pitch at a time.
proc put_macro {inst x y orientation} {
  global core_y1
  set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while {[ord::dbu_to_microns [[$inst getBBox] yMax]] > $core_y1} {
    set y [expr {$y - $pitch}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

lassign [master_size fakeram_256x64] bitmap_w bitmap_h
lassign [master_size fakeram7_2048x39] bank_w bank_h
lassign [master_size fakeram7_64x256] copy_w copy_h

set bitmaps [macro_instances fakeram_256x64 u_live.u_bitmap*.u_macro]
set banks [macro_instances fakeram7_2048x39 u_live.u_util*.u_macro]
set chunks [macro_instances fakeram_256x64 u_extr.u_chunk*.u_macro]
set copies {}
foreach stream {hot cold} {
  foreach half {lo hi} {
    dict set copies $stream $half [macro_instances fakeram7_64x256 u_pack_$stream.*u_copy_$half.u_macro]
  }
}
set copy_count [llength [concat {*}[dict values [dict get $copies hot]] {*}[dict values [dict get $copies cold]]]]
if {[llength $bitmaps] != 8 || [llength $banks] != 4 || [llength $chunks] != 2 || $copy_count != 4} {
  error "macros: found [llength $bitmaps] bitmaps, [llength $banks] banks, [llength $chunks] chunk buffers, $copy_count copy buffers"
}

# BITMAP BLOCK
# Two columns of four, flush with the north edge, facing the read-modify-write channel.
# The lowest pin of a bitmap lies 0.05 um above its bottom edge, where the router cannot
# reach it past an abutting macro, so the bitmaps of a column stand a few rows apart.
set bitmap_left [expr {$core_x0 + $west_band}]
set bitmap_right [expr {$bitmap_left + $bitmap_w + $bitmap_channel}]
foreach column [list [lrange $bitmaps 0 3] [lrange $bitmaps 4 7]] x [list $bitmap_left $bitmap_right] orientation {MY R0} {
  set top $core_y1
  foreach inst $column {
    put_macro $inst $x [expr {$top - $bitmap_h}] $orientation
    set top [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $bitmap_gap}]
  }
}

# UTILIZATION STRIPS
# Two facing pairs, flush with the north edge. Banks 0 and 1 face the western channel,
# which also holds the clock root; banks 2 and 3 face the eastern one.
set strip_y [expr {$core_y1 - $bank_h}]
set bank_x0 [expr {$bitmap_right + $bitmap_w}]
set bank_x1 [expr {$bank_x0 + $bank_w + $strip_channel}]
set bank_x2 [expr {$bank_x1 + $bank_w}]
set bank_x3 [expr {$bank_x2 + $bank_w + $strip_channel}]
foreach inst $banks x [list $bank_x0 $bank_x1 $bank_x2 $bank_x3] orientation {MY R0 MY R0} {
  put_macro $inst $x $strip_y $orientation
}
set strips_east [expr {$bank_x3 + $bank_w}]
if {$core_x1 - $strips_east < $edge_clearance} {
  error "macros: the strips end [expr {$core_x1 - $strips_east}] um from the east edge"
}

# SOUTH BAND
# From the east edge westwards: cold pair, hot pair, chunk buffers, each pair mirrored
# about its own channel and flush with the south edge. Neighbouring pairs stand back to back.
set cold_hi_x [expr {$core_x1 - $copy_w}]
set cold_lo_x [expr {$cold_hi_x - $copy_channel - $copy_w}]
set hot_hi_x [expr {$cold_lo_x - $copy_w}]
set hot_lo_x [expr {$hot_hi_x - $copy_channel - $copy_w}]
set chunk1_x [expr {$hot_lo_x - $bitmap_w}]
set chunk0_x [expr {$chunk1_x - $chunk_channel - $bitmap_w}]
if {$chunk0_x - $core_x0 < $edge_clearance} {
  error "macros: the chunk buffers start [expr {$chunk0_x - $core_x0}] um from the west edge"
}
put_macro [dict get $copies cold hi] $cold_hi_x $core_y0 R0
put_macro [dict get $copies cold lo] $cold_lo_x $core_y0 MY
put_macro [dict get $copies hot hi] $hot_hi_x $core_y0 R0
put_macro [dict get $copies hot lo] $hot_lo_x $core_y0 MY
put_macro [lindex $chunks 1] $chunk1_x $core_y0 R0
put_macro [lindex $chunks 0] $chunk0_x $core_y0 MY

# CHANNEL MOUTHS
# Partial blockages keep the placer from filling the open end of each channel, where its
# wires leave.
set bitmap_y0 [ord::dbu_to_microns [[[lindex $bitmaps 3] getBBox] yMin]]
foreach {x0 x1 y} [list \
    [expr {$bitmap_left + $bitmap_w}] $bitmap_right $bitmap_y0 \
    [expr {$bank_x0 + $bank_w}] $bank_x1 $strip_y \
    [expr {$bank_x2 + $bank_w}] $bank_x3 $strip_y] {
  create_blockage -region [list $x0 $y $x1 [expr {$y + $mouth_depth}]] -max_density $mouth_density
}
foreach {x0 x1 height} [list \
    [expr {$chunk0_x + $bitmap_w}] $chunk1_x $bitmap_h \
    [expr {$hot_lo_x + $copy_w}] $hot_hi_x $copy_h \
    [expr {$cold_lo_x + $copy_w}] $cold_hi_x $copy_h] {
  set y1 [expr {$core_y0 + $height}]
  create_blockage -region [list $x0 [expr {$y1 - $mouth_depth}] $x1 $y1] -max_density $mouth_density
}

# Places that the pins and the clock root take from the macros
set clock_channel_x [expr {($bank_x0 + $bank_w + $bank_x1) / 2}]
set packers_x0 $hot_lo_x
