# Nets that share their name with an instance
# SPEF names a net's internal nodes NET:INDEX, and OpenSTA's reader, finding
# an instance of that name, takes such a node for one of the instance's pins
# (STA-1652) and drops it, so the net is timed on a broken network.
# insert_buffer numbers buffers and nets from one counter, so a script that
# gives both the same prefix makes such pairs: R32's southeast configuration
# buffers made 270. Each such net gets the suffix _net, or _net and a number
# where that is taken too. Nets are visited in the database's order, so the
# names are the same in every session that renames the same database.
proc unique_net_names { block } {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] eq "NULL" } {
      continue
    }
    set new "${name}_net"
    set index 0
    while { [$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL" } {
      incr index
      set new "${name}_net$index"
    }
    $net rename $new
    incr renamed
  }
  utl::info FLW 7192 "$renamed nets renamed that shared their name with an instance."
  check_unique_net_names $block
  return $renamed
}

# The check that stands behind the renaming, and alone on a database that has
# not been renamed
proc check_unique_net_names { block } {
  set shared {}
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] ne "NULL" } {
      lappend shared [$net getName]
    }
  }
  if { [llength $shared] } {
    utl::error FLW 7193 "[llength $shared] nets share their name with an instance, such as [lrange $shared 0 2]."
  }
}
