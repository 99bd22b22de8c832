# ----------------------------------------------------------------------------
# capture_banks.tcl
# Memory read registers fixed along each pin edge
# ----------------------------------------------------------------------------

# A memory's read data has little time left after its clock-to-output, so
# each register it loads directly is set in the first rows beyond the halo,
# under its own pin, before global placement.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]
set fixed 0

foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
    continue
  }
  set box [$memory getBBox]
  set pins_north [expr {[$memory getOrient] in {MX R180}}]

  # Registers fed straight from a read output, with the x of that output
  set sinks {}
  foreach output [$memory getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found pin_x pin_y
    foreach sink [[$output getNet] getITerms] {
      set flop [$sink getInst]
      if {[regexp {^sg13g2_s?df} [[$flop getMaster] getName]] &&
          [[$sink getMTerm] getName] eq "D"} {
        lappend sinks [list $pin_x $flop]
      }
    }
  }

  # Rows just outside the halo, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_north && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {!$pins_north && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # Fill each row from the west, every register at or after its pin
  set row_index 0
  set next_x 0
  foreach sink [lsort -integer -index 0 $sinks] {
    lassign $sink pin_x flop
    set width [[$flop getMaster] getWidth]
    while {1} {
      if {$row_index >= [llength $rows]} {
        error "no row left for the read registers of [$memory getName]"
      }
      set row [lindex $rows $row_index 1]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {max($pin_x - $width / 2, $next_x, [$row_box xMin])}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
      if {$x + $width <= [$row_box xMax]} {
        break
      }
      incr row_index
      set next_x 0
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    set next_x [expr {$x + $width}]
    incr fixed
  }
}
puts "read registers fixed beside their memories: $fixed"
