# Lists the core-clock paths whose cell delay at ss (the sum of the cell arcs, clock-to-output
# included, wires left out) exceeds LONG_PATHS_LIMIT ns, one worst path per endpoint, grouped by
# start and end register (bit indices dropped). Reads LONG_PATHS_DB with placement parasitics.
# Prints one line per path group: count, worst cell delay, worst slack, start -> end.
source flow/settings.tcl
set limit [expr {[info exists ::env(LONG_PATHS_LIMIT)] ? $::env(LONG_PATHS_LIMIT) : 7.0}]
set count [expr {[info exists ::env(LONG_PATHS_COUNT)] ? $::env(LONG_PATHS_COUNT) : 40000}]
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(LONG_PATHS_DB)
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1]
set n_paths 0
set n_long 0
array set groups {}
proc bus {name} { regsub -all {\[[0-9]+\]} $name {[*]} name; regsub -all {_[0-9]+_} $name {_*_} name; return $name }
foreach p $paths {
  set clock [get_property $p endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk"} continue
  incr n_paths
  set cell 0.0
  set prev_pin ""
  set prev_arr 0.0
  foreach pt [get_property $p points] {
    set pin [get_property $pt pin]
    set arr [get_property $pt arrival]
    if {$prev_pin ne ""} {
      set a [get_name [$prev_pin instance]]
      set b [get_name [$pin instance]]
      if {$a eq $b && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $arr - $prev_arr}]
      }
    }
    set prev_pin $pin
    set prev_arr $arr
  }
  if {$cell <= $limit} continue
  incr n_long
  set sp [get_full_name [get_property $p startpoint]]
  set ep [get_full_name [get_property $p endpoint]]
  set key "[bus $sp] -> [bus $ep]"
  set slack [get_property $p slack]
  if {![info exists groups($key)]} {
    set groups($key) [list 1 $cell $slack $sp $ep]
  } else {
    lassign $groups($key) c w s sp0 ep0
    if {$cell > $w} { set w $cell; set sp0 $sp; set ep0 $ep }
    set groups($key) [list [incr c] $w [expr {min($s, $slack)}] $sp0 $ep0]
  }
}
puts "Long paths: $n_long of $n_paths endpoints have more than $limit ns of cell delay at ss"
set rows {}
foreach key [array names groups] { lappend rows [list $key {*}$groups($key)] }
foreach r [lsort -real -decreasing -index 2 $rows] {
  lassign $r key c w s sp ep
  puts [format "%5d  %.3f ns  slack %7.3f  %s   (worst: %s -> %s)" $c $w $s $key $sp $ep]
}
if {$n_paths >= $count} {
  puts "error: the path count reached $count, so the list may be short; raise LONG_PATHS_COUNT"
  exit 1
}
if {$n_paths == 0} {
  puts "error: no timing paths found"
  exit 1
}
