proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach setting {CHAINS_ODBS CHAINS_DIR} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    stop "$setting is not set"
  }
}
set databases $::env(CHAINS_ODBS)
set folder $::env(CHAINS_DIR)
set top [expr {[info exists ::env(CHAINS_TOP)] ? $::env(CHAINS_TOP) : 20}]
if {![llength $databases]} {
  stop "no database named"
}
foreach database $databases {
  if {![file exists $database]} {
    stop "no database $database"
  }
}
file mkdir $folder

proc is_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads of a net, split into buffers and other sinks
proc loads {net} {
  set buffers {}
  set sinks 0
  if {$net eq "NULL"} {
    return [list $buffers $sinks]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    } else {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  return [list $buffers $sinks]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {none {}}
}

# register behind a driver, through inverters and one-input cells
proc source_register {inst} {
  for {set step 0} {$step < 4} {incr step} {
    if {[is_register $inst]} {
      return [string map {\\ ""} [$inst getName]]
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr inputs
      }
    }
    if {$inputs != 1} {
      return ""
    }
    lassign [driver [input_net $inst]] kind next
    if {$kind ne "inst"} {
      return ""
    }
    set inst $next
  }
  return ""
}

# buffer structures of one database
# A structure is every buffer reached from one source net through buffers
# alone. Its depth is the longest run of buffers and its width the most
# buffers on one level. It is a chain at width 1, a branched chain when it
# is deeper than wide, and a tree otherwise.
proc structures {block} {
  set roots {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [input_net $inst]
    if {$net eq "NULL"} {
      stop "buffer [$inst getName] has no input net"
    }
    lassign [driver $net] kind source
    if {$kind eq "inst" && [is_buffer $source]} continue
    dict set roots [$net getName] $net
  }

  set result {}
  dict for {name net} $roots {
    lassign [driver $net] kind source
    set source_name [expr {$kind eq "inst" ? [string map {\\ ""} [$source getName]] : ($kind eq "port" ? "port $source" : "undriven")}]
    set source_cell [expr {$kind eq "inst" ? [[$source getMaster] getName] : "-"}]
    set register [expr {$kind eq "inst" ? [source_register $source] : ""}]

    lassign [loads $net] level direct
    set sinks $direct
    set depth 0
    set width 0
    set count 0
    set per_buffer {}
    set cells {}
    while {[llength $level]} {
      incr depth
      set width [expr {max($width, [llength $level])}]
      set next {}
      foreach buffer $level {
        incr count
        dict incr cells [[$buffer getMaster] getName]
        lassign [loads [output_net $buffer]] children buffer_sinks
        incr sinks $buffer_sinks
        lappend per_buffer [expr {$buffer_sinks + [llength $children]}]
        lappend next {*}$children
      }
      set level $next
    }
    if {$count == 1} {
      set shape single
    } elseif {$width == 1} {
      set shape chain
    } elseif {$depth > $width} {
      set shape branched
    } else {
      set shape tree
    }
    lappend result [dict create net $name source $source_name cell $source_cell register $register \
      direct $direct sinks $sinks depth $depth width $width buffers $count shape $shape per_buffer $per_buffer cells $cells]
  }
  return $result
}

# synthesis netlist
set database [lindex $databases 0]
read_db $database
set block [ord::get_db_block]
set found [structures $block]
if {![llength $found]} {
  stop "no buffer in $database"
}

# buffer to buffer links
proc buffer_links {block} {
  set links {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    lassign [driver [input_net $inst]] kind source
    if {$kind eq "inst" && [is_buffer $source]} {
      dict set links [$inst getName] [$source getName]
    }
  }
  return $links
}

set buffers 0
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[is_buffer $inst]} {
    incr buffers
    dict set synthesis_buffers [$inst getName] [[$inst getMaster] getName]
  }
}
set synthesis_links [buffer_links $block]

