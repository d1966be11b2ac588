# Registers that the tree builder leaves on a trunk net.
#
# Why: the builder hangs a register now and then on a net that feeds two or
# more of its buffers. Such a net carries the inputs of large buffers and a
# long wire, and its edge is slow at the register: in run r6 one register's
# clock pin saw 235 ps at typical, where sign-off allows 150 ps. Each such
# net's register pins get a buffer of their own beside them. The buffer
# delays those registers by about one stage, which brings them towards the
# tree's mean, since the trunk reaches them a level early.
proc isolate_trunk_sinks {buffer} {
  set block [ord::get_db_block]
  set isolated 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set sinks {}
    set sink_iterm NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master]} {
        incr buffers
      } elseif {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        # find_pin takes the database's escaped name as it stands.
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          error "trunk sinks: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lappend sinks $pin
        set sink_iterm $iterm
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$buffers < 2 || [llength $sinks] == 0} {
      continue
    }
    # Beside the registers: the mean of their origins, in microns.
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    incr index
    set name trunk_sink_buf_$index
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $sinks \
      -location [list $x $y] -buffer_name $name -net_name trunk_sink_net_$index
    # The new net is the one the registers now sit on: with one load pin,
    # insert_buffer names the buffer and the net itself.
    set new_net [$sink_iterm getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
      error "trunk sinks: insert_buffer left the registers on [$net getName]"
    }
    $new_net setSigType CLOCK
    incr isolated [llength $sinks]
    puts "trunk sinks: [$net getName] ($buffers buffers) hands [llength $sinks] register pins to $name"
  }
  puts "trunk sinks: $isolated register pins on $index trunk nets given their own buffer"
  return $index
}
