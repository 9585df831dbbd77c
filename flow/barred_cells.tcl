# Ainslie-L2 barred cell check

# Count instances of barred cells; fillers and taps are placed by name and stay out of the count
set barred_count 0
set barred_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      incr barred_count
      dict incr barred_masters [$master getName]
      break
    }
  }
}

puts "barred cells: $barred_count instances of [join $::env(DONT_USE_CELLS) {, }]"
if {$barred_count} {
  error "barred cells: $barred_count instances remain: $barred_masters"
}
