# Stage sessions

# Read the corner's Liberty, standard cells first so that the session's units are ps and fF
proc read_libraries {} {
  if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Read constraints and stop on any warning, so that a name that matches nothing never passes silently
proc read_constraints {files} {
  foreach sdc $files {
    puts "Reading $sdc"
    tee -variable messages [list read_sdc $sdc]
    set problems [regexp -all -line -inline -nocase {^.*(?:warning|error).*$} $messages]
    if {[llength $problems]} {
      error "[llength $problems] problems in $sdc"
    }
  }
}

# Open the previous stage's database with its timing setup
proc open_stage {odb sdc_files} {
  read_libraries
  read_db $odb
  read_constraints $sdc_files
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Save the database, and beside it the constraints it was made with
proc save_stage {name sdc_files} {
  set directory $::env(RESULTS_DIR)
  write_db $directory/$name.odb
  set copy [open $directory/$name.sdc w]
  foreach sdc $sdc_files {
    set source [open $sdc]
    puts $copy [read $source]
    close $source
  }
  close $copy
  puts "Saved $directory/$name.odb"
}
