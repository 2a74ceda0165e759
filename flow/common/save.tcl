# Checkpoint of a stage

proc save_stage {name {with_def 0}} {
  global results
  write_db $results/$name.odb
  write_sdc $results/$name.sdc
  if {$with_def} {
    write_def $results/$name.def
  }
}
