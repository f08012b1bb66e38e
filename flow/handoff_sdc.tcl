# One mode's constraints as sign-off reads them, written out to stand alone

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Port budgets count from the register nearest the mean clock arrival. With
# every corner loaded, that is the register nearest the mean at all of them,
# so one file serves each corner. Sign-off picks it at each corner alone.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
