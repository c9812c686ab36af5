# ASAP7 wire parasitics

# Layers
# M2 to M6 carry the resistance and capacitance per um that the kit's extraction rules gave the routed
# slice of run R4, fitted over the layer lengths of its 32,472 signal nets. The kit's own values were up to
# 50% lower in resistance on M2 to M4, so global-route timing read about 20 ps better than extraction on
# the worst path. M1's capacitance is a tiny positive value, because the kit's extraction fit gives a
# negative one.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 6.32E-02 -capacitance 1.76E-01
set_layer_rc -layer M3 -resistance 5.33E-02 -capacitance 1.55E-01
set_layer_rc -layer M4 -resistance 3.09E-02 -capacitance 2.20E-01
set_layer_rc -layer M5 -resistance 1.95E-02 -capacitance 1.97E-01
set_layer_rc -layer M6 -resistance 1.26E-02 -capacitance 1.88E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# M8 and M9 carry no resistance in the kit's LEF, which stops the power-grid analysis.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# Vias
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
