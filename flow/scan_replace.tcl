# Scan flops in place of plain ones, stitched after placement

source flow/settings.tcl
file mkdir build/scan

read_db build/floorplan/wse_top.odb

set db [ord::get_db]
set block [ord::get_db_block]
set prefix sky130_fd_sc_hd__

# Twin of a flop master: the same name with an s in front, at the same or
# the nearest drive strength
proc scan_twin {name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $name - kind drive]} {
        return ""
    }
    foreach strength [list $drive 1 2 4] {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$strength]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    error "$name has no scan twin"
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# One tie cell drives every shift input until stitching
set tie [odb::dbInst_create $block [$db findMaster ${prefix}conb_1] scan_tie_lo]
set tie_low [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm LO] connect $tie_low

# The twin has two more pins, so the flop is rebuilt under its own name
# with its connections carried over
set flops {}
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
        lappend flops [list $inst $twin]
    }
}

set swapped [dict create]
foreach entry $flops {
    lassign $entry inst twin
    set name [$inst getName]
    set change "[[$inst getMaster] getName] -> [$twin getName]"
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $tie_low
    dict incr swapped $change
}

# Flops left without a scan twin would break a chain
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $name]} {
        puts "no scan twin: [$inst getName] ($name)"
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flops are not scan flops"
}

puts "Scan replacement"
dict for {change count} $swapped {
    puts [format "  %6d  %s" $count $change]
}

write_db build/scan/wse_top.odb
write_def build/scan/wse_top.def
