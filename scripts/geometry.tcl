# Box arithmetic for the layout measurements

# Return the overlap of two boxes {x1 y1 x2 y2}, in um2
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}
