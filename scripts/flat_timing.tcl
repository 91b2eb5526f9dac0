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
# The SDC is read before the clocks are propagated, so at_mean_arrival gives each port budget its clock alone.
# The budgets take their reference register further down, from the registers that sign-off counts.
# Both sign-off configurations set SCAN_CASE, except the top's shift mode, whose SDC holds the scan controls
# without it.
set ::clock_tree_built 0
set ::env(SCAN_CASE) 1
set sdc [expr {$scope eq "partition" ? $layer_sdc : $top_sdc}]
progress "reading $sdc"
set log [capture [list read_sdc $sdc]]
foreach line [regexp -all -line -inline {^.*(?:Warning|Error).*$} $log] {
  problem "SDC: $line"
}
set_propagated_clock [all_clocks]
say "Constraints $sdc with SCAN_CASE=1"

# Free the clock gates' test enable in shift
# The ICG's Liberty gives the rising CLK to GCLK arc only in its unconditional arc set. OpenSTA disables that set
# once the test enable is held at 1, because a conditional fall arc then holds, so every register behind a clock
# gate would be left unclocked in shift. With the test enable free, the gates pass the clock, and scan_en alone
# holds the shift paths.
set test_enable [expr {$scope eq "partition" ? "scan_mode" : "test_mode"}]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $test_enable]
  say "Shift: case analysis taken off $test_enable, so that the clock gates pass the clock"
}

# Read back the port budgets as the SDC set them
proc sdc_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split [regsub -all {\\\n\s*} $text { }] \n]
}

write_sdc -no_timestamp $out_dir/$run.read.sdc
set delays [dict create]
set asynchronous {}
foreach line [sdc_lines $out_dir/$run.read.sdc] {
  if {[regexp {^(set_(?:input|output)_delay .*) \[get_ports \{([^\}]*)\}\]$} $line -> command port]} {
    dict lappend delays $port $command
  } elseif {[regexp {^set_max_delay -ignore_clock_latency .*-from (.*)$} $line -> from]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} [regsub { -to .*$} $from {}]] {
      lappend asynchronous $port
    }
  }
  if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
    set setup_uncertainty($clock) $value
  }
}

# Give the test enable the tester's shift budget
# Off case analysis and without a budget, test_mode would leave the SE pin of every clock gate unconstrained. In
# shift the tester drives it like every other core input, so it takes the budget of scan_in[0].
if {$mode eq "shift" && $scope eq "unit"} {
  if {[dict exists $delays $test_enable] || ![dict exists $delays {scan_in[0]}]} {
    problem "shift: expected scan_in\[0\] with a budget and $test_enable without one"
  } else {
    dict set delays $test_enable [dict get $delays {scan_in[0]}]
    say "Shift: $test_enable takes the budget of scan_in\[0\]"
  }
}

# Latency of a register clock pin, early and late, in seconds
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latency {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return {}
    }
    lappend latency [$path arrival]
  }
  return $latency
}

# Choose each clock's budget reference
# Port budgets count from the mean clock arrival at the registers, each taken midway between its early and late
# latency. Sign-off sees the partitions and the SRAMs as macros, which are not sinks of the tree, so only the
# standard cell registers outside the partitions count, and clock gates never do. The reference is the register
# nearest the mean, the first by name among equals.
progress "measuring clock arrival"
sta::worst_slack_cmd max
set sinks [dict create]
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_property $cell liberty_cell] is_memory]} {
    continue
  }
  if {$scope eq "unit" && [string match u_layer* [get_full_name $cell]]} {
    continue
  }
  set latency [pin_latency $pin]
  if {![llength $latency]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict set sinks [get_full_name $clock] [get_full_name $pin] [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
    dict set sink_pins [get_full_name $pin] $pin
  }
}
set references [dict create]
set reference_pins [dict create]
dict for {clock pins} $sinks {
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap {pin time} $pins {list [expr {abs($time - $mean)}] $pin}]]]
  set pin [lindex $ranked 0 1]
  dict set references $clock $pin
  dict set reference_pins $clock [dict get $sink_pins $pin]
  say [format "Port budgets of %s count from %s at %s ps, mean %s ps over %d registers" $clock $pin \
    [ps [dict get $pins $pin]] [ps $mean] [dict size $pins]]
}

