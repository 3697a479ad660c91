# Read-back of a hand-off netlist against the kit's Liberty and LEF

source flow/settings.tcl

set netlist $::env(HANDOFF_NETLIST)
set supplies [string match *.pg.v $netlist]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design wse_top

# Every instance needs a Liberty cell, except the physical cells
# that only the netlist with supply pins holds
set physical [concat $tap_master $decap_cells $fill_cells]
set block [ord::get_db_block]
set instances 0
set missing {}
set unpowered 0
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        if {!$supplies} {
            error "[$inst getName] ($name) is a physical cell in the netlist without supply pins"
        }
    } elseif {[get_lib_cells -quiet */$name] eq ""} {
        lappend missing $name
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$supplies && ($net eq "NULL" || [$net getName] ni {VDD VSS})} {
            incr unpowered
        }
    }
}
if {[llength $missing] > 0} {
    error "[llength $missing] instances have no Liberty cell, for example [lindex $missing 0]"
}
if {$unpowered > 0} {
    error "$unpowered supply pins are not on VDD or VSS"
}
if {$supplies && ([$block findNet VDD] eq "NULL" || [$block findNet VSS] eq "NULL")} {
    error "the netlist has no VDD or VSS net"
}

puts "Netlist [file tail $netlist]: $instances instances linked, each with a Liberty cell or a physical cell of the kit"
