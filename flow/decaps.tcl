# Decap in every row gap that takes one, ahead of detailed routing, since
# decaps put in after it can break spacing to the wires. Gaps of one or two
# sites are left to the fill after routing.
proc insert_decaps {masters} {
    set block [ord::get_db_block]
    set masters [lsort -decreasing -integer -index 1 [lmap name $masters {
        set master [[ord::get_db] findMaster $name]
        list $master [$master getWidth]
    }]]
    set narrowest [lindex $masters end 1]
    set row_site [[lindex [$block getRows] 0] getSite]
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        # conb_1 keeps its site of padding on each side
        set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? [$row_site getWidth] : 0}]
        dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set spans {}
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
                    lappend spans $span
                }
            }
        }
        set spans [lsort -integer -index 0 $spans]
        lappend spans [list [$box xMax] [$box xMax]]
        set x [$box xMin]
        foreach span $spans {
            lassign $span x0 x1
            if {$x0 > $x} {
                while {$x0 - $x >= $narrowest} {
                    foreach entry $masters {
                        lassign $entry master width
                        if {$width <= $x0 - $x} {
                            break
                        }
                    }
                    set inst [odb::dbInst_create $block $master DECAP_$count]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr count
                    incr x $width
                }
            }
            set x [expr {max($x, $x1)}]
        }
    }
    return $count
}
