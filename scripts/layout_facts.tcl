# Layout facts for the views check

set database $::env(FACTS_DB)
set facts_file $::env(FACTS_FILE)
set_thread_count 2
if {![file exists $database]} {
  puts "layout_facts: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "layout_facts: $database holds no block"
  exit 1
}
set facts [open $facts_file w]

proc microns {value} {
  format %.3f [expr {$value / 1e3}]
}

# Write the outline
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  puts "layout_facts: the die does not start at the origin"
  exit 1
}
puts $facts "size [microns [$die xMax]] [microns [$die yMax]]"

# Write every pin shape with its direction and use
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName]\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}

# Collect the layers that hold shapes, cut layers aside
proc occupy {layer} {
  global occupied
  if {$layer ne "NULL" && [$layer getType] ne "CUT"} {
    set occupied([$layer getName]) 1
  }
}

proc occupy_via {via} {
  occupy [$via getTopLayer]
  occupy [$via getBottomLayer]
}

array set occupied {}
puts "layout_facts: reading cell and macro views"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        occupy [$box getTechLayer]
      }
    }
  }
  foreach box [$master getObstructions] {
    occupy [$box getTechLayer]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      occupy [$box getTechLayer]
    }
  }
}

puts "layout_facts: reading supply wires"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        occupy_via $via
      } else {
        occupy [$box getTechLayer]
      }
    }
  }
}

puts "layout_facts: reading signal wires"
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      occupy [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      occupy_via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      occupy_via [$decoder getVia]
    }
  }
}
foreach layer [lsort [array names occupied]] {
  puts $facts "layer $layer"
}
close $facts
puts "layout_facts: wrote $facts_file"