set table [open $folder/structures.tsv w]
puts $table "source_net\tsource\tsource_cell\tregister\tsinks\tdirect_sinks\tdepth\twidth\tbuffers\tshape\tloads_per_buffer\tcells"
set shapes {}
set depths {}
set loads_per_buffer {}
foreach entry $found {
  puts $table [join [list [dict get $entry net] [dict get $entry source] [dict get $entry cell] [dict get $entry register] \
    [dict get $entry sinks] [dict get $entry direct] [dict get $entry depth] [dict get $entry width] [dict get $entry buffers] \
    [dict get $entry shape] [join [dict get $entry per_buffer] ,] [join [dict get $entry cells] ,]] \t]
  dict incr shapes [dict get $entry shape]
  dict incr depths "[dict get $entry shape] [dict get $entry depth]"
  foreach value [dict get $entry per_buffer] {
    dict incr loads_per_buffer $value
  }
}
close $table

puts "[file tail $database]: $buffers buffers in [llength $found] structures"
dict for {shape number} $shapes {
  puts [format "  %-7s %6d" $shape $number]
}
puts "structures by shape and depth:"
foreach key [lsort -dictionary [dict keys $depths]] {
  puts [format "  %-12s %6d" $key [dict get $depths $key]]
}
puts "buffers by cell:"
set by_cell {}
dict for {name cell} $synthesis_buffers {
  dict incr by_cell $cell
}
foreach cell [lsort [dict keys $by_cell]] {
  puts [format "  %-24s %6d" $cell [dict get $by_cell $cell]]
}
puts "buffers by their own load count:"
foreach key [lsort -integer [dict keys $loads_per_buffer]] {
  puts [format "  %4d loads %6d" $key [dict get $loads_per_buffer $key]]
}

puts "largest $top source nets by sinks:"
set layout "  %-58s %-26s %6s %5s %5s %7s %-8s %s"
puts [format $layout source cell sinks depth width buffers shape loads_per_buffer]
foreach entry [lrange [lsort -integer -decreasing -command {apply {{a b} {
  expr {[dict get $a sinks] - [dict get $b sinks]}
}}} $found] 0 [expr {$top - 1}]] {
  set source [dict get $entry source]
  if {[dict get $entry register] ne "" && [dict get $entry register] ne $source} {
    append source " (from [dict get $entry register])"
  }
  puts [format $layout $source [dict get $entry cell] [dict get $entry sinks] [dict get $entry depth] \
    [dict get $entry width] [dict get $entry buffers] [dict get $entry shape] [join [dict get $entry per_buffer] ,]]
}

# later databases
# A synthesis buffer keeps its instance name through the flow unless a
# repair removes it.
foreach database [lrange $databases 1 end] {
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set later [[$db getChip] getBlock]
  set kept 0
  set resized 0
  foreach name [dict keys $synthesis_buffers] {
    set inst [$later findInst $name]
    if {$inst eq "NULL"} continue
    incr kept
    if {[[$inst getMaster] getName] ne [dict get $synthesis_buffers $name]} {
      incr resized
    }
  }
  set links [buffer_links $later]
  set linked 0
  dict for {name source} $synthesis_links {
    if {[dict exists $links $name] && [dict get $links $name] eq $source} {
      incr linked
    }
  }
  set structures [structures $later]
  set chains 0
  set deepest 0
  foreach entry $structures {
    if {[dict get $entry shape] in {chain branched}} {
      incr chains
    }
    set deepest [expr {max($deepest, [dict get $entry depth])}]
  }
  set total 0
  foreach inst [$later getInsts] {
    if {[is_buffer $inst]} {
      incr total
    }
  }
  puts [format "%s: %d of %d synthesis buffers kept (%d resized), %d of %d buffer-to-buffer links kept; %d buffers in all, %d structures, %d of them chains or branched chains, deepest %d" \
    [file tail $database] $kept [dict size $synthesis_buffers] $resized $linked [dict size $synthesis_links] \
    $total [llength $structures] $chains $deepest]
  odb::dbDatabase_destroy $db
}
