# Kit views at the two repair corners: slow for setup, fast for hold.
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

define_corners slow fast
set ::rc_corners {slow fast}
read_liberty -corner slow $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
