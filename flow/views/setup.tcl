# Hand-off view setup

# Read an input named by the environment, or stop
proc views_input {name} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$name is not set"
  }
  foreach path $::env($name) {
    if { ![file exists $path] } {
      error "$name: $path is missing"
    }
  }
  return $::env($name)
}

proc views_output {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  file mkdir [file dirname $::env($name)]
  return $::env($name)
}

proc views_read_libs {} {
  set libs [views_input VIEWS_LIBS]
  foreach lib $libs {
    read_liberty $lib
  }
  puts "Views: [llength $libs] Liberty files of the $::env(VIEWS_CORNER) corner"
}

proc views_read_db {} {
  set db [views_input VIEWS_DB]
  read_db $db
  puts "Views: database $db, [llength [[ord::get_db_block] getInsts]] instances"
}
