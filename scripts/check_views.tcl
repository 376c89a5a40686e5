# Flat port timing of the final layout

set corner $::env(VIEWS_CORNER)

# Read the layout at one corner
puts "views check: reading $::env(VIEWS_DB) at $corner"
read_db $::env(VIEWS_DB)
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Worst check figure over the registers behind an input
# Setup is the data delay less the capture clock latency plus the setup time, and hold is the latency less the
# delay plus the hold time, so that both read as the model's constraint tables do.
proc input_figure {port clock edge side} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -path_group $clock \
                 -group_path_count 200 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set delay [expr {[get_property $end arrival] - $start}]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    if {$side eq "max"} {
      set figure [expr {$delay - $latency + $margin}]
    } else {
      set figure [expr {$latency - $delay + $margin}]
    }
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  return $worst
}

# Clock-to-output of an output, from the launching edge
# A late path is captured one period after its launch and an early one at the same edge. The latest and the
# earliest arrival over every launching register are taken, as the model's arc holds them, because the path of
# worst slack need not be the latest once the pessimism of a shared clock branch is removed.
proc output_figure {port clock edge side} {
  set figure ""
  set period [get_property [get_clocks $clock] period]
  foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -path_group $clock \
                 -group_path_count 200 -endpoint_path_count 200 -unique_paths_to_endpoint] {
    if {![$end is_output_delay]} continue
    set launch [sta::time_sta_ui [$end target_clk_time]]
    if {$side eq "max"} {
      set launch [expr {$launch - $period}]
    }
    set arrival [expr {[get_property $end arrival] - $launch}]
    if {$figure eq "" || ($side eq "max" && $arrival > $figure) || ($side eq "min" && $arrival < $figure)} {
      set figure $arrival
    }
  }
  return $figure
}

# Measure every sampled port
set handle [open $::env(VIEWS_PORTS)]
set ports [split [string trim [read $handle]] "\n"]
close $handle
puts "views check: timing [llength $ports] ports"
foreach line $ports {
  lassign $line port direction clocks
  set object [get_ports $port]
  if {$object eq ""} {
    puts "flat: $port missing"
    continue
  }
  puts "clocks: $port [lmap clock [get_property $object clock_domains] {get_name $clock}]"
  foreach clock $clocks {
    set clock_slew [get_property [lindex [get_property [get_clocks $clock] sources] 0] slew_max_rise]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set slew [get_property $object slew_max_$edge]
        foreach {side kind} {max setup min hold} {
          set figure [input_figure $port $clock $edge $side]
          puts "flat: $port $clock $kind $edge [expr {$figure eq "" ? "none" : $figure}] $slew $clock_slew"
        }
      } else {
        set load [get_property [get_property $object net] pin_capacitance]
        foreach {side kind} {max late min early} {
          set figure [output_figure $port $clock $edge $side]
          puts "flat: $port $clock $kind $edge [expr {$figure eq "" ? "none" : $figure}] $load $clock_slew"
        }
      }
    }
  }
}
puts "views check: flat timing done"
