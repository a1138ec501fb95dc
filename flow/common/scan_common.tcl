# Procedures shared by scan_stitch.tcl and scan_restitch.tcl

proc kdet_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops in columns of 10.8 um, west to east, alternately down and up
proc kdet_columns {flops} {
    set columns [dict create]
    foreach flop $flops {
        lassign [kdet_center $flop] x y
        dict lappend columns [expr {$x / 10800}] [list $y $flop]
    }
    set order {}
    set down 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 0 [dict get $columns $column]]
        if {$down} {
            set members [lreverse $members]
        }
        foreach entry $members {
            lappend order [lindex $entry 1]
        }
        set down [expr {!$down}]
    }
    return $order
}

# Synchronizer stages among the flops: a dict of first stage name to second
# stage, and a dict of second stage names. A first stage without its second
# stage among them is an error.
proc kdet_sync_pairs {flops where} {
    set by_name [dict create]
    foreach flop $flops {
        dict set by_name [$flop getName] $flop
    }
    set follower [dict create]
    set followers [dict create]
    foreach flop $flops {
        set name [$flop getName]
        if {[regexp {^(.*/u_sync[^/]*/)stage1(.*)$} $name -> prefix suffix]} {
            set second "${prefix}sync_out${suffix}"
            if {![dict exists $by_name $second]} {
                error "$where: no second stage $second for $name"
            }
            dict set follower $name [dict get $by_name $second]
            dict set followers $second 1
        }
    }
    return [list $follower $followers]
}
