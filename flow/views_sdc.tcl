foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
source $::env(VIEWS_SDC)

write_sdc -no_timestamp $::env(VIEWS_OUT)/uoc2_$::env(VIEWS_MODE).sdc
