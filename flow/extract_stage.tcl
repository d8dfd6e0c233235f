# Extraction runs in OpenROAD on the stage's DEF, as sign-off runs it.
set extract_script [file join [file dirname [info script]] extract.tcl]

proc extract_stage {name spef} {
  global build_dir extract_script
  set ::env(EXTRACT_DEF) $build_dir/$name.def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -threads 1 -no_init -no_splash -exit $extract_script >& $build_dir/${name}_extract.log
}
