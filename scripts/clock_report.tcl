# Clock tree figures of a routed layout

# Settings come from the caller: layout (DEF or ODB), spef, sdc_files, mode, corner,
# platform_tcl, report_file and free_ports.
foreach setting {layout spef sdc_files mode corner platform_tcl report_file free_ports} {
  if {![info exists $setting]} {
    error "clock_report: set $setting before sourcing this script"
  }
}
puts "clock_report: mode $mode, corner $corner"

# Read the technology and the corner's libraries
source $platform_tcl
set corner_libs platform_libs_[string tolower $corner]
if {![info exists $corner_libs]} {
  error "clock_report: the platform has no libraries for corner $corner"
}
foreach lef [concat $platform_tech_lef $platform_sc_lefs $platform_macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set $corner_libs] $platform_macro_libs] {
  read_liberty $lib
}

# Read the layout
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}

# Record the clock-path transition limits while the constraints are read
set clock_slew_limits {}
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  set options {}
  set values {}
  foreach arg $args {
    if {[string match -* $arg]} {
      lappend options $arg
    } else {
      lappend values $arg
    }
  }
  if {"-clock_path" in $options} {
    set limit [lindex $values 0]
    foreach clock [get_clocks [lindex $values 1]] {
      dict set clock_slew_limits [get_name $clock] $limit
    }
  }
  uplevel 1 [list clock_report_set_max_transition {*}$args]
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
rename set_max_transition {}
rename clock_report_set_max_transition set_max_transition

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1,
# which would leave the registers behind it without an arrival in shift mode. The
# tree's delay does not depend on the enable, so its case analysis is taken off.
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}

# Time the tree without derates, so that the figures are nominal
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $spef

# Collect the figures
set report [open $report_file w]
puts $report "unit_time [sta::unit_scale time]"
foreach {clock limit} $clock_slew_limits {
  puts $report "slew_limit $clock $limit"
}

proc is_macro {cell} {
  expr {[get_property $cell is_macro] || [get_property [get_property $cell liberty_cell] is_memory]}
}

# Report the late arrival at each register clock pin, by clock
set register_count 0
set clock_rise {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[is_macro $cell] ? "macro" : "register"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    set driver_cells [lsort -unique [lmap driver $drivers {get_property [get_cells -of_objects $driver] ref_name}]]
    set driven_by [expr {[llength $driver_cells] > 0 ? [join $driver_cells ,] : "-"}]
    puts $report "unclocked [get_full_name $pin] $driven_by"
    continue
  }
  foreach clock $clocks {
    puts $report "$kind [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]"
    if {$kind eq "register"} {
      incr register_count
    }
  }
}
puts "clock_report: $register_count register clock pins"

# Report each clock gate's clock pin, with the macro that its output clocks, if any
proc gated_macro {pin} {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[is_macro $cell]} {
      return [get_full_name $cell]
    }
    if {[string match BUF* [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set macro [gated_macro $output]
        if {$macro ne "-"} {
          return $macro
        }
      }
    }
  }
  return "-"
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  set gated_pin [get_pins -of_objects $cell -filter "direction == output"]
  foreach clock [get_property $clock_pin clocks] {
    puts $report "gate [get_name $clock] [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise] [gated_macro $gated_pin]"
  }
}

# Report each clock once the arrivals have timed it; waveforms are in seconds
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  puts $report "clock [get_name $clock] [get_property $clock period] $rise"
}

# Registers on port paths, leaving out the ports that every mode holds constant
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in $free_ports} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      puts $report "port_register [get_full_name $port] [get_full_name $clock_pin]"
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      puts $report "port_register [get_full_name $port] [get_full_name $clock_pin]"
    }
  }
}

# Clock slew at every pin of the tree
set tree_pins 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $report "slew [get_full_name $pin] [get_property $pin slew_max] [join $clocks ,]"
  incr tree_pins
}
puts "clock_report: $tree_pins clock tree pins"

puts $report "done"
close $report
