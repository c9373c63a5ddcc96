# Synthesis settings, kept apart so that a change here alone reruns Yosys

# The platform's adder map (FAx1, HAxp5) and the generic ABC pass both cost speed
# at this clock. The final ABC mapping still runs, with the clock period below.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 925.9
export SYNTH_HIERARCHICAL = 0


# Cells kept out of synthesis. The platform sets DONT_USE_CELLS itself, so flow.mk
# passes this list on make's command line. DFFHQx4 has no scan twin, scan flops come
# in after the floorplan, and the netlist is mapped in LVT alone, so that SLVT is
# added only where timing repair needs it.
DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* SDF* *_ASAP7_75t_R *_ASAP7_75t_SL
