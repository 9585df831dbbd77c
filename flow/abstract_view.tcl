# Ainslie-L2 abstract view of a final DEF, for comparing releases

foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(ABSTRACT_DEF)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF_OUT)
puts "abstract view: wrote $::env(ABSTRACT_LEF_OUT) from $::env(ABSTRACT_DEF)"
