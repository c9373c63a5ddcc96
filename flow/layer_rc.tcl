# M8 and M9 carry no resistance in the platform, which stops the IR analysis (PSM-0021).
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
