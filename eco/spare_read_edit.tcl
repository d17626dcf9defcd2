# Read words of the release 1.3 base balanced on the sign-off extraction,
# as the edit of its third closure round
# The read words sit behind their own gate, and on the extraction of the
# second round their clock arrived 0.43 ns before the macros' A_CLK, so the
# read path from A_DOUT bounded the block at -0.02 ns. Their leaves are
# delayed as the forwarding words' are. The loop that they launch kept
# +1.2 ns after the tree.
set ::skew_words read
source [file join [file dirname [info script]] spare_skew_edit.tcl]
