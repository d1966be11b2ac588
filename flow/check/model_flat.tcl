# Flat timing of the routed block at one corner, in the terms of its Liberty
# timing model: for every data input, setup and hold to the registers of each
# clock; for every output, clock to output, earliest and latest; for each
# clock, the earliest and latest insertion delay to its registers. One corner
# a session (VIEW_CORNER), on the final database with the corner's SPEF and
# the func mode's SDC (MODEL_SDC). The figures go to MODEL_FLAT, in ns, one
# line a figure, for flow/check/model_check.py to compare with the model.
source flow/final/views_corner.tcl
set ::clock_tree_built 1

# MODE
# The func SDC gives the clocks, their propagation through the tree and the
# case analysis. Its boundary statements and exceptions are held aside while
# it is read, since a Liberty model carries none of them: write_timing_model
# sets port budgets, output loads and derates aside itself, views.sdc has no
# driving cell, and the chip's constraints hold the block's exceptions. The
# output load held aside is the load at which clock to output is compared.
set held_commands {set_input_delay set_output_delay set_driving_cell set_input_transition set_load
  set_timing_derate set_false_path set_max_delay set_min_delay set_multicycle_path}
set held {}
foreach command $held_commands {
  rename ::$command ::held_$command
  proc ::$command {args} "lappend ::held [list $command] \$args"
}
set status [catch {read_sdc $::env(MODEL_SDC)} message]
foreach command $held_commands {
  rename ::$command {}
  rename ::held_$command ::$command
}
if {$status} {
  error "model check: $::env(MODEL_SDC) could not be read: $message"
}

# The output load: the value of every set_load in the mode, which must be one.
set loads {}
foreach {command words} $held {
  if {$command ne "set_load"} continue
  set value ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-corner"} {
      incr i
    } elseif {[string match -* $word]} {
      continue
    } elseif {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    error "model check: a set_load of the mode has no value: $words"
  }
  dict set loads $value 1
}
if {[dict size $loads] != 1} {
  error "model check: the mode sets [dict size $loads] output loads ([dict keys $loads]); one is needed"
}
set load [lindex [dict keys $loads] 0]
set_load $load [all_outputs]
# Arrivals are read from the timing graph below, which reading does not bring
# up to date.
sta::find_timing -full_update

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set out [open $::env(MODEL_FLAT) w]
puts $out "corner $view_corner_name"
puts $out "sdc $::env(MODEL_SDC)"
puts $out "load $load"
set figures 0
proc figure {args} {
  puts $::out [join $args " "]
  incr ::figures
}
proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# Arrivals at a pin by clock: {clock edge pin_rf min_max} -> time from the
# clock's edge at its port, the earliest for min, the latest for max.
# An arrival whose tag names no clock fails, as does a tag that can't be read.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach pin_rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $pin_rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])(?: |$)} [$path tag] -> clock mark]
            || $clock ni $::clocks} {
          $paths finish
          error "model check: arrival tag '[$path tag]' at [get_full_name $pin] names no clock"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        set key [list $clock $edge $pin_rf $side]
        if {![dict exists $found $key]} {
          dict set found $key $time
        } else {
          dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
        }
      }
      $paths finish
    }
  }
  return $found
}

# CLOCK INSERTION
# Earliest and latest arrival of each edge of each clock at the clock pins of
# its registers and SRAMs, as the model's min and max clock tree path.
set insertion {}
foreach pin [all_registers -clock_pins] {
  dict for {key time} [clock_arrivals $pin] {
    lassign $key clock edge pin_rf side
    set key [list $clock $edge $side]
    if {![dict exists $insertion $key]} {
      dict set insertion $key $time
    } else {
      dict set insertion $key [tcl::mathfunc::$side $time [dict get $insertion $key]]
    }
  }
}
foreach clock $clocks {
  foreach edge {rise fall} {
    foreach side {min max} {
      if {![dict exists $insertion [list $clock $edge $side]]} {
        error "model check: no $edge edge of $clock reaches a register"
      }
      figure insertion $clock $edge $side [ns [dict get $insertion [list $clock $edge $side]]]
    }
  }
}

# CLOCK TO OUTPUT
# The earliest and the latest change of each output after an edge of the
# clock at its port, with the mode's load on the output.
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set arrivals [clock_arrivals [sta::get_port_pin $port]]
  if {[dict size $arrivals]} {
    incr outputs
  }
  dict for {key time} $arrivals {
    lassign $key clock edge pin_rf side
    figure clock_to_output $name $clock $edge $pin_rf $side $load [ns $time]
  }
}
puts "model check: $outputs of [llength [all_outputs]] outputs change on a clock"

# SETUP AND HOLD
# Each data input in turn, launched at the edge of one clock at a time with
# no input delay and an ideal transition: setup is the latest data arrival at
# a register less the earliest clock arrival plus the register's setup time,
# hold the latest clock arrival less the earliest data arrival plus its hold
# time, each the worst over the clock's registers. A recovery or removal
# check of an asynchronous pin counts as setup or hold.
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend data_inputs $port
  }
}
set constrained 0
foreach clock $clocks {
  set_input_delay 0.0 -clock [get_clocks $clock] $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    set worst {}
    foreach data_rf {rise fall} {
      set ends [find_timing_paths -${data_rf}_from $port -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        set target [$end target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock} continue
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        if {[$end min_max] eq "max"} {
          set kind setup
          set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
        } else {
          set kind hold
          set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
        }
        set key [list $kind $edge $data_rf]
        if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
          dict set worst $key $margin
        }
      }
    }
    dict for {key margin} $worst {
      lassign $key kind edge data_rf
      figure $kind $name $clock $edge $data_rf [ns $margin]
      incr constrained
    }
  }
  unset_input_delay -clock [get_clocks $clock] $data_inputs
}
if {!$constrained} {
  error "model check: no data input reaches a register"
}
puts $out "end $figures"
close $out
puts "model check: $figures flat figures at $view_corner_name in $::env(MODEL_FLAT)"
