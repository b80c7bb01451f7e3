set_layer_rc -layer Metal2 -resistance 2.5E-03 -capacitance 1.7E-04
set_layer_rc -layer Metal3 -resistence 1.5E-03 -capacitance 1.8E-04
set_layer_rc -via Via1 -resistance 2.0E-3
