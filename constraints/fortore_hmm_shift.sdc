###############################################################################
# fortore_hmm_shift.sdc  Scan shift mode constraints (ps, fF)
###############################################################################

#==============================================================================
# Clocks
#==============================================================================
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

#==============================================================================
# Mode
#==============================================================================
# Shift: scan enable high, so every clock gate is open and every scan flop
# takes SI.
set_case_analysis 1 [get_ports scan_en]

#==============================================================================
# Drivers, loads and derates
#==============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports {res_out_* scan_out*}]
set_load 8 [get_ports ring_out_*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their own delays carry 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

#==============================================================================
# Scan chains by clock
#==============================================================================
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  set domain [expr {$chain < 18 ? "core" : "ring"}]
  lappend ${domain}_scan_in  "scan_in\[$chain\]"
  lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in  [get_ports $ring_scan_in]
set ring_scan_out [get_ports $ring_scan_out]

#==============================================================================
# clk_core interfaces
#==============================================================================
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

# header input, west edge
set_input_delay  {*}$core_reference -max 500 [get_ports hdr_in_*]
set_input_delay  {*}$core_reference -min 0   [get_ports hdr_in_*]

# results, east edge
set_output_delay {*}$core_reference -max 600 [get_ports res_out_*]
set_output_delay {*}$core_reference -min 0   [get_ports res_out_*]

# core scan chains 0 to 17, south edge
set_input_delay  {*}$core_reference -max 2500 $core_scan_in
set_input_delay  {*}$core_reference -min 0   $core_scan_in
set_output_delay {*}$core_reference -max 2500 $core_scan_out
set_output_delay {*}$core_reference -min 0   $core_scan_out

# The reset pin is asynchronous and reaches only its reset synchronizer, so
# it is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

#==============================================================================
# clk_ring interfaces
#==============================================================================
set ring_reference [at_mean_arrival clk_ring]

# register ring, north edge (the station strap is budgeted with the frame)
set_input_delay  {*}$ring_reference -max 1800 [get_ports ring_in_*]
set_input_delay  {*}$ring_reference -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 1800 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0    [get_ports ring_out_*]

# ring scan chains 18 and 19, south edge
set_input_delay  {*}$ring_reference -max 2500 $ring_scan_in
set_input_delay  {*}$ring_reference -min 0   $ring_scan_in
set_output_delay {*}$ring_reference -max 2500 $ring_scan_out
set_output_delay {*}$ring_reference -min 0   $ring_scan_out

# The reset pin is asynchronous and reaches only its reset synchronizer, so
# it is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

#==============================================================================
# Crossings between clk_core and clk_ring
#==============================================================================
# Every crossing is a two-flop synchronizer or a word held steady and
# qualified by one, so only the wire delay is bounded, to one shift period,
# and the asynchronous hold check is dropped.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Same bound and reason, core to ring.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
