# Flat timing of the assembled unit

# Read the settings
proc setting {name default} {
  if {[info exists ::env(FLAT_$name)]} {
    return $::env(FLAT_$name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set scope [setting SCOPE unit]
set out_dir [setting OUT build/flat]
set dry_run [setting DRY_RUN 0]
set libraries [setting LIBS {}]
set top_netlist [setting TOP_NETLIST build/hru/6_final.v]
set top_spef [setting TOP_SPEF build/hru/6_final.spef]
set top_def [setting TOP_DEF build/hru/6_final.def]
set layer_netlist [setting LAYER_NETLIST build/hru_layer/6_final.v]
set layer_spef [setting LAYER_SPEF build/hru_layer/6_final.spef]
set top_sdc [setting TOP_SDC flow/hru/$mode.sdc]
set layer_sdc [setting LAYER_SDC flow/hru_layer/$mode.sdc]
set partition_count 8

# The fakeram views are typical only, so their arcs must carry this derate (early, late)
set typical_derate {0.90 1.10}

if {$scope eq "partition"} {
  set run partition_${mode}_$corner
} else {
  set run ${mode}_$corner
}
file mkdir $out_dir
set report_file $out_dir/$run.rpt
set report [open $report_file w]
set problems {}
set started [clock seconds]

proc say {text} {
  puts $::report $text
  flush $::report
  puts $text
}

proc progress {text} {
  puts [format "flat timing %s \[%4ds\]: %s" $::run [expr {[clock seconds] - $::started}] $text]
}

proc problem {text} {
  lappend ::problems $text
  say "FAIL: $text"
}

# Run a command and return what it printed. OpenSTA's with_output_to_variable swallows errors, so this one
# passes them on after printing the output.
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    return -options $options $result
  }
  return $text
}

proc ps {seconds} {
  if {abs($seconds) > 1e-3} {
    return inf
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Write the verdict and stop
proc finish {} {
  if {$::dry_run} {
    say "DRY RUN: no top SPEF, so top-level wires carry no parasitics"
  }
  if {[llength $::problems]} {
    say "RESULT $::run FAIL ([llength $::problems] problems)"
    foreach text $::problems {
      say "  $text"
    }
  } else {
    say "RESULT $::run PASS"
  }
  close $::report
  progress "done, report in $::report_file"
  exit [expr {[llength $::problems] ? 1 : 0}]
}

say "Flat timing, scope $scope, mode $mode, corner $corner"
if {$dry_run} {
  say "DRY RUN: the top is not routed, and its wires are timed without parasitics"
}

# Check the inputs
if {$scope eq "partition"} {
  set inputs [list $layer_netlist $layer_spef $layer_sdc]
} else {
  set inputs [list $top_netlist $top_def $layer_netlist $layer_spef $top_sdc $out_dir/partition_${mode}_$corner.tcl]
  if {!$dry_run} {
    lappend inputs $top_spef
  }
}
if {![llength $libraries]} {
  problem "no Liberty files given (FLAT_LIBS)"
}
foreach file [concat $libraries $inputs] {
  if {![file readable $file]} {
    problem "missing input $file"
  }
}
if {[llength $problems]} {
  finish
}
foreach file $inputs {
  say "Input $file"
}

# Read the corner's Liberty, standard cells first so that the session's units are ps and fF
progress "reading [llength $libraries] libraries at $corner"
foreach library $libraries {
  read_liberty $library
}

# Link the netlists
progress "linking"
read_verilog $layer_netlist
if {$scope eq "partition"} {
  set log [capture {link_design hru_layer}]
} else {
  read_verilog $top_netlist
  set log [capture {link_design hru}]
}
foreach line [regexp -all -line -inline {^.*(?:Warning|Error).*$} $log] {
  problem "link: $line"
}
say "Linked [llength [get_cells -hierarchical *]] cells"

# Find the partition copies
# The top netlist must name them u_layer0 to u_layer7, each an instance of hru_layer. Their orientation is read
# from the top's DEF, because the netlist carries none.
set orientation [dict create]
if {$scope eq "unit"} {
  set instances [lsort -dictionary [lmap cell [get_cells -quiet u_layer*] {get_full_name $cell}]]
  if {[llength $instances] != $partition_count} {
    problem "found [llength $instances] partition instances (u_layer*), expected $partition_count"
  }
  set names {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90}
  set channel [open $top_def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(u_layer\d+)\s+hru_layer\s.*\)\s+(F?[NSEW])\s} $line -> instance placed]} {
      dict set orientation $instance [dict get $names $placed]
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $channel
  foreach instance $instances {
    if {![dict exists $orientation $instance]} {
      problem "$instance is not placed in $top_def"
      dict set orientation $instance ?
    }
    if {[get_property [get_cells $instance] ref_name] ne "hru_layer"} {
      problem "$instance is not an instance of hru_layer"
    }
  }
}

# Read the parasitics
# The top's SPEF must come first. Each partition's SPEF read after it joins its port nets to the top's wires
# across the boundary, while a top SPEF read last replaces those nets, which leaves the partition's output
# drivers unannotated.
if {$scope eq "partition"} {
  progress "reading $layer_spef"
  set log [capture {read_spef $layer_spef}]
} else {
  set log ""
  if {!$dry_run} {
    progress "reading $top_spef"
    append log [capture {read_spef $top_spef}]
  }
  foreach instance $instances {
    progress "reading $layer_spef into $instance"
    append log [capture {read_spef -path $instance $layer_spef}]
  }
}
foreach line [regexp -all -line -inline {^.*(?:Warning|Error).*$} $log] {
  problem "SPEF: $line"
}

# Count drivers without parasitics
# A driver with no load has no net in the SPEF, so only drivers with a load count. In a dry run the top's own
# drivers have no parasitics and are only counted.
progress "checking annotation"
set log [capture {report_parasitic_annotation -report_unannotated}]
# The report lists each driver, and under a partially annotated one its loads without parasitics.
set section ""
set missing {}
set partial [dict create]
foreach line [split $log \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "missing" : "partial"}]
  } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section eq "missing"} {
    lappend missing $driver
  } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section eq "partial"} {
    dict set partial $driver {}
  } elseif {[regexp {^  +(\S.*)$} $line -> load] && $section eq "partial"} {
    dict lappend partial $driver $load
  }
}
set counts [dict create dangling 0 top 0 failed 0]
foreach {kind drivers} [list missing $missing partial [dict keys $partial]] {
  foreach driver $drivers {
    set inside [string match u_layer* $driver]
    if {$kind eq "partial"} {
      set inside [expr {$inside && ![llength [lsearch -all -inline -not -glob [dict get $partial $driver] u_layer*]]}]
    }
    set object [get_pins -quiet $driver]
    if {![llength $object]} {
      set object [get_ports -quiet $driver]
    }
    if {![llength $object]} {
      problem "annotation: driver $driver not found"
      continue
    }
    set loads [llength [get_fanout -from $object -flat -pin_levels 1]]
    if {$kind eq "missing" && $loads <= 1} {
      dict incr counts dangling
    } elseif {$dry_run && !$inside} {
      dict incr counts top
    } else {
      dict incr counts failed
      if {[dict get $counts failed] <= 20} {
        problem "annotation: $kind parasitics on the net of $driver"
      }
    }
  }
}
say [format "Parasitics: %d unannotated and %d partially annotated drivers, of which %d drive no load" \
  [llength $missing] [dict size $partial] [dict get $counts dangling]]
