###############################################################################
# cts_setup.tcl  Bank clock pins off the tree before CTS
###############################################################################

# The tree builder would give the sixteen banks a macro tree of their own,
# clocked well apart from the flops. Their clock pins are taken off the net
# here and joined to register leaves once the tree exists (cts_repair.tcl).
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm clk] disconnect
  incr held
}
utl::report "CTS: $held bank clock pins held off the tree"
