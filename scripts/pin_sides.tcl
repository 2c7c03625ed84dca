# port patterns by die edge
set pin_sides {
  west {clk rst_n tower_*}
  east {cluster_*}
  south {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}
}

# One message for each signal pin that is not placed, lies off its edge or
# matches no pattern, and for each pattern that matches no port.
proc pin_side_failures {block} {
  set failures {}
  set die [$block getDieArea]
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $::pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
          dict set matched $pattern 1
        }
      }
    }
    if {$expected eq ""} {
      lappend failures "pin $name has no planned edge"
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend failures "pin $name is not placed"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set on_side {}
        if {[$box xMin] == [$die xMin]} { lappend on_side west }
        if {[$box xMax] == [$die xMax]} { lappend on_side east }
        if {[$box yMin] == [$die yMin]} { lappend on_side south }
        if {[$box yMax] == [$die yMax]} { lappend on_side north }
        if {$expected ni $on_side} {
          lappend failures "pin $name is on the [expr {[llength $on_side] ? [join $on_side /] : "no"}] edge, not the $expected one"
        }
      }
    }
  }
  dict for {side patterns} $::pin_sides {
    foreach pattern $patterns {
      if {![dict exists $matched $pattern]} {
        lappend failures "no port matches $pattern"
      }
    }
  }
  return $failures
}
