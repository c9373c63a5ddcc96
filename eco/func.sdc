# Functional mode at the raised clock: clk at 1.125 GHz, ring_clk at 200 MHz

# The base constraints are read with the raised period, from which the clock
# uncertainty, the input budgets (40%), the reset bound and the crossing bounds follow
# as in the base. Vector and scan outputs take the specification's 340 ps, a little over
# 38% of the raised period. Every constraint and exception is stated once, in the base
# files.
set ::func_clk_period 888.9
set ::func_output_delay 340.0
source [file join [file dirname [info script]] .. constraints func.sdc]
unset ::func_clk_period ::func_output_delay
