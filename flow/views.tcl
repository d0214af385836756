###############################################################################
# views.tcl  Abstract, timing model or constraints of a final block
###############################################################################

set kind   $::env(VIEWS_KIND)
set output $::env(VIEWS_OUTPUT)

#==============================================================================
# Abstract
#==============================================================================
# M2 to M7 carry the block's signal routing and M8 and M9 its grid, so every
# layer that it uses is blocked over the whole outline.
if {$kind eq "lef"} {
  read_db $::env(VIEWS_DB)
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

#==============================================================================
# Block at one corner
#==============================================================================
suppress_message STA 1212
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The constraints count the port budgets from the mean register arrival only
# once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

#==============================================================================
# Views
#==============================================================================
switch $kind {
  model {
    write_timing_model -library_name fortore_hmm_$::env(VIEWS_CORNER) -cell_name fortore_hmm $output
  }
  sdc {
    write_sdc -no_timestamp $output
  }
  default {
    error "unknown view $kind"
  }
}
