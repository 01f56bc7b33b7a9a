source $::env(FLOW_DIR)/common.tcl

# The router keeps its pin-access points in the database, and those it makes for the cells that repair adds take
# their order from memory addresses, so two clean builds store the same layout in different bytes. Each detailed
# route computes them again, and no view carries them, so the final database goes without them. The points are
# removed in id order first, since clearing a master's lists frees them in the lists' own order.
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]

set points 0
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
  incr points
}

set patterns 0
foreach inst [$block getInsts] {
  set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
  $inst setPinAccessIdx 0
}

# Lists are cleared past the highest index that a cell uses, in case a master keeps one that no cell uses now.
# Clearing a list that does not exist changes nothing.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    for {set index 0} {$index < $patterns + 16} {incr index} {
      $master clearPinAccess $index
    }
  }
}

puts "clear_access: $points access points removed, pin-access patterns 0 to [expr {$patterns - 1}] in use"
write_db $::env(BUILD_DIR)/final.odb
