# M8 AND M9 RESISTANCE
# Values of the extraction rules; the platform leaves these layers at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
