# Top engineering change on the routed database

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set build $::env(HRU_BUILD)
set ::clock_tree_built 1

# Time the routed layout on its extracted parasitics
open_corners $build/5_2_route.odb {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(HRU_BUILD)/5_3_eco_start.spef
  read_spef -corner slow $::env(HRU_BUILD)/5_3_eco_start.spef
  read_spef -corner fast $::env(HRU_BUILD)/5_3_eco_start.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage 5_3_eco_before
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The change swaps threshold voltages only. A cell's three flavours share footprint and pins, so the routed
# layout stays exactly as it is. An incremental detailed route on this database reported over 400,000 markers
# in its first pass, so cells are neither added nor moved here.
proc flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc swap_flavour {inst vt} {
  lassign [flavour [[$inst getMaster] getName]] base
  set master [[ord::get_db] findMaster $base$vt]
  if {$master eq "NULL"} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$base$vt] 0]
  return 1
}

proc worst {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# Cells on a path's data side, the capture register left out, nearest the capture first
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    if {$inst ne "NULL" && [$inst getName] ni [lmap cell $cells {$cell getName}] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  lreverse [lrange $cells 0 end-1]
}

# Move cells of failing paths one flavour along, a cell a path a round, and keep a swap only while the other
# side's worst slack stays above its floor. A round reads its paths' cells before the first swap, because a
# swap leaves the timer's path objects stale.
proc swap_paths {side slower floor_corner floor} {
  set next [expr {$slower ? {L R SL L} : {R L L SL}}]
  set swaps 0
  for {set round 0} {$round < 40} {incr round} {
    set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set changed 0
    set paths [lmap path_end $ends {path_cells $path_end}]
    foreach cells $paths {
      foreach inst $cells {
        set found [flavour [[$inst getMaster] getName]]
        if {![llength $found] || ![dict exists $next [lindex $found 1]]} continue
        set old [lindex $found 1]
        if {![swap_flavour $inst [dict get $next $old]]} continue
        if {[worst $floor_corner [expr {$side eq "min" ? "max" : "min"}]] < $floor} {
          swap_flavour $inst $old
          continue
        }
        incr swaps
        incr changed
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  return $swaps
}

# Balance the clock tree again on the extracted parasitics
# Global route's estimate and the extraction disagree by region. The extracted wire capacitance of the north
# trunk and of its rows' clock nets came out 25 to 40% below the estimate, and that of the south trunk, which
# runs round the keep-out, up to 28% above it, so once routed rows 2 and 3 arrived 30 to 45 ps before rows 0
# and 1 (run U4). Buffers cannot be added here, so the tree is balanced by flavour, level by level from the
# trunk down: each step moves one buffer of a branch one flavour slower (SL, L, R) or faster, and a step that
# does not bring the worse corner closer to its target is undone and ends the branch.
source $build/5_1_cts_branches.tcl
set flavour_order {SL L R}

proc step_flavour {inst direction} {
  set found [flavour [[$inst getMaster] getName]]
  if {![llength $found]} {
    return 0
  }
  set index [expr {[lsearch -exact $::flavour_order [lindex $found 1]] + $direction}]
  if {$index < 0 || $index >= [llength $::flavour_order]} {
    return 0
  }
  swap_flavour $inst [lindex $::flavour_order $index]
}

# A branch's buffer and the delay chain in front of it, the chain's first buffer first
proc branch_cells {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no clock buffer $name"
  }
  set cells [list $inst]
  set delay [delay_in_front [$inst findITerm A]]
  while {$delay ne "NULL"} {
    set cells [linsert $cells 0 $delay]
    set delay [delay_in_front [$delay findITerm A]]
  }
  return $cells
}

# Mean arrivals (ps) at each corner: each branch of branch_registers, each row's spine registers (row,spine)
# and partitions (row,partition), each half's partitions (north and south) and all partitions (partitions)
proc tree_arrivals {} {
  global branch_registers
  set block [ord::get_db_block]
  set registers [dict get [register_arrivals] clk]
  set partitions [partition_arrivals]
  set groups [dict create]
  dict for {branch names} $branch_registers {
    dict set groups $branch $names
  }
  dict for {name corners} $registers {
    dict lappend groups [instance_row [$block findInst $name]],spine $name
  }
  set found [dict create]
  foreach corner {slow fast} {
    dict for {group names} $groups {
      dict set found $group $corner [mean [lmap name $names {dict get $registers $name $corner}]]
    }
    set rows [dict create]
    dict for {name corners} $partitions {
      set row [instance_row [$block findInst $name]]
      dict lappend rows $row,partition [dict get $corners $corner]
      dict lappend rows [expr {$row >= 2 ? "north" : "south"}] [dict get $corners $corner]
      dict lappend rows partitions [dict get $corners $corner]
    }
    dict for {group values} $rows {
      dict set found $group $corner [mean $values]
    }
  }
  return $found
}

# branches holds {label {cells target arrival}}, cells in the order in which they are stepped, and target and
# arrival name keys of tree_arrivals. lead gives the ps by which each corner's arrival is aimed before its target,
# and only its corners are judged. All branches of a level step at once, in rounds.
proc balance_flavours {branches lead} {
  set state [dict map {label branch} $branches {list Inf {} 0}]
  set active [dict keys $branches]
  while {[llength $active]} {
    set arrivals [tree_arrivals]
    set next {}
    foreach label $active {
      lassign [dict get $branches $label] cells target arrival
      lassign [dict get $state $label] previous last steps
      set error [dict map {corner ps} $lead {
        expr {[dict get $arrivals $target $corner] - $ps - [dict get $arrivals $arrival $corner]}
      }]
      set worse [lindex [lsort -real -decreasing -stride 2 -index 1 [dict map {corner value} $error {
        expr {abs($value)}}]] 0]
      set worst [expr {abs([dict get $error $worse])}]
      if {[llength $last] && $worst >= $previous} {
        lassign $last inst old
        swap_flavour $inst $old
        incr steps -1
        puts [format "eco: clock %-16s %+d flavour steps, about %.1f ps off" $label $steps $previous]
        continue
      }
      set moved {}
      if {$worst >= 1.0} {
        set direction [expr {[dict get $error $worse] > 0 ? 1 : -1}]
        foreach inst $cells {
          set old [lindex [flavour [[$inst getMaster] getName]] 1]
          if {[step_flavour $inst $direction]} {
            set moved [list $inst $old]
            break
          }
        }
      }
      if {![llength $moved]} {
        puts [format "eco: clock %-16s %+d flavour steps, left %s" $label $steps \
          [join [lmap {corner value} $error {format "%s %+.1f" $corner $value}] ", "]]
        continue
      }
      dict set state $label [list $worst $moved [expr {$steps + 1}]]
      lappend next $label
    }
    set active $next
  }
}

# The trunk and the taps keep the partitions' rows together at both corners. The spine's registers are aimed
# 8 ps before their row's partitions at SS alone: the routed tree's spine runs later against the partitions at
# SS than at FF, by 14 ps in row 1, and the spine side's hold on partition outputs at SS is the tightest share
# of the flat timing (1.9 ps over to 24.2 ps under in every row, where the inputs keep 60 ps at SS and 35 ps at
# FF, on U4's routed database balanced at both corners).
# The top with the hit cap sets HRU_KEEP_TREE: it reuses the frozen top as routed, and its sign-off holds the
# frozen top's clock tree, so only the paths that fail on the changed partition's views are swapped there.
report_clock_arrivals
if {![info exists ::env(HRU_KEEP_TREE)]} {
  set both {slow 0.0 fast 0.0}
  set spine_lead {slow 8.0}
  set halves [dict create]
  dict set halves north [list [branch_cells clk_north_buffer] partitions north]
  dict set halves south [list [branch_cells clk_south_buffer] partitions south]
  balance_flavours $halves $both
  set taps [dict create]
  for {set row 0} {$row < 4} {incr row} {
    dict set taps tap_$row [list [branch_cells clk_tap_$row] [expr {$row >= 2 ? "north" : "south"}] $row,partition]
  }
  balance_flavours $taps $both
  set roots [dict create]
  for {set row 0} {$row < 4} {incr row} {
    dict set roots row_$row [list [branch_cells clk_spine_root_buffer_$row] $row,partition $row,spine]
  }
  balance_flavours $roots $spine_lead
  set branches [dict create]
  foreach branch [dict keys $branch_registers] {
    lassign [split $branch ,] row kind
    dict set branches ${kind}_$row [list [branch_cells clk_${kind}_buffer_$row] $row,partition $branch]
  }
  balance_flavours $branches $spine_lead
  report_clock_arrivals
} else {
  puts "eco: the clock tree is kept as it is (HRU_KEEP_TREE)"
}

# Fix hold with slower cells, while setup keeps its margin at SS
set hold_swaps [swap_paths min 1 slow [expr {min(0.0, [worst slow max])}]]
puts "eco: $hold_swaps cells slowed for hold"

# Fix setup with faster cells, while hold keeps its margin at FF
set setup_swaps [swap_paths max 0 fast [expr {min(0.0, [worst fast min])}]]
puts "eco: $setup_swaps cells sped up for setup"

# Fix slew with faster drivers
# The violators come from the check report, a pin a line, and each is traced to the cell that drives it.
tee -variable slew_report {report_check_types -max_slew -violators}
set drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the slew report"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm isOutputSignal]} {
    lappend drivers [$iterm getInst]
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
}
set slew_swaps 0
foreach inst [lsort -unique $drivers] {
  set found [flavour [[$inst getMaster] getName]]
  if {![llength $found] || [lindex $found 1] eq "SL"} continue
  set hold [worst fast min]
  swap_flavour $inst SL
  if {[worst fast min] < min(0.0, $hold)} {
    swap_flavour $inst [lindex $found 1]
  } else {
    incr slew_swaps
  }
}
puts "eco: $slew_swaps drivers sped up for slew"

report_stage 5_3_eco

# Write the swaps for a session of their own
# Extraction drops the router's patches from the database in memory, so the swaps are applied to the routed
# database read afresh (eco_apply.tcl).
set file [open $build/5_3_eco_swaps.tcl w]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $file [list swap [$inst getName] $master]
    incr swaps
  }
}
close $file
puts "eco: wrote $swaps swaps to $build/5_3_eco_swaps.tcl"
