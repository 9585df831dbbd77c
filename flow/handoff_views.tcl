# Ainslie-L2 hand-off views of one corner

set corner $::env(HANDOFF_CORNER)
set def_file $::env(FINAL_DEF)
set spef_file $::env(FINAL_SPEF)
set sdc_file $::env(HANDOFF_SDC)
set lib_file $::env(HANDOFF_LIB_OUT)
set start [clock seconds]

proc progress {text} {
  puts "handoff views $::corner: $text ([expr {[clock seconds] - $::start}] s)"
}

# Put a comment block in front of a written file
proc prepend_header {file open_mark close_mark lines} {
  set handle [open $file]
  set body [read $handle]
  close $handle
  set handle [open $file w]
  if {$close_mark eq ""} {
    foreach line $lines {
      puts $handle "$open_mark $line"
    }
  } else {
    puts $handle $open_mark
    foreach line $lines {
      puts $handle "   $line"
    }
    puts $handle $close_mark
  }
  puts -nonewline $handle $body
  close $handle
}

# Refuse missing inputs
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) [list $def_file $spef_file $sdc_file]] {
  if {![file readable $file]} {
    error "handoff views: cannot read $file"
  }
}

# Read the kit, the macros and the final layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $def_file
progress "read the layout"

# Write the abstract once
if {[info exists ::env(HANDOFF_LEF_OUT)] && $::env(HANDOFF_LEF_OUT) ne ""} {
  set lef_file $::env(HANDOFF_LEF_OUT)
  write_abstract_lef -bloat_occupied_layers $lef_file
  prepend_header $lef_file "#" "" [list \
    "Ainslie-L2 abstract" \
    "Written by flow/handoff_views.tcl (write_abstract_lef -bloat_occupied_layers)" \
    "from the final layout $def_file"]
  progress "wrote $lef_file"
}

# Drop the driving cell of each clock port, because write_timing_model counts it into every arc
# and the top adds its own clock driver
set handle [open $sdc_file]
set text [read $handle]
close $handle
set clock_ports {}
foreach {match port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text] {
  lappend clock_ports $port
}
if {![llength $clock_ports]} {
  error "handoff views: no clock port found in $sdc_file"
}
if {![regexp -line {^set_timing_derate } $text]} {
  error "handoff views: $sdc_file sets no timing derate"
}
set kept {}
set dropped {}
foreach line [split $text "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    lappend dropped $port
    continue
  }
  lappend kept $line
}
if {[lsort $dropped] ne [lsort $clock_ports]} {
  error "handoff views: expected one driving cell on each clock port ($clock_ports), dropped ($dropped)"
}
set view_sdc $::env(HANDOFF_WORK)/view_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [join $kept "\n"]
close $handle
progress "dropped the driving cell of [join $clock_ports {, }]"

# Time the extracted layout and write this corner's view
read_spef $spef_file
utl::redirectStringBegin
set failed [catch {read_sdc $view_sdc} message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$failed} {
  error "handoff views: $view_sdc stopped: $message"
}
if {[regexp -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_log line]} {
  error "handoff views: $view_sdc warned: $line"
}
write_timing_model -library_name ainslie_l2_$corner -cell_name ainslie_l2 $lib_file
prepend_header $lib_file "/*" "*/" [list \
  "Ainslie-L2 timing view, corner $corner" \
  "Written by flow/handoff_views.tcl (write_timing_model) in a session of this corner alone, from" \
  "the final layout $def_file" \
  "with the sign-off's parasitics $spef_file and the functional constraints [file tail $sdc_file]," \
  "without a driving cell on the clock ports. The arcs hold the derates that those constraints set."]
set handle [open $lib_file]
set written [read $handle]
close $handle
if {![regexp {cell \(\"?ainslie_l2\"?\)} $written]} {
  error "handoff views: $lib_file has no cell ainslie_l2"
}
progress "wrote $lib_file"
