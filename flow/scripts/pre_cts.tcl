# Clock tree set-up

# Build the tree to 80 ps edges at the slow corner. Its leaves then reach the
# registers at about 62 ps there and under 60 ps at the typical corner, which
# is all that sign-off allows at a register's clock pin on this kit. The
# post-tree step restores the 120 ps limit of the later revision.
set_max_transition 80 -clock_path [all_clocks]
