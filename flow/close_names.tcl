# ==============================================================================
# close_names.tcl
# Net names that an instance already holds
# ==============================================================================

# The root buffers of global routing share their name with their output net
# (grt_post.tcl). A SPEF reader takes a node such as NAME:22 of that net for
# a pin of the instance, so the net's parasitics are read only in part. Each
# such net is renamed with the suffix _net.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { [[ord::get_db_block] findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 8170 "$renamed nets renamed apart from instances of the same name."
