# ------------------------------------------------------------------------------
# pins.tcl : ports by edge in the written pin order
# ------------------------------------------------------------------------------

# Expands a[i:j] from bit i to bit j
proc expand_ports {words} {
    set ports {}
    foreach word $words {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> name first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend ports "$name\[$bit\]" }
        } else {
            lappend ports $word
        }
    }
    return $ports
}

set track_pitch  [dict create met2 0.46 met3 0.68]
set track_offset [dict create met2 0.23 met3 0.34]

# Pass-through pins start 5 um above the south edge of the core
set strip_from [expr {$core_y0 + 5.0}]
set strip_to   [expr {$core_y0 + 5.0 + $pass_pin_span}]

set order [open $pin_order_file]
set placed_ports {}
while {[gets $order line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue

    set edge [lindex $line 0]
    if {[lindex $line 1] eq "strip"} {
        set from $strip_from
        set to   $strip_to
        set words [lrange $line 2 end]
    } elseif {[lindex $line 1] eq "band"} {
        # The lane band's height, inside its halos
        set from [expr {$lane_y0 + $macro_halo}]
        set to   [expr {$lane_y1 - $macro_halo}]
        set words [lrange $line 2 end]
    } else {
        set length [expr {$edge in {west east} ? $die_h : $die_w}]
        set from [expr {[lindex $line 1] * $length}]
        set to   [expr {[lindex $line 2] * $length}]
        set words [lrange $line 3 end]
    }
    set ports [expand_ports $words]

    set layer  [expr {$edge in {west east} ? $pin_layer_hor : $pin_layer_ver}]
    set pitch  [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set step   [expr {[llength $ports] > 1 ? ($to - $from) / ([llength $ports] - 1) : 0.0}]
    if {$step < $pitch} { error "$edge: [llength $ports] ports do not fit between $from and $to um" }

    set index 0
    foreach port $ports {
        set along [expr {round(($from + $index * $step - $offset) / $pitch) * $pitch + $offset}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $die_w $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along $die_h] }
        }
        if {[$block findBTerm $port] eq "NULL"} { error "pin order names $port, which pcv_top lacks" }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed_ports $port
        incr index
    }
}
close $order

# Every port must be in the written order
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_ports} { error "port [$bterm getName] is missing from $pin_order_file" }
}
