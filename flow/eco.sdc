# ECO constraints of the base: the func mode's budgets with scan_en and scan_mode left free
# Unlike flow/flow.sdc, the scan inputs keep the specification's hold budget. The ECO
# times on sign-off's extraction, so the estimate margin of the earlier stages is not
# needed, and it would buffer every scan input for nothing.
set ::scan_pins_free 1
source [file join $::env(CONSTRAINTS_DIR) func.sdc]

# scan_en is constant in func and has a whole 10 ns cycle in shift, so its tree to
# some 6,500 SE pins is sized by the design rules here, not timed to the core clock.
set_false_path -setup -from [get_ports scan_en]
