# Read-back of the hand-off timing model at one corner, with its stream figures

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

# Ports of the netlist
set ports {}
set stream [open $out/wse_top.v]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(wire|sky130_)} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
        lappend ports [list $direction $msb $lsb $name]
    }
}
close $stream
if {[llength $ports] == 0} {
    error "no ports found in $out/wse_top.v"
}

# A wrapper that places the model once, with every port passed through
set wrapper $work/wrapper.$corner.v
set stream [open $wrapper w]
puts $stream "module wse_top_wrapper ([join [lmap port $ports {lindex $port 3}] {, }]);"
foreach port $ports {
    lassign $port direction msb lsb name
    if {$msb ne ""} {
        puts $stream "  $direction \[$msb:$lsb\] $name;"
    } else {
        puts $stream "  $direction $name;"
    }
}
puts $stream "  wse_top u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 3] [lindex $port 3]}] {, }]);"
puts $stream "endmodule"
close $stream

read_liberty $out/wse_top__$corner.lib
read_verilog $wrapper
link_design wse_top_wrapper

# Every port bit must be a pin of the model, in the same direction
set bits 0
foreach port $ports {
    lassign $port direction msb lsb name
    set names [list $name]
    if {$msb ne ""} {
        set names {}
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend names "$name\[$bit\]"
        }
    }
    foreach bit_name $names {
        set pin [get_pins -quiet "u_block/$bit_name"]
        if {$pin eq "" || [$pin liberty_port] eq "NULL"} {
            error "the model has no pin $bit_name"
        }
        if {[get_property $pin direction] ne $direction} {
            error "$bit_name is [get_property $pin direction] in the model and $direction in the netlist"
        }
        incr bits
    }
}
set model_pins [llength [get_pins u_block/*]]
if {$model_pins != $bits} {
    error "the model has $model_pins pins and the netlist $bits port bits"
}

# Stream figures against ideal clocks, 0.1 ns input slew and the SDC's 15 fF load
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_input_transition 0.1 [all_inputs]
set_load 0.015 [all_outputs]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay 0.0 -clock clk $stream_in
set_output_delay 0.0 -clock clk $stream_out

# With zero port delays and no uncertainty, setup is the period less the
# slack, hold the negative of the slack, and clock-to-output the period
# less the late slack or the early slack itself
set figures {}
foreach {label delay ports} [list setup max $stream_in hold min $stream_in] {
    set paths [find_timing_paths -path_delay $delay -from $ports -sort_by_slack]
    if {[llength $paths] == 0} {
        error "the model has no $label check on the stream inputs"
    }
    set slack [get_property [lindex $paths 0] slack]
    dict set figures $label [expr {$label eq "setup" ? 10.0 - $slack : -$slack}]
}
foreach {label delay} {clock_to_output_max max clock_to_output_min min} {
    set paths [find_timing_paths -path_delay $delay -to $stream_out -sort_by_slack]
    if {[llength $paths] == 0} {
        error "the model has no arc from clk to the stream outputs"
    }
    set slack [get_property [lindex $paths 0] slack]
    dict set figures $label [expr {$delay eq "max" ? 10.0 - $slack : $slack}]
}

set stream [open $work/liberty.$corner.txt w]
puts $stream [format "%-13s %4d %8.3f %8.3f %20.3f %19.3f" $corner $model_pins \
    [dict get $figures setup] [dict get $figures hold] \
    [dict get $figures clock_to_output_max] [dict get $figures clock_to_output_min]]
close $stream