if {$dry_run} {
  say [format "Parasitics: %d drivers without parasitics on top-level wires (dry run)" [dict get $counts top]]
}
if {[dict get $counts failed]} {
  problem "annotation: [dict get $counts failed] drivers with loads lack parasitics"
}

# Read the constraints
# sdc.tcl measures the mean clock arrival for the port budgets, so the clocks must be propagated and the SPEF
# read by then. Setting clock_tree_built makes it propagate every clock before it measures.
# Both sign-off configurations set SCAN_CASE, except the top's shift mode, whose SDC holds the scan controls
# without it.
set ::clock_tree_built 1
set ::env(SCAN_CASE) 1
set sdc [expr {$scope eq "partition" ? $layer_sdc : $top_sdc}]
progress "reading $sdc"
set log [capture [list read_sdc $sdc]]
foreach line [regexp -all -line -inline {^.*(?:Warning|Error).*$} $log] {
  problem "SDC: $line"
}
say "Constraints $sdc with SCAN_CASE=1"

# Free the clock gates' test enable in shift
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which would leave every register
# behind a clock gate untimed in shift. With the test enable free, the gates pass the clock, and scan_en alone
# holds the shift paths.
if {$mode eq "shift"} {
  set test_enable [get_ports -quiet [expr {$scope eq "partition" ? "scan_mode" : "test_mode"}]]
  unset_case_analysis $test_enable
  say "Shift: case analysis taken off [get_full_name $test_enable], so that the clock gates pass the clock"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  say "Port budgets of $clock count from $pin"
}

