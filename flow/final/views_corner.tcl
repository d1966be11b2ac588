# One corner of the final database, alone in its session: the kit's LEFs,
# the corner's standard-cell and SRAM Liberty, the database and the corner's
# SPEF (max RC at slow, min RC at fast, nominal at typical). One corner a
# session, because with several loaded write_timing_model gives the fast
# view the slow corner's delays.
#
# VIEW_CORNER names the corner: slow, fast or typ. Sets view_corner_name,
# the corner's name in view file names.
set view_corners {
  slow {name slow_1p08V_125C lib LIB_SLOW macro_libs MACRO_LIBS_SLOW spef final_slow.spef}
  fast {name fast_1p32V_m40C lib LIB_FAST macro_libs MACRO_LIBS_FAST spef final_fast.spef}
  typ  {name typ_1p20V_25C   lib LIB_TYP  macro_libs MACRO_LIBS_TYP  spef final.spef}
}
set view_corner $::env(VIEW_CORNER)
if {![dict exists $view_corners $view_corner]} {
  error "views: corner '$view_corner' is none of [dict keys $view_corners]"
}
set corner_setting [dict get $view_corners $view_corner]
set view_corner_name [dict get $corner_setting name]

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [list $::env([dict get $corner_setting lib]) {*}$::env([dict get $corner_setting macro_libs])] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(FLOW_DIR)/[dict get $corner_setting spef]
