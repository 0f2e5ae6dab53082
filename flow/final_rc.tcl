# M8 and M9 carry only the supply mesh and have no resistance in the platform's estimates, which
# stops the drop analysis of the final report. These figures serve that report only; the
# sign-off drop analysis takes the kit's own resistances.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
