# ============================================================================
# rc_layers.tcl : per-layer RC values for the correlation's bad case
# ============================================================================

set_layer_rc -layer M1  -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2  -resistance 4.62311e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3  -resistance 3.63251e-02 -capacitance 1.53955e-01
set_layer_rc -layer M4  -resistance 2.03083e-02 -capacitance 1.89434e-01
set_layer_rc -layer M5  -resistance 1.93005e-02 -capacitance 1.71593e-01
set_layer_rc -layer M6  -resistance 1.18619e-02 -capacitance 1.76146e-01
set_layer_rc -layer M7  -resistance 1.25311e-02 -capacitance 1.47030e-01

set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
set_wire_rc -clock  -resistance 1.93005e-02 -capacitance 1.71593e-01
