# Copy of a routed layout in which the buffer that drives the longest net
# behind the test_mode port, by the span of its pins, has the weakest
# buffer's outline in its place

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc span {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

# Nets of the test_mode buffer tree
set queue [list [[$block findBTerm test_mode] getNet]]
set longest ""
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver ne "" && [string match *buf* [[[$driver getInst] getMaster] getName]] &&
        ($longest eq "" || [span $net] > [span $longest])} {
        set longest $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend queue [$term getNet]
                }
            }
        }
    }
}
if {$longest eq ""} {
    error "no buffered net behind test_mode"
}
set cell [[net_driver $longest] getInst]
set old [[$cell getMaster] getName]
if {![$cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]]} {
    error "cannot replace [$cell getName]"
}
puts [format "Weakened %s (%s to sky130_fd_sc_hd__buf_1), driving %s across %.0f um" [$cell getName] $old \
    [$longest getName] [expr {[span $longest] / double([$block getDbUnitsPerMicron])}]]
write_def $::env(FAULT_OUT)
