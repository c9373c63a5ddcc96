# Bad input for make flat-bad: stage B's clocks 80 ps after stage A's, more than the
# base's hold slack across the vector hop at FF, so the verdict must fail there.
FLAT_BAD_SKEW = 80
FLAT_BAD_FAILURE = ^FAIL base FF func skew \+80 across_vector hold -
