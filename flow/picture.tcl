read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)

# units of the gates for the placement picture
if {[info exists ::env(PICTURE_UNITS)]} {
  proc stop {message} {
    puts "picture: $message"
    exit 1
  }
  source [file dirname [info script]]/picture_units.tcl
  set file [open $::env(PICTURE_UNITS) w]
  foreach {name unit} [label_all] {
    puts $file "$name\t$unit"
  }
  close $file
}
