foreach lib $::env(VIEWS_CHECK_LIBS) {
  read_liberty $lib
  set name [file rootname [file tail $lib]]
  set cell [get_lib_cells $name/uoc2]
  set pins [get_lib_pins -of_objects $cell]
  puts [format "liberty %s: library %s, cell uoc2 with %d pins, %d bytes" \
    [file tail $lib] [get_name [get_libs $name]] [llength $pins] [file size $lib]]
}
