# Ainslie-L2 metal-only ECO: new wires into the patched database

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_db $::env(METAL_PATCHED)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

proc fail {text} {
  puts "eco metal write: FAIL $text"
  exit 1
}
source $::env(METAL_CHECKS_TCL)

# Draw each changed net's wires as the router wrote them, step by step
set encoder [odb::dbWireEncoder]
set net "NULL"
set nets 0
set steps 0
set list [open $::env(METAL_WIRES)]
foreach line [split [read $list] "\n"] {
  if {$line eq ""} {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    net {
      if {$net ne "NULL"} {
        $encoder end
      }
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        fail "no net [lindex $words 1]"
      }
      if {[$net getWire] ne "NULL"} {
        fail "net [lindex $words 1] has wires already"
      }
      set rule "NULL"
      if {[lindex $words 2] ne "-"} {
        set rule [$block findNonDefaultRule [lindex $words 2]]
        if {$rule eq "NULL"} {
          fail "no rule [lindex $words 2]"
        }
      }
      $encoder begin [odb::dbWire_create $net]
      incr nets
    }
    path {
      set layer [$tech findLayer [lindex $words 1]]
      if {$layer eq "NULL"} {
        fail "no layer [lindex $words 1]"
      }
      if {$rule ne "NULL" && [lindex $words 2] ne "taper"} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
    }
    point {
      if {[llength $words] != 3} {
        fail "a wire end with its own extension is not handled: $line"
      }
      $encoder addPoint [lindex $words 1] [lindex $words 2]
    }
    tech_via {
      set via [$tech findVia [lindex $words 1]]
      if {$via eq "NULL"} {
        fail "no via [lindex $words 1]"
      }
      $encoder addTechVia $via
    }
    block_via {
      set via [$block findVia [lindex $words 1]]
      if {$via eq "NULL"} {
        fail "no via [lindex $words 1] in the design"
      }
      $encoder addVia $via
    }
    rect {
      $encoder addRect {*}[lrange $words 1 4]
    }
    default {
      fail "unparsed line: $line"
    }
  }
  incr steps
}
close $list
if {$net ne "NULL"} {
  $encoder end
}
puts "eco metal write: $nets nets drawn in $steps steps"

# Check the whole design for opens and violations; the report is empty when there are none
set faults [metal_wiring_faults]
drt::check_drc -output_file $::env(METAL_OUT).drc.rpt
if {![file exists $::env(METAL_OUT).drc.rpt]} {
  fail "no report $::env(METAL_OUT).drc.rpt"
}
puts "eco metal write: $faults wiring faults, check report of [file size $::env(METAL_OUT).drc.rpt] bytes"
if {$faults != 0} {
  fail "the wiring has $faults faults"
}
if {[file size $::env(METAL_OUT).drc.rpt] != 0} {
  fail "the design has violations, see $::env(METAL_OUT).drc.rpt"
}

# Write the database, the DEF and the netlist, then the extraction
write_db $::env(METAL_OUT).odb
write_def $::env(METAL_OUT).def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $::env(METAL_OUT).v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(METAL_OUT).spef
