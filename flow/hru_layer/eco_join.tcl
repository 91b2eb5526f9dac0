# Layer partition hit-cap layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl

set results $::env(RESULTS_DIR)

# Routes of a DEF's NETS section, by net name, for the nets that are not also special
proc net_routes {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set routes [dict create]
  set special [dict create]
  set section ""
  set name ""
  foreach line $lines {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
      continue
    }
    if {[string match {END *NETS*} $line]} {
      set section ""
      continue
    }
    if {$section eq "SPECIALNETS"} {
      if {[regexp {^\s*- (\S+)} $line -> held]} {
        dict set special $held 1
      }
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> next]} {
      if {[dict exists $special $next]} {
        continue
      }
      set name $next
      set statement ""
    }
    if {$name ne ""} {
      append statement " " $line
      if {[string match {*;} [string trimright $line]]} {
        if {[regexp {\+ ROUTED (.*);\s*$} $statement -> wiring]} {
          dict set routes $name [list [regexp -inline {NONDEFAULTRULE (\S+)} $statement] $wiring]
        }
        set name ""
      }
    }
  }
  return $routes
}

# Write a net's wires from its DEF wiring
proc encode_wire {net rule wiring} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
  foreach path [split [regsub -all {\s+NEW\s+} [string trim $wiring] "\n"] \n] {
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $path]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$rule ne ""} {
      odb::dbWireEncoder_newPath $encoder $layer ROUTED [[$block findNonDefaultRule $rule] getLayerRule $layer]
    } else {
      odb::dbWireEncoder_newPath $encoder $layer ROUTED
    }
    set x 0
    set y 0
    for {set index 1} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set end [lsearch -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
        set index $end
        lassign $values new_x new_y extension
        set x [expr {$new_x eq "*" ? $x : $new_x}]
        set y [expr {$new_y eq "*" ? $y : $new_y}]
        if {$extension ne ""} {
          odb::dbWireEncoder_addPoint $encoder $x $y $extension
        } else {
          odb::dbWireEncoder_addPoint $encoder $x $y
        }
      } elseif {$token eq "RECT"} {
        set end [lsearch -start $index $tokens ")"]
        odb::dbWireEncoder_addRect $encoder {*}[lrange $tokens [expr {$index + 2}] [expr {$end - 1}]]
        set index $end
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        odb::dbWireEncoder_addTechVia $encoder $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        odb::dbWireEncoder_addVia $encoder $via
      } else {
        error "eco: cannot read '$token' in the wiring of [$net getName]"
      }
    }
  }
  odb::dbWireEncoder_end $encoder
}

# Fill the layout of the change as the routing session saw it
read_libraries
read_db $results/5_1_eco.odb
set block [ord::get_db_block]
filler_placement $::env(FILL_CELLS)
global_connect

# Take the routes of the change
set routes [net_routes $results/5_2_routed.def]
dict for {name route} $routes {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the routed net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lassign $route rule wiring
  encode_wire $net [lindex $rule 1] $wiring
}
puts "eco: took the routes of [dict size $routes] nets"
if {![design_is_routed]} {
  error "Nets are left unrouted"
}
save_stage 5_2_route $::env(SDC_FILE)
