###############################################################################
# parasitics.tcl  Wire and layer RC for estimates
###############################################################################

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis; take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# The platform's clock estimate (51 ohm/um) is far above M6, where the tree
# is routed.
set_wire_rc -clock -layer M6

# The technology LEF gives the cuts no resistance, so the final extraction
# left them out and read clock-pin slews about half of sign-off's. The
# database takes the platform's figures per cut, as above.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