# Compare the budget reference with the spine's own mean
# Sign-off of the top sees the partitions as macros and takes the mean over the spine's registers alone.
# Here every partition register counts too.
if {$scope eq "unit"} {
  progress "measuring clock arrival"
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set all {}
    set spine {}
    dict for {sink corners} $sinks {
      set seconds [lindex [dict values $corners] 0]
      lappend all $seconds
      if {![string match u_layer* [get_full_name $sink]]} {
        lappend spine $seconds
      }
    }
    set line [format "Clock %s: mean arrival %s ps over %d registers" $clock \
      [ps [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]] [llength $all]]
    if {[llength $spine]} {
      append line [format ", %s ps over the %d spine registers" \
        [ps [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]] [llength $spine]]
    }
    say $line
  }
}

# Check the memory derate
progress "checking the memory derate"
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *]
say "Memories: [llength $memories] fakeram instances"
if {![llength $memories]} {
  problem "no fakeram instances found"
} else {
  set memory [get_full_name [lindex $memories 0]]
  foreach side {min max} expected $typical_derate {
    set path [lindex [find_timing_paths -from [get_pins $memory/clk] -path_delay $side] 0]
    if {$path eq ""} {
      problem "derate: no $side path from $memory/clk"
      continue
    }
    set output [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    set log [capture [list report_checks -from [get_pins $memory/clk] -path_delay $side -digits 4]]
    set increment ""
    foreach line [split $log \n] {
      if {[string first " $output (" $line] >= 0} {
        regexp {^\s*([-0-9.]+)} $line -> increment
      }
    }
    if {$increment eq ""} {
      problem "derate: no $output in the path from $memory/clk"
      continue
    }
    set log [capture [list report_dcalc -from [get_pins $memory/clk] -to [get_pins $output] -digits 4]]
    # report_dcalc prints in the cell's own Liberty unit, which is ns for the memories.
    set ratios [lmap {match delay} [regexp -all -inline {Delay = ([0-9.]+)} $log] {
      if {$delay == 0} continue
      set ratio [expr {$increment / $delay}]
      expr {$ratio > 100 ? $ratio / 1000 : $ratio}
    }]
    set ratio ""
    foreach candidate $ratios {
      if {$ratio eq "" || abs($candidate - $expected) < abs($ratio - $expected)} {
        set ratio $candidate
      }
    }
    if {$ratio eq "" || abs($ratio - $expected) > 0.002} {
      problem "derate: $side arc $output scaled by [format %.3f $ratio], expected $expected"
    } else {
      say [format "Memory derate %s: %s arc %.1f ps in the path, %.3f times its Liberty delay" $side \
        $output $increment $ratio]
    }
  }
}

# Unconstrained endpoints and other setup problems
progress "checking constraints"
set log [capture {check_setup -verbose}]
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $log -> unconstrained
say "Unconstrained endpoints: $unconstrained"
if {[string trim $log] ne ""} {
  say [string trim $log]
}
if {$unconstrained} {
  problem "$unconstrained unconstrained endpoints"
}

# Whole design
progress "timing the whole design"
set figures [dict create]
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  dict set figures $check [list $worst $total]
  say [format "Whole %s: %s WNS %s ps, TNS %s ps" $scope $check [ps $worst] [ps $total]]
  if {$worst < 0} {
    problem "whole $scope $check WNS [ps $worst] ps"
  }
}

