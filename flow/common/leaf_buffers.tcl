# Leaf buffers for flops on trunks

# Give flops left on a trunk net a leaf buffer of their own, eight at most, since
# the global router treats a net with a register clock pin as a leaf and ignores
# the clock layer range on it. Each entry of pins is {iterm x y}. The buffer is the
# level's leaf cell where it sets one (the partition), else sg13g2_buf_16.
proc leaf_buffers {net pins} {
  set block [ord::get_db_block]
  set cell [expr {[info exists ::env(RFI_CLOCK_LEAF_CELL)] ? $::env(RFI_CLOCK_LEAF_CELL) : "sg13g2_buf_16"}]
  set group 0
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set some [lrange $pins $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach entry $some {
      lassign $entry pin x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name [string map {. _ / _ \\ {} [ _ ] _} [$net getName]]_$group
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_leaf_$name]
    set leaf_net [odb::dbNet_create $block clknet_leaf_$name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach entry $some {
      set pin [lindex $entry 0]
      $pin disconnect
      $pin connect $leaf_net
    }
    $buffer setLocation [expr {round($sum_x / [llength $some])}] [expr {round($sum_y / [llength $some])}]
    $buffer setPlacementStatus PLACED
    incr group
  }
  return $group
}
