# M8 AND M9 RESISTANCE

# The platform leaves M8 and M9 without resistance, and the drop analysis of the final report stops on that
# (PSM-0021). The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147
