foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
source $::env(VIEWS_SDC)

write_timing_model -library_name uoc2_$::env(VIEWS_CORNER) -cell_name uoc2 \
  $::env(VIEWS_OUT)/uoc2_$::env(VIEWS_CORNER).lib
