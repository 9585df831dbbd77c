# Ainslie-L2 metal-only ECO: change list

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_db $::env(METAL_IN)
set block [ord::get_db_block]

proc fail {text} {
  puts "eco metal: FAIL $text"
  exit 1
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

# Read the change list: instance, pin, net in 1.2, new net
set changes {}
set list [open $::env(METAL_CHANGES)]
set number 0
foreach line [split [read $list] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  set fields [split [string trimright $line "\r"] "\t"]
  if {[llength $fields] != 4 || "" in $fields} {
    fail "line $number is not four tab-separated fields: $line"
  }
  lappend changes [list $number {*}$fields]
}
close $list
if {[llength $changes] == 0} {
  fail "no changes in $::env(METAL_CHANGES)"
}
puts "eco metal: [llength $changes] pin changes read from $::env(METAL_CHANGES)"

# Check every line against the database before any edit
set pins_seen [dict create]
set new_nets {}
foreach change $changes {
  lassign $change number inst_name pin_name old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "line $number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "line $number: instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    fail "line $number: $inst_name/$pin_name is a supply pin"
  }
  if {[dict exists $pins_seen $inst_name/$pin_name]} {
    fail "line $number: $inst_name/$pin_name is changed on line [dict get $pins_seen $inst_name/$pin_name] already"
  }
  dict set pins_seen $inst_name/$pin_name $number
  set present [net_name [$iterm getNet]]
  if {$present ne $old_name} {
    fail "line $number: $inst_name/$pin_name is on $present in the database, not on $old_name"
  }
  if {$new_name eq "-"} {
    fail "line $number: $inst_name/$pin_name would be left open"
  }
  set net [$block findNet $new_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $new_name]} {
      fail "line $number: no net $new_name, and a new net's name must start with eco_"
    }
    if {$new_name ni $new_nets} {
      lappend new_nets $new_name
    }
  } elseif {[$net getSigType] ni {SIGNAL CLOCK}} {
    fail "line $number: $new_name is a [$net getSigType] net"
  } elseif {[$net isSpecial]} {
    fail "line $number: $new_name is a special net"
  }
}

# Record the cells, then reconnect the pins
set start [cell_places $block]
foreach name $new_nets {
  odb::dbNet_create $block $name
  puts "eco metal: net $name created"
}
# The spares and their tie nets are dont_touch, which refuses any reconnection (ODB-0370), so each mark is
# lifted for the edit and put back after it.
set changed [dict create]
foreach change $changes {
  lassign $change number inst_name pin_name old_name new_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set held {}
  foreach object [list $inst [$iterm getNet] [$block findNet $new_name]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old_name ne "-"} {
    $iterm disconnect
    dict set changed $old_name 1
  }
  $iterm connect [$block findNet $new_name]
  dict set changed $new_name 1
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "eco metal: $inst_name/$pin_name $old_name -> $new_name"
}

# Check that every changed net has exactly one driver
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "net $name has $drivers drivers after the change"
  }
  if {$loads == 0} {
    puts "eco metal: net $name drives no pin after the change"
  }
}

# Check that no cell was added, removed, resized, moved or swapped
if {[cell_places $block] ne $start} {
  fail "the cells differ from the input database"
}

# Remove the old wires of the changed nets
set wires 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  if {[llength [$net getSWires]] > 0} {
    fail "changed net $name has special wires"
  }
}
puts "eco metal: [dict size $changed] nets changed ([llength $new_nets] new), wires of $wires removed"

set out [open $::env(METAL_OUT).nets w]
puts $out [join [lsort [dict keys $changed]] "\n"]
close $out
write_db $::env(METAL_OUT).odb
write_def $::env(METAL_OUT).def
