# Bad input for scripts/check_floorplan.tcl: the flow's routing settings with signals
# allowed up to M9, which the check must refuse (make check-floorplan-bad)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
