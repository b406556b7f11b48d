# ==============================================================================
# eco1_clean_route.tcl
# Route of a cleanup round: eco1_route.tcl with the router stopped early
# ==============================================================================

# In a cleanup round the router met 9 violations after its fourth pass and
# kept them for the next ten passes at about a minute each: they lie
# against keep-out boxes, which exist only in the scratch copy. The round
# therefore stops the router after 8 passes, and the next round's check
# reads the merged database. Everything else is eco1_route.tcl.
rename detailed_route eco1_detailed_route
proc detailed_route { args } {
  eco1_detailed_route {*}$args -droute_end_iter 8
}
source [file join [file dirname [info script]] eco1_route.tcl]
