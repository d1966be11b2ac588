# Wire parasitics of the estimates that every stage before extraction uses,
# fitted to sign-off's extraction (the kit's RCX rules, 20 ohm a cut).
#
# Why: the platform's set (setRC.tcl) gives Metal5 0.086 fF/um where the
# extraction of run r6 gives 0.186, and 2 ohm a cut where the technology LEF
# has 20. The resizer re-estimates every net it touches, so its repairs on
# the routed database counted long Metal5 nets at half their capacitance:
# the repair reached +0.07 ns and the extraction after it read -0.91 ns.
#
# Fit (flow/measure/rc_fit.py on run r6's final DEF and SPEF, 30,156 nets of
# 20 um and more, least squares by layer): capacitance 0.155, 0.168, 0.160
# and 0.186 fF/um on Metal2 to Metal5, resistance 0.44 ohm/um on each and
# 20.0 ohm a cut. Metal1 carries pin access only and takes Metal2's
# capacitance and the LEF's 0.84 ohm/um.
#
# Each corner's capacitance is scaled as sign-off reads it: max RC at slow,
# min RC at fast (RC_CORNER_SCALE). The Steiner estimate of placement and
# the tree has no cuts and no detours: it keeps the platform's 2.07 ohm/um
# (above the 0.9 to 3.3 ohm/um that extraction gives nets over 50 um, cuts
# included) and the routed nets' mean capacitance of 0.170 fF/um.

# Unscaled values: capacitance in pF/um, resistance in kohm/um or kohm a cut.
set rc_layers {
  Metal1 0.84e-3 0.160e-3
  Metal2 0.44e-3 0.155e-3
  Metal3 0.44e-3 0.168e-3
  Metal4 0.44e-3 0.160e-3
  Metal5 0.44e-3 0.186e-3
}
set rc_cuts {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
set rc_signal {2.07e-3 0.170e-3}
set rc_clock  {2.49e-3 0.170e-3}

# One corner's set; corner_args is {-corner NAME} or empty in a session
# that loads one corner only.
proc rc_apply {corner_args scale} {
  foreach {layer res cap} $::rc_layers {
    set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
  }
  foreach {cut res} $::rc_cuts {
    set_layer_rc -via $cut -resistance $res {*}$corner_args
  }
  lassign $::rc_signal res cap
  set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
  lassign $::rc_clock res cap
  set_wire_rc -clock -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
}

# views.tcl defines the corners slow and fast; a measurement session loads
# one corner, named by MEASURE_CORNER.
set rc_scales $::env(RC_CORNER_SCALE)
if {[info exists ::rc_corners]} {
  foreach corner $::rc_corners {
    if {![dict exists $rc_scales $corner]} {
      error "rc: corner $corner has no scale in RC_CORNER_SCALE"
    }
    rc_apply [list -corner $corner] [dict get $rc_scales $corner]
  }
} elseif {[info exists ::env(MEASURE_CORNER)] && [dict exists $rc_scales $::env(MEASURE_CORNER)]} {
  rc_apply {} [dict get $rc_scales $::env(MEASURE_CORNER)]
} else {
  error "rc: no corners loaded by views.tcl and no MEASURE_CORNER with a scale"
}
