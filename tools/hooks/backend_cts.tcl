# Tree builder options of laypnr

# Bound the skew, which the tree builder otherwise spends on timing
lappend tree_options -max_skew $clock_max_skew
