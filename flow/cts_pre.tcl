# ==============================================================================
# cts_pre.tcl
# SRAM clock pins off the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, which lands
# them far from the registers that drive their inputs. They are taken off here
# and hung on the register tree by cts_post.tcl, which reads this list.
set ::sram_clock_sources {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_iterm [$inst findITerm clk]
  set source_net  [$clock_iterm getNet]
  lappend ::sram_clock_sources [list [$inst getName] [$source_net getName]]
  $clock_iterm disconnect
}
utl::info FLW 910 "Took [llength $::sram_clock_sources] SRAM clock pins off the tree."
