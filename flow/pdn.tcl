###############################################################################
# pdn.tcl  Power grid: rails, M9 straps, M8 over the banks
###############################################################################

#==============================================================================
# Supply nets
#==============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#==============================================================================
# Core grid
#==============================================================================
# The M9 pitch leaves a full VDD and a full VSS strap over every bank, the
# 8.36 um result bank included (pitch plus width 7.6 um).
set strap_width 1.2
set strap_pitch 6.4
set pair_gap    [expr {$strap_pitch / 2.0 - $strap_width}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -spacing $pair_gap \
  -pitch $strap_pitch -offset 1.0

add_pdn_connect -grid core_grid -layers {M1 M2}

# Stacks from the rails to M9 are kept to two cut columns, so they block only
# a few M3, M5 and M7 tracks under each strap. The default cut pitch puts V6
# cuts 34 nm apart, against a 45 nm rule, and 80 nm left V8 cuts closer than
# their 57 nm rule (run r09), so the stack takes the 114 nm that V8 needs.
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

#==============================================================================
# Bank grid
#==============================================================================
# M8 runs over the bank rows only: over cell rows an M8 strap blocks the rail
# stacks beneath it and leaves those rails unconnected (PDN-0178).
define_pdn_grid -name bank_grid -macro -voltage_domains CORE \
  -cells [list $::env(KEY_BANK_MACRO) $::env(RESULT_BANK_MACRO)] \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

add_pdn_stripe -grid bank_grid -layer M8 -width $strap_width -spacing $pair_gap \
  -pitch $strap_pitch -offset 1.0

# Each M8 strap lands on the bank's M4 supply stripes beneath it through a
# stack of six cuts. A stack at every M9 crossing, as first built, fed a bank
# over a single V5 cut and left 22% drop (run r08). Six cuts keep the M5 and
# M7 pads of a stack under their 480 nm and 640 nm limits on horizontal width
# (12 broke the M7 rule in run r09), and block only half a micron of vertical
# tracks over the banks at each strap.
add_pdn_connect -grid bank_grid -layers {M4 M8} -max_columns 6 -cut_pitch 0.08

# Wider cut pitch than pdngen's default, which breaks the V8 spacing rule.
add_pdn_connect -grid bank_grid -layers {M8 M9} -cut_pitch 0.114
