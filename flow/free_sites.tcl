# Free sites in the placement rows

# Collect the boxes of the fixed cells
proc fixed_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Find the left edge on a row nearest to centering a span of this width at x, or "" when no gap is wide enough
# Every box in boxes is kept clear, so cells placed FIXED here never overlap another fixed cell.
proc free_left {row width x boxes} {
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set row_end [expr {$row_x + $site * [$row getSiteCount]}]

  # Sort the blocked stretches of the row
  set blocked {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $row_y + $height && $y1 > $row_y && $x1 > $row_x && $x0 < $row_end} {
      lappend blocked [list $x0 $x1]
    }
  }

  # Walk the gaps between them
  set want [expr {$row_x + $site * round(double($x - $width / 2 - $row_x) / $site)}]
  set best ""
  set start $row_x
  foreach stretch [concat [lsort -integer -index 0 $blocked] [list [list $row_end $row_end]]] {
    lassign $stretch x0 x1
    set low [expr {$row_x + $site * int(ceil(double($start - $row_x) / $site))}]
    set high [expr {$row_x + $site * int(floor(double(min($x0, $row_end) - $width - $row_x) / $site))}]
    if {$high >= $low} {
      set left [expr {min(max($want, $low), $high)}]
      if {$best eq "" || abs($left - $want) < abs($best - $want)} {
        set best $left
      }
    }
    set start [expr {max($start, $x1)}]
  }
  return $best
}

# Find the free place nearest to centering a span at (x, y) over every row, as {row left cost}
proc nearest_free {rows width x y boxes} {
  set by_distance {}
  foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    lappend by_distance [list $row [expr {abs($row_y + [[$row getSite] getHeight] / 2 - $y)}]]
  }
  set best ""
  foreach entry [lsort -integer -index 1 $by_distance] {
    lassign $entry row dy
    if {$best ne "" && $dy >= [lindex $best 2]} {
      break
    }
    set left [free_left $row $width $x $boxes]
    if {$left eq ""} {
      continue
    }
    set cost [expr {$dy + abs($left + $width / 2 - $x)}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $row $left $cost]
    }
  }
  return $best
}
