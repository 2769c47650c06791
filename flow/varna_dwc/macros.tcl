lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

# Places a macro with its lower left corner near x y. place_macro moves it by
# a fraction of a pitch, so that its pins lie on the tracks.
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# The box of a placed instance in microns.
proc inst_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# FIND
set tiles {}
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dwc_tile" && [regexp {^u_tile(\d)$} [$inst getName] -> index]} {
        dict set tiles $index $inst
    }
    if {$master in $srams && [regexp {^(u_\w+)[./]u_mem$} [$inst getName] -> wrapper]} {
        dict set memories $wrapper $inst
    }
}
if {[dict size $tiles] != 8 || [dict size $memories] != 7} {
    error "expected 8 tiles and 7 SRAMs, found [dict keys $tiles] and [dict keys $memories]"
}

# TILES
# One row along the north edge, u_tile7 at the west end, all R0, since a
# mirrored tile would swap its chain edges. The row's bottom edge lies on a
# multiple of the M4 and M6 pitches (0.192 um), which keeps the tiles' edge
# pins on the top's tracks and the row inside the core.
set tile_y [expr {0.192 * floor(($core_uy - $tile_height) / 0.192)}]
for {set k 0} {$k < 8} {incr k} {
    set x [expr {$core_lx + $column_width + $column_gap + (7 - $k) * ($tile_width + $tile_channel)}]
    place_fixed [dict get $tiles $k] $x $tile_y R0
}

# The channels carry the chain hops between neighbours as straight wires,
# and the east gap the weight feed of u_tile0. Soft blockages keep the
# placer's logic out and leave room for the hold buffers of those hops.
for {set k 0} {$k < 7} {incr k} {
    set east [inst_box [dict get $tiles $k]]
    set west [inst_box [dict get $tiles [expr {$k + 1}]]]
    create_blockage -soft -region [list [lindex $west 2] [lindex $west 1] [lindex $east 0] $core_uy]
}
set east [inst_box [dict get $tiles 0]]
create_blockage -soft -region [list [lindex $east 2] [lindex $east 1] $core_ux $core_uy]

# OUTPUT BANKS
# Side by side at the south of the west column, pins facing each other across
# a channel for their read registers and hold buffers. The collector stands
# above them, beside u_tile7's chain outputs.
set bank [dict get $memories u_out_bank0]
place_fixed $bank $core_lx $core_ly MY
set bank_width [expr {[[$bank getMaster] getWidth] / double($dbu)}]
place_fixed [dict get $memories u_out_bank1] [expr {$core_lx + $column_width - $bank_width}] $core_ly R0

# INPUT-ROW BANKS
# Bank m sits under the channel between tiles 2m and 2m+1, which it feeds,
# halfway up the south band. Pins face west, towards the sequencer.
set band [expr {$tile_y - $core_ly}]
for {set m 0} {$m < 4} {incr m} {
    set bank [dict get $memories u_act_bank$m]
    set master [$bank getMaster]
    set east [inst_box [dict get $tiles [expr {2 * $m}]]]
    set west [inst_box [dict get $tiles [expr {2 * $m + 1}]]]
    set centre [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
    set x [expr {$centre - [$master getWidth] / 2.0 / $dbu}]
    set y [expr {$core_ly + ($band - [$master getHeight] / double($dbu)) / 2}]
    place_fixed $bank $x $y R0
}

# KERNEL BUFFER
# Under u_tile0 at the east end, pins facing east into a strip below
# u_tile0's east edge, where the weight chain enters the tile.
set bank [dict get $memories u_kbuf]
set master [$bank getMaster]
set x [expr {$core_ux - $kbuf_strip - [$master getWidth] / double($dbu)}]
set y [expr {$core_ly + ($band - [$master getHeight] / double($dbu)) / 2}]
place_fixed $bank $x $y MY

# PIN ROOM
# The placer packs logic against the SRAM pins, where the hold buffers of
# each input must go later. A soft blockage along every pin edge keeps that
# strip for the buffers that repair adds.
dict for {wrapper bank} $memories {
    lassign [inst_box $bank] lx ly ux uy
    if {[$bank getOrient] eq "MY"} {
        set strip [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $pin_room}] $uy]
    } else {
        set strip [list [expr {$lx - $macro_halo - $pin_room}] $ly [expr {$lx - $macro_halo}] $uy]
    }
    create_blockage -soft -region $strip
}

set outline [open $report_dir/2_floorplan.outline a]
foreach inst [concat [dict values $tiles] [dict values $memories]] {
    puts $outline "macro [$inst getName] [$inst getOrient] [lmap value [inst_box $inst] {format %.3f $value}]"
}
close $outline
