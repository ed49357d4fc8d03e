# clock tree options of the router's own
# -max_skew bounds the skew that the tree builder may spend on timing, which
# it otherwise does freely. the stage's own call only keeps the tree that the
# PRE_CTS hook built.
PNR_CTS_TREE_ARGS = -max_skew 30 -no_inverters
PNR_CTS_KEEP_ARGS = -keep_tree -max_skew 30

# hold repair options of the router's own
# Without -hold_missed_only the repair also pads ends that already meet the
# margin; on the extracted layout of release 1.1 that kept a median of 42 ps
# of hold slack behind each port-class buffer.
PNR_HOLD_REPAIR_ARGS = -hold_missed_only
