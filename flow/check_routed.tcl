# every signal net routed
# The hold trim routes the nets that it changes again, and no later stage
# asks whether the design is still routed, so the stage ends on this check.
if {![design_is_routed -verbose]} {
  error "unrouted nets in [[ord::get_db_block] getName] after the hold trim"
}
