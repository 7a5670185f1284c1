# Final report preparation

# Give the top straps their resistance. The platform leaves M8 and M9 without one, which stops the
# power grid analysis; the values are the extraction rules' (ohm per square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