# Slack of every path from, through or to some pins, as {key slack}, key being the endpoint (inputs) or the
# startpoint (outputs) without the instance's prefix
proc boundary_paths {option pins side key prefix} {
  set found {}
  foreach path [find_timing_paths $option $pins -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path $key]]
    set name [string map {\\ {}} $pin]
    if {$prefix ne ""} {
      if {![string match $prefix/* $name]} {
        continue
      }
      set name [string range $name [string length $prefix/] end]
    }
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
    lappend ::boundary_ends([string map {max setup min hold} $side]) [get_full_name [get_property $path endpoint]] $slack
  }
  return $found
}

proc worst {slacks} {
  if {![dict size $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}

proc cell {value} {
  if {$value eq ""} {
    return [format %9s -]
  }
  return [format %9.1f $value]
}

# Partition alone: the slack at each of its own port paths
if {$scope eq "partition"} {
  progress "timing the partition's port paths"
  set inputs [get_ports -filter "direction == input" *]
  set inputs [delete_from_list $inputs [get_ports clk]]
  set view [dict create]
  foreach side {max min} {
    dict set view in $side [boundary_paths -from $inputs $side endpoint ""]
    dict set view out $side [boundary_paths -to [all_outputs] $side startpoint ""]
  }
  say "Port paths alone (worst slack, ps):"
  say [format "  %-10s %9s %9s" direction setup hold]
  foreach direction {in out} {
    say [format "  %-10s %s %s" $direction [cell [worst [dict get $view $direction max]]] \
      [cell [worst [dict get $view $direction min]]]]
  }
  set channel [open $out_dir/$run.tcl w]
  puts $channel [list set alone $view]
  close $channel
  finish
}

# Partition boundaries
# A boundary path passes a data pin of a u_layer instance, in (spine to partition) or out (partition to
# spine). The clock pin is left out, because only the clock network passes it.
source $out_dir/partition_${mode}_$corner.tcl
array set ::boundary_ends {setup {} hold {}}
set table {}
foreach instance $instances {
  progress "timing the boundary of $instance"
  set directions [dict create \
    in [delete_from_list [get_pins -quiet -filter "direction == input" $instance/*] [get_pins $instance/clk]] \
    out [get_pins -quiet -filter "direction == output" $instance/*]]
  set row [list $instance [dict get $orientation $instance]]
  foreach direction {in out} {
    set key [expr {$direction eq "in" ? "endpoint" : "startpoint"}]
    foreach side {max min} {
      set flat [boundary_paths -through [dict get $directions $direction] $side $key $instance]
      set margin ""
      set matched 0
      dict for {register slack} $flat {
        if {[dict exists $alone $direction $side $register]} {
          incr matched
          set difference [expr {$slack - [dict get $alone $direction $side $register]}]
          if {$margin eq "" || $difference < $margin} {
            set margin $difference
          }
        }
      }
      lappend row [worst $flat] $margin
      if {[dict size $flat] && !$matched} {
        problem "$instance $direction [string map {max setup min hold} $side]: no path matches the partition's own view"
      }
    }
  }
  lappend table $row
}

# Boundary totals over unique endpoints
foreach check {setup hold} {
  set ends [dict create]
  foreach {end slack} $::boundary_ends($check) {
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  set total 0.0
  foreach slack [dict values $ends] {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  set wns [worst $ends]
  say [format "Boundary %s: WNS %s ps, TNS %.1f ps over %d endpoints" $check \
    [expr {$wns eq "" ? "-" : [format %.1f $wns]}] $total [dict size $ends]]
  if {$wns ne "" && $wns < 0} {
    problem "boundary $check WNS [format %.1f $wns] ps"
  }
}

# Per instance: worst boundary slack, and the least margin against the partition's own port paths at the same
# register (flat slack less the partition's slack, so the share of the port budget left unused)
say ""
say "Boundary slack per partition (ps). Margin is the flat slack less the partition's own slack at the same register."
say [format "%-9s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" instance orient \
  in-setup margin in-hold margin out-setup margin out-hold margin]
foreach row $table {
  lassign $row instance placed in_setup in_setup_margin in_hold in_hold_margin \
    out_setup out_setup_margin out_hold out_hold_margin
  say [format "%-9s %-6s %s %s %s %s %s %s %s %s" $instance $placed [cell $in_setup] [cell $in_setup_margin] \
    [cell $in_hold] [cell $in_hold_margin] [cell $out_setup] [cell $out_setup_margin] [cell $out_hold] \
    [cell $out_hold_margin]]
}
say [format "%-16s %9s %9s %9s %9s %9s %9s %9s %9s" "alone" \
  [cell [worst [dict get $alone in max]]] "" [cell [worst [dict get $alone in min]]] "" \
  [cell [worst [dict get $alone out max]]] "" [cell [worst [dict get $alone out min]]] ""]

# Least margin in each direction over all copies
foreach column {3 5 7 9} label {"in setup" "in hold" "out setup" "out hold"} {
  set values [lsearch -all -inline -not -exact [lmap row $table {lindex $row $column}] ""]
  if {[llength $values]} {
    say [format "Least margin %s: %.1f ps" $label [tcl::mathfunc::min {*}$values]]
  }
}

# Worst paths
progress "writing the worst paths"
set through [get_pins -quiet -filter "direction != inout" u_layer*/*]
set through [delete_from_list $through [get_pins u_layer*/clk]]
foreach side {max min} {
  say ""
  say [capture [list report_checks -path_delay $side -through $through -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1]]
  say [capture [list report_checks -path_delay $side -group_path_count 5 -format end -digits 1]]
}
finish