# Set the budgets again from the reference
# Asynchronous inputs, those that start a set_max_delay -ignore_clock_latency, keep their clock without a
# reference, as the SDC gives them.
set count 0
dict for {port commands} $delays {
  if {$port in $asynchronous} {
    continue
  }
  set object [get_ports $port]
  set direction [expr {[string match set_input* [lindex $commands 0]] ? "input" : "output"}]
  set clocks [lsort -unique [lmap command $commands {regexp -inline {\-clock \[get_clocks \{[^\}]*\}\]} $command}]]
  foreach clock $clocks {
    eval unset_${direction}_delay [lindex $clock 0] $object
  }
  foreach command $commands {
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $command -> clock] || ![dict exists $references $clock]} {
      problem "budget of $port has no clock with registers: $command"
      continue
    }
    eval $command -reference_pin [dict get $reference_pins $clock] $object
    incr count
  }
}
write_sdc -no_timestamp $out_dir/$run.sdc
set referenced [llength [lsearch -all -regexp [sdc_lines $out_dir/$run.sdc] \
  {^set_(input|output)_delay .*-reference_pin}]]
say [format "Port budgets: %d delays set from the reference, %d asynchronous inputs without" $count \
  [llength [lsort -unique $asynchronous]]]
if {$referenced != $count} {
  problem "port budgets: $referenced delays carry a reference, expected $count"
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
if {[regexp {(\d+) (input|output) ports? missing} $log -> number direction]} {
  problem "$number $direction ports without a delay"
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

# Times at a boundary pin, relative to the reference register
# For each edge at the pin: the latest arrival and earliest required time less the reference's late latency, and
# the earliest arrival and latest hold requirement less its early latency. OpenSTA counts a budget with
# -reference_pin from the same latencies. Only paths launched by the partition's clock count. An edge without
# such a path gives no figures, and one without a constrained endpoint gives no required time.
proc pin_times {pin clock latency} {
  lassign $latency early late
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach edge {rise fall} {
    set values {}
    foreach side {max min} reference [list $late $early] {
      set arrival ""
      set required ""
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> launch] || $launch ne $clock} {
          continue
        }
        set time [$path arrival]
        set limit [$path required]
        if {$side eq "max"} {
          if {$arrival eq "" || $time > $arrival} { set arrival $time }
          if {abs($limit) < 1e-3 && ($required eq "" || $limit < $required)} { set required $limit }
        } else {
          if {$arrival eq "" || $time < $arrival} { set arrival $time }
          if {abs($limit) < 1e-3 && ($required eq "" || $limit > $required)} { set required $limit }
        }
      }
      $paths finish
      foreach value [list $arrival $required] {
        lappend values [expr {$value eq "" ? "" : $value - $reference}]
      }
    }
    if {[lindex $values 0] ne ""} {
      dict set times $edge $values
    }
  }
  return $times
}

