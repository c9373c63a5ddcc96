# Implementation constraints: the func mode with scan_en and scan_mode left free
set ::scan_pins_free 1
source [file join $::env(CONSTRAINTS_DIR) func.sdc]

# Scan inputs: hold margin against the gap between estimate and extraction
# The port-to-head wire of a chain can be long, and the head's clock can arrive well
# after the mean that the input budget counts from. On the routed base at 5c41886 the
# path from scan_in[9] to its chain head read +26.7 ps at FF on global-route wires and
# -11.5 ps once extracted: the wire's estimate was 17.5 fF against 9.3 fF extracted,
# and the head's clock moved 19 ps later against the mean than estimated. Here, in
# the flow only, the scan inputs may change 40 ps before the mean arrival, so that hold
# repair keeps these paths 40 ps above its margin. Sign-off's budget (min 0.0, the
# specification's) is unchanged.
set_input_delay {*}$core_outside -min -40.0 [get_ports $core_scan_in]
set_input_delay {*}$ring_outside -min -40.0 [get_ports {scan_in[15]}]

# scan_en is constant in func and has a whole 10 ns cycle in shift, so its tree to
# some 6,500 SE pins is sized by the design rules here, not timed to the core clock.
set_false_path -setup -from [get_ports scan_en]

# Repair builds buffer trees to this fanout. The default of none let it drive the
# vector broadcast through chains of BUFx2 with ten loads each, whose extracted slew
# reached 340 to 360 ps at SS against the 320 ps limit.
set_max_fanout 8 [current_design]
