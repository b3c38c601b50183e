# Clock tree options of the router's own

# Bound the skew, which the tree builder would otherwise spend on timing.
lappend cts_args -max_skew $cts_max_skew

# Aim the leaves at a fixed slew rather than the libraries' own.
lappend cts_args -max_slew $cts_max_slew
