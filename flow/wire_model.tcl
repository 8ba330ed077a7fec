# Calibrated wire parasitics

# Set the layer values of the global-route estimate
# Each value is fitted to the extracted wires of run r07 against the
# global-route length on that layer, so it also absorbs the router's
# change of layer and length. M1 carries no global routes and keeps the
# platform's value.
set_layer_rc -layer M2 -resistance 3.774e-2 -capacitance 1.562e-1
set_layer_rc -layer M3 -resistance 4.295e-2 -capacitance 2.076e-1
set_layer_rc -layer M4 -resistance 2.473e-2 -capacitance 2.205e-1
set_layer_rc -layer M5 -resistance 2.150e-2 -capacitance 2.029e-1
set_layer_rc -layer M6 -resistance 1.056e-2 -capacitance 1.683e-1
set_layer_rc -layer M7 -resistance 1.305e-2 -capacitance 1.729e-1

# Set the via resistances to 0.81 of the platform's
set_layer_rc -via V1 -resistance 1.395e-2
set_layer_rc -via V2 -resistance 1.395e-2
set_layer_rc -via V3 -resistance 1.395e-2
set_layer_rc -via V4 -resistance 9.567e-3
set_layer_rc -via V5 -resistance 9.567e-3
set_layer_rc -via V6 -resistance 6.649e-3
set_layer_rc -via V7 -resistance 6.649e-3

# Set the placement estimate
# Only a stage that calls this procedure takes the fitted placement values;
# the global-routing stage keeps the platform's, since its hold repair on
# placement estimates is judged again on extracted wires. The clock keeps
# the platform's M5 values, which track the extracted arrivals better than
# a fit does.
proc wire_model_placement {} {
    set_wire_rc -signal -resistance 4.079e-2 -capacitance 2.267e-1
    set_wire_rc -clock -resistance 1.930e-2 -capacitance 1.716e-1
}
