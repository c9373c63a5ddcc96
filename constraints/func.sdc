# Functional mode: clk at 1.08 GHz, ring_clk at 200 MHz
set ::sdc_mode func
source [file join [file dirname [info script]] mau.sdc]
