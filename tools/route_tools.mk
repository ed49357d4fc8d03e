# clock tree options of the router's own
# -max_skew bounds the skew that the tree builder may spend on timing, which
# it otherwise does freely. the stage's own call only keeps the tree that the
# PRE_CTS hook built.
PNR_CTS_TREE_ARGS = -max_skew 30 -no_inverters
PNR_CTS_KEEP_ARGS = -keep_tree -max_skew 30
