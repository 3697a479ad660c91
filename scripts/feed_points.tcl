# Supply feed points of the sign-off configurations: both ends of every
# met5 strap segment of the power grid, as [power] sources lines

read_db [expr {[info exists ::env(FEED_DB)] ? $::env(FEED_DB) : "build/pdn/wse_top.odb"}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            set half [expr {([$box yMax] - [$box yMin]) / 2.0}]
            set y [expr {([$box yMin] + $half) / $dbu}]
            lappend points [list [expr {([$box xMin] + $half) / $dbu}] [expr {([$box xMax] - $half) / $dbu}] $y]
        }
    }
    if {[llength $points] == 0} {
        puts "FAIL feed-points: no met5 strap on $name"
        exit 1
    }
    puts "sources.$name = \["
    foreach point [lsort -command {apply {{a b} {
        set order [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2] ? 1 : 0}]
        if {$order == 0} {
            set order [expr {[lindex $a 0] < [lindex $b 0] ? -1 : [lindex $a 0] > [lindex $b 0] ? 1 : 0}]
        }
        return $order
    }}} $points] {
        lassign $point west east y
        puts [format {  ["met5", %.2f, %.2f], ["met5", %.2f, %.2f],} $west $y $east $y]
    }
    puts "\]"
}