# Leaf pins just inside a boundary: the first cells behind an input, the driver of an output
proc inner_pins {port direction prefix} {
  if {$direction eq "in"} {
    set pins [get_fanout -from $port -flat -pin_levels 1]
    set wanted input
  } else {
    set pins [get_fanin -to $port -flat -levels 1]
    set wanted output
  }
  set found {}
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin is_hierarchical] ||
      [get_property $pin direction] ne $wanted} {
      continue
    }
    if {$prefix ne "" && ![string match $prefix/* [get_full_name $pin]]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

# Pins where the two sides of a boundary path meet
# Where the cell inside the boundary is a buffer or an inverter, the sides meet on its far pin, the output of an
# input's first cell and the input of an output's driver. The partition's own view drives its inputs with a
# BUFx4 and loads its outputs with 10 fF, so the extra delay that a slow edge or a long wire at the pin causes
# in that cell belongs to the spine.
proc side_pins {port direction prefix} {
  set found {}
  foreach pin [inner_pins $port $direction $prefix] {
    set cell [get_cells -of_objects $pin]
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set far [expr {$direction eq "in" ? "output" : "input"}]
      foreach other [get_pins -of_objects $cell -filter "direction == $far"] {
        lappend found $other
      }
    } else {
      lappend found $pin
    }
  }
  return $found
}

# Partition alone: the slack at each of its own port paths, and the times at its boundary pins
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

  # Search again, because find_timing_paths leaves required times out of date.
  progress "measuring the boundary pins"
  sta::find_requireds
  set clock clk
  set reference [dict get $references $clock]
  set latency [pin_latency [dict get $reference_pins $clock]]
  set period [get_property [get_clocks $clock] period]
  set ports [dict create]
  foreach port [concat [get_ports -filter "direction == input" *] [get_ports -filter "direction == output" *]] {
    set name [get_full_name $port]
    if {$name eq $clock || ![dict exists $delays $name]} {
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set budget [dict create]
    foreach command [dict get $delays $name] {
      regexp {^\S+ (\S+)} $command -> value
      foreach side {max min} {
        if {[string first " -$side" $command] >= 0 || ![regexp { -(max|min)} $command]} {
          dict set budget $side [expr {$value * 1e-12}]
        }
      }
    }
    set pins [dict create]
    foreach pin [side_pins $port $direction ""] {
      dict set pins [get_full_name $pin] [pin_times $pin $clock $latency]
    }
    dict set ports $name [list $direction $budget $pins]
  }
  set channel [open $out_dir/$run.tcl w]
  puts $channel [list set alone $view]
  puts $channel [list set alone_sides [dict create clock $clock reference $reference period $period \
    uncertainty [expr {$setup_uncertainty($clock) * 1e-12}] ports $ports]]
  close $channel
  say "Boundary pins: [dict size $ports] ports measured from $reference"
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

# Split each boundary path into its spine and partition sides
# The partition's SDC sets each port's budget with -reference_pin, so OpenSTA starts an input at the reference
# register's late latency plus the -max budget, then adds the driving BUFx4, the wire and the first cell inside,
# and ends an output at the same latency less the budget (early latency and -min for hold). Both sessions time
# the same pins (side_pins) from the same reference register, its copy inside each instance here. The spine side
# is the budget plus the flat time less the partition's own time at that pin, which is the budget that would give
# the partition's own view the flat time there. The partition side is what its own slack would be if the spine
# took exactly its budget, so the two margins add up to the flat slack. Its required times come from the flat
# clock, so the derate on the top's clock tree and the removal of common path pessimism land on this side.
proc spine_side {kind budget flat own} {
  lassign $flat arrival required early_arrival early_required
  lassign $own own_arrival own_required own_early_arrival own_early_required
  switch $kind {
    in_setup { if {$arrival ne ""} { return [expr {$budget + $arrival - $own_arrival}] } }
    in_hold { if {$early_arrival ne ""} { return [expr {$budget + $early_arrival - $own_early_arrival}] } }
    out_setup { if {$required ne "" && $own_required ne ""} { return [expr {$budget + $own_required - $required}] } }
    out_hold {
      if {$early_required ne "" && $own_early_required ne ""} {
        return [expr {$budget + $own_early_required - $early_required}]
      }
    }
  }
  return ""
}

proc partition_side {kind flat own} {
  lassign $flat arrival required early_arrival early_required
  lassign $own own_arrival own_required own_early_arrival own_early_required
  switch $kind {
    in_setup { if {$required ne ""} { return [expr {$required - $own_arrival}] } }
    in_hold { if {$early_required ne ""} { return [expr {$own_early_arrival - $early_required}] } }
    out_setup { if {$own_required ne ""} { return [expr {$own_required - $arrival}] } }
    out_hold { if {$own_early_required ne ""} { return [expr {$early_arrival - $own_early_required}] } }
  }
  return ""
}

proc extreme {function values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$values]
}

set clock [dict get $alone_sides clock]
set share [expr {[dict get $alone_sides period] * 1e-12 - [dict get $alone_sides uncertainty]}]
set sides {}
# Search again, because find_timing_paths leaves required times out of date.
sta::find_requireds
foreach instance $instances {
  progress "splitting the boundary paths of $instance"
  set reference $instance/[dict get $alone_sides reference]
  set latency [pin_latency [get_pins $reference]]
  if {![llength $latency]} {
    problem "$reference has no clock"
    continue
  }
  dict for {port entry} [dict get $alone_sides ports] {
    lassign $entry direction budget pins
    set figures [dict create]
    dict for {name own_times} $pins {
      set pin [get_pins -quiet $instance/$name]
      if {![llength $pin]} {
        problem "$instance/$name not found"
        continue
      }
      set times [pin_times $pin $clock $latency]
      dict for {edge own} $own_times {
        if {![dict exists $times $edge]} {
          continue
        }
        foreach check {setup hold} limit {max min} {
          set kind ${direction}_$check
          dict lappend figures spine_$check [spine_side $kind [dict get $budget $limit] [dict get $times $edge] $own]
          dict lappend figures partition_$check [partition_side $kind [dict get $times $edge] $own]
        }
      }
    }
    if {![dict size $figures]} {
      continue
    }
    # A side is judged only where its paths end at a constrained endpoint.
    set spine_setup [extreme max [dict get $figures spine_setup]]
    set spine_hold [extreme min [dict get $figures spine_hold]]
    set partition_setup [extreme min [dict get $figures partition_setup]]
    set partition_hold [extreme min [dict get $figures partition_hold]]
    if {$direction eq "in" && $partition_setup eq ""} {
      set spine_setup ""
    }
    if {$direction eq "in" && $partition_hold eq ""} {
      set spine_hold ""
    }
    lappend sides [list $instance $direction $port [dict get $budget max] [dict get $budget min] \
      $spine_setup $spine_hold $partition_setup $partition_hold]
  }
}

# Judge each side against its share
# The spine side may take the budget (-max) and no less than -min. The partition side must keep a margin of 0 or
# more, so its delay stays within the period less setup uncertainty and the budget.
set over [dict create]
foreach entry $sides {
  lassign $entry instance direction port maximum minimum spine_setup spine_hold partition_setup partition_hold
  foreach {label value limit test} [list spine_setup $spine_setup $maximum {$value > $limit} \
    spine_hold $spine_hold $minimum {$value < $limit} partition_setup $partition_setup 0 {$value < $limit} \
    partition_hold $partition_hold 0 {$value < $limit}] {
    if {$value ne "" && [expr $test]} {
      dict lappend over $instance,$direction,$label $entry
    }
  }
}

say ""
say [format "Sides of the boundary paths (ps). The spine side takes at most the budget of %s ps and at least %s ps;" \
  [ps [lindex [lindex $sides 0] 3]] [ps [lindex [lindex $sides 0] 4]]]
say [format "the partition side is its margin against the rest (%s ps of setup), which must not be negative." \
  [ps [expr {$share - [lindex [lindex $sides 0] 3]}]]]
say "Each direction gives the spine side for setup, the partition's setup margin, the spine side for hold and the"
say "partition's hold margin, the worst over the instance's ports."
say [format "%-9s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" instance orient \
  in-spine in-part in-spmin in-parth out-spine out-part out-spmin out-parth]
foreach instance $instances {
  set line [format "%-9s %-6s" $instance [dict get $orientation $instance]]
  foreach direction {in out} {
    set chosen [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $sides $instance] $direction]
    foreach index {5 7 6 8} function {max min min min} {
      set value [extreme $function [lmap entry $chosen {lindex $entry $index}]]
      append line " " [cell [expr {$value eq "" ? "" : $value * 1e12}]]
    }
  }
  say $line
}
foreach label {spine_setup spine_hold partition_setup partition_hold} {
  foreach direction {in out} {
    set total 0
    foreach instance $instances {
      if {[dict exists $over $instance,$direction,$label]} {
        incr total [llength [dict get $over $instance,$direction,$label]]
      }
    }
    if {$total} {
      problem "$total $direction ports over their share on the [string map {_ " side, "} $label]"
    }
  }
}

# Find the spine end of each port's worst path: the register or port that launches an input, the one that
# captures an output
# Inputs come first, from the arrival search. Outputs take one path search per instance, because every
# find_timing_paths makes the next arrival query search the whole design again.
progress "finding the spine ends"
set ends [dict create]
foreach entry [lsearch -all -inline -index 1 -exact $sides in] {
  lassign $entry instance direction port
  set worst ""
  foreach pin [inner_pins [get_pins $instance/$port] in $instance] {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
      if {$path ne "NULL" && ($worst eq "" || [$path arrival] > [$worst arrival])} {
        set worst $path
      }
    }
  }
  if {$worst ne ""} {
    dict set ends $instance,$port [get_full_name [[$worst start_path] pin]]
  }
}
foreach instance $instances {
  set drivers [dict create]
  foreach entry [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $sides $instance] out] {
    set port [lindex $entry 2]
    foreach pin [inner_pins [get_pins $instance/$port] out $instance] {
      dict set drivers [get_full_name $pin] $port
    }
  }
  if {![dict size $drivers]} {
    continue
  }
  foreach path [find_timing_paths -through [get_pins [dict keys $drivers]] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[dict exists $drivers $name] && ![dict exists $ends $instance,[dict get $drivers $name]]} {
        dict set ends $instance,[dict get $drivers $name] [get_full_name [get_property $path endpoint]]
      }
    }
  }
  foreach port [lsort -unique [dict values $drivers]] {
    if {![dict exists $ends $instance,$port]} {
      set path [lindex [find_timing_paths -through [get_pins $instance/$port] -path_delay max] 0]
      if {$path ne ""} {
        dict set ends $instance,$port [get_full_name [get_property $path endpoint]]
      }
    }
  }
}

# Worst ports of each instance
progress "writing the worst sides"
set channel [open $out_dir/$run.sides.tsv w]
puts $channel [join {instance direction port spine_setup_ps spine_hold_ps partition_setup_ps partition_hold_ps \
  spine_end} \t]
foreach instance $instances {
  foreach direction {in out} {
    set chosen [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $sides $instance] $direction]
    foreach entry $chosen {
      lassign $entry - - port maximum minimum spine_setup spine_hold partition_setup partition_hold
      set end [expr {[dict exists $ends $instance,$port] ? [dict get $ends $instance,$port] : "-"}]
      puts $channel [join [list $instance $direction $port [ps $spine_setup] [ps $spine_hold] \
        [ps $partition_setup] [ps $partition_hold] $end] \t]
    }
    set chosen [lsort -real -decreasing -index 5 [lsearch -all -inline -not -index 5 -exact $chosen ""]]
    set shown 0
    foreach entry $chosen {
      lassign $entry - - port maximum minimum spine_setup spine_hold partition_setup partition_hold
      if {$shown >= 5 && $spine_setup <= $maximum} {
        break
      }
      if {$shown == 0} {
        say ""
        say "Worst spine sides of $instance $direction (ps):"
      }
      if {$shown < 20} {
        set end [expr {[dict exists $ends $instance,$port] ? [dict get $ends $instance,$port] : "-"}]
        say [format "  %-22s spine %7s  partition %7s  %s %s" $port [ps $spine_setup] [ps $partition_setup] \
          [expr {$direction eq "in" ? "from" : "to"}] $end]
      }
      incr shown
    }
    if {$shown > 20} {
      say "  and [expr {$shown - 20}] more over the budget"
    }
  }
}
close $channel

# Other sides over their share, worst first
foreach key [lsort -dictionary [dict keys $over]] {
  lassign [split $key ,] instance direction label
  if {$label eq "spine_setup"} {
    continue
  }
  set index [dict get {spine_hold 6 partition_setup 7 partition_hold 8} $label]
  set entries [lsort -real -increasing -index $index [dict get $over $key]]
  say ""
  set heading [string totitle [string map {_ " side, "} $label]]
  say "$heading over its share, $instance $direction, [llength $entries] ports (ps):"
  foreach entry [lrange $entries 0 4] {
    set port [lindex $entry 2]
    set end [expr {[dict exists $ends $instance,$port] ? [dict get $ends $instance,$port] : "-"}]
    say [format "  %-22s %7s  %s %s" $port [ps [lindex $entry $index]] [expr {$direction eq "in" ? "from" : "to"}] $end]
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
