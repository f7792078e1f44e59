set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram_256x128}

# targets in ps
set domains {clk_core clk_half clk_quarter}
set insertion_target {clk_core 350 clk_half 420 clk_quarter 420}
set skew_target 80
set crossing_target 80

proc input_files {name fallback} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    set files $::env($name)
  } else {
    set files $fallback
  }
  if {![llength $files]} {
    error "$name names no file"
  }
  foreach file $files {
    if {![file readable $file]} {
      error "$name: cannot read $file"
    }
  }
  return $files
}

# inputs
set lef_files [input_files LEF [concat \
  [list $platform/lef/asap7_tech_1x_201209.lef] \
  [lmap flavor {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }] \
  [lmap macro $macro_names { string cat $platform/lef/$macro.lef }]]]
set liberty_files [input_files LIBERTY [concat \
  [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]] \
  [lmap macro $macro_names { string cat $platform/lib/NLDM/$macro.lib }]]]
set def_file [input_files DEF {}]
set spef_file [input_files SPEF {}]
set sdc_files [input_files SDC {constraints/ipcd_clocks.sdc constraints/ipcd_func.sdc}]
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
} else {
  set report_dir build/checks/clock
}
file mkdir $report_dir

foreach file $lef_files {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
read_def $def_file

# port budgets count from the built tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $spef_file

# constraints as read
foreach clock $domains {
  if {![llength [get_clocks -quiet $clock]]} {
    error "the constraints define no clock $clock"
  }
  if {![llength [get_property [get_clocks $clock] sources]]} {
    error "clock $clock has no source pin in this netlist"
  }
}
set core_period 888.889
set period [get_property [get_clocks clk_core] period]
if {abs($period - $core_period) > 0.01} {
  error "clk_core period reads $period, not $core_period ps: the time unit or the constraints are wrong"
}

# clock generators are not sinks of the tree
set generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach start [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
    if {![get_property $start is_port]} {
      dict set generators [get_full_name [get_cells -of_objects $start]] 1
    }
  }
}

# sinks: register and macro clock pins
# clock gates are kept apart, for the crossings that end at their enables
set sink_pins {}
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend sink_pins $pin gate
    }
  }
}
foreach macro [get_cells -quiet -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend sink_pins $pin macro
    }
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend sink_pins $pin register
}

# every sink takes the late arrival of its clock's rising edge, which rises at 0 on all three clocks
set sinks {}
set instance_sinks {}
set net_sinks {}
foreach {pin kind} $sink_pins {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} continue
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $generators $instance]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set clock [lindex $clocks 0]
  if {$clock ni $domains} continue
  if {[llength $clocks] > 1} {
    error "$name is reached by clocks $clocks"
  }
  set latency [get_property $pin arrival_max_rise]
  dict set sinks $name [list $clock $kind $latency]
  dict lappend instance_sinks $instance $name
  dict incr net_sinks [get_full_name [get_nets -of_objects $pin]]
}

# a missing tree
# a leaf of a built tree drives a few dozen sinks, so a net with far more means the tree is missing
set tree_fanout_limit 64
dict for {net count} $net_sinks {
  if {$count > $tree_fanout_limit} {
    error "net $net drives $count sinks: the layout has no clock tree"
  }
}

# parasitics
# drivers without loads (unused outputs) carry no wire in the extraction and are left out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
  error "the timer gave no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics (first [lindex $unannotated 0]): the SPEF does not match the DEF"
}

# the timer's own skew, for comparison only
# it is asked for all clocks at once, because one timer fails on -clocks
with_output_to_variable text { report_clock_skew -setup -digits 1 }
set timer_skew {}
foreach line [split $text "\n"] {
  regexp {^Clock (\S+)} $line -> skew_clock
  if {[regexp {(-?[0-9.]+) setup skew} $line -> value]} {
    dict set timer_skew $skew_clock $value
  }
}

# latency and skew by domain
set misses {}
set domain_rows {}
foreach clock $domains {
  set all {}
  set registers {}
  set macros 0
  dict for {name entry} $sinks {
    lassign $entry sink_clock kind latency
    if {$sink_clock ne $clock || $kind eq "gate"} continue
    lappend all $latency
    if {$kind eq "register"} {
      lappend registers $latency
    } else {
      incr macros
    }
  }
  if {![llength $registers]} {
    error "no register is clocked by $clock"
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  set target [dict get $insertion_target $clock]
  set reference [expr {[dict exists $timer_skew $clock] ? [dict get $timer_skew $clock] : "-"}]
  lappend domain_rows [list $clock [llength $registers] $macros $low $mean $high $target $skew $reference]
  if {$high > $target} {
    lappend misses [format "clock_insertion_%s  %.1f ps against at most %d ps" $clock $high $target]
  }
  if {$skew > $skew_target} {
    lappend misses [format "clock_skew_%s  %.1f ps against at most %d ps" $clock $skew $skew_target]
  }
}

# crossings among the synchronous clocks
proc launch_latency {start clock} {
  if {[get_property $start is_port]} {
    return ""
  }
  set instance [get_full_name [get_cells -of_objects $start]]
  if {![dict exists $::instance_sinks $instance]} {
    return ""
  }
  foreach name [dict get $::instance_sinks $instance] {
    lassign [dict get $::sinks $name] sink_clock kind latency
    if {$sink_clock eq $clock} {
      return [list $name $latency]
    }
  }
  return ""
}

# paths into the enable of a clock gate are kept apart, because its clock pin lies upstream in the tree by design
set crossing_rows {}
set gate_rows {}
set crossing_details {}
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} continue
    set endpoints {register {} gate {}}
    set worst {}
    foreach delay {max min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set capture_pin [get_property $end endpoint_clock_pin]
        set start [launch_latency [get_property $end startpoint] $launch]
        if {![llength $capture_pin] || $start eq ""} continue
        set capture_name [get_full_name $capture_pin]
        if {![dict exists $sinks $capture_name]} {
          error "capture pin $capture_name of a $launch to $capture path is no sink of $capture"
        }
        lassign [dict get $sinks $capture_name] sink_clock kind capture_latency
        set group [expr {$kind eq "gate" ? "gate" : "register"}]
        set difference [expr {$capture_latency - [lindex $start 1]}]
        set slack [get_property $end slack]
        dict set endpoints $group [get_full_name [get_property $end endpoint]] $capture_name
        if {![dict exists $worst $group $delay] || $slack < [lindex [dict get $worst $group $delay] 0]} {
          dict set worst $group $delay [list $slack $difference]
        }
      }
    }

    # every launch register in the fan-in of each endpoint, not only the worst path's
    foreach group {register gate} {
      set pairs {}
      set largest {0 - -}
      dict for {endpoint capture_name} [dict get $endpoints $group] {
        set capture_latency [lindex [dict get $sinks $capture_name] 2]
        foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat -trace_arcs enabled] {
          set found [launch_latency $start $launch]
          if {$found eq ""} continue
          dict set pairs "[lindex $found 0] $capture_name" 1
          set difference [expr {$capture_latency - [lindex $found 1]}]
          if {abs($difference) > abs([lindex $largest 0])} {
            set largest [list $difference [lindex $found 0] $capture_name]
          }
        }
      }

      set row [list $launch $capture [dict size [dict get $endpoints $group]] [dict size $pairs]]
      foreach delay {max min} {
        if {[dict exists $worst $group $delay]} {
          lappend row {*}[dict get $worst $group $delay]
        } else {
          lappend row - -
        }
      }
      lappend row [expr {[dict size $pairs] ? [lindex $largest 0] : "-"}]
      if {$group eq "gate"} {
        lappend gate_rows $row
        continue
      }
      lappend crossing_rows $row
      if {[dict size $pairs]} {
        lappend crossing_details [format "%s to %s: %+.1f ps from %s to %s" $launch $capture {*}$largest]
      }
      if {abs([lindex $largest 0]) > $crossing_target} {
        lappend misses [format "clock_crossing_%s_%s  %.1f ps latency difference against at most %d ps" \
          $launch $capture [expr {abs([lindex $largest 0])}] $crossing_target]
      }
    }
  }
}

# reports
proc figure {value} {
  if {$value eq "-"} {
    return "-"
  }
  format %.1f $value
}

proc text_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set lines {}
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
  }
  return $lines
}

proc rst_table {title header rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
  set header [lmap cell $header { string toupper $cell 0 0 }]
  foreach row [linsert $rows 0 $header] {
    set row [lmap cell $row { expr {[string match clk_* $cell] ? "``$cell``" : $cell} }]
    lappend lines "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
      lappend lines "     - $cell"
    }
  }
  lappend lines ""
  return $lines
}

set domain_header {clock registers macros min mean max target skew "skew target" "timer skew"}
set domain_cells [lmap row $domain_rows {
  lassign $row clock registers macros low mean high target skew reference
  list $clock $registers $macros [figure $low] [figure $mean] [figure $high] $target [figure $skew] $skew_target $reference
}]
set crossing_header {launch capture endpoints pairs "worst setup" difference "worst hold" difference largest target}
set crossing_cells [lmap row $crossing_rows {
  lassign $row launch capture endpoints pairs setup setup_difference hold hold_difference largest
  list $launch $capture $endpoints $pairs [figure $setup] [figure $setup_difference] [figure $hold] \
    [figure $hold_difference] [figure $largest] $crossing_target
}]
set gate_cells [lmap row $gate_rows {
  lassign $row launch capture endpoints pairs setup setup_difference hold hold_difference largest
  list $launch $capture $endpoints $pairs [figure $setup] [figure $setup_difference] [figure $hold] \
    [figure $hold_difference] [figure $largest]
}]

set text [list "Clock tree of $def_file" \
  "Liberty: [file tail [lindex $liberty_files 0]] and [expr {[llength $liberty_files] - 1}] more." \
  "Constraints: [join $sdc_files {, }]." \
  "Latency is the late arrival of the rising edge at each sink from the clk_core port, with the derates of the constraints, in ps." \
  ""]
lappend text {*}[text_table $domain_header $domain_cells] ""
lappend text "Skew is the spread of latency over the registers of a clock, macros left out." \
  "Timer skew is report_clock_skew -setup, the largest late launch against early capture between registers joined by a path," \
  "with uncertainty and CRPR and with dividers and clock gates among the sinks. It is not judged." \
  "" \
  "Crossings into registers and macros: endpoints, launch to capture register pairs in their fan-in, worst setup and hold slack," \
  "the latency difference (capture minus launch) on each worst path, and the largest over all pairs." \
  ""
lappend text {*}[text_table $crossing_header $crossing_cells] ""
lappend text "Largest latency difference:"
foreach line $crossing_details {
  lappend text "  $line"
}
lappend text "" "Crossings into the enables of clock gates, not judged:" ""
lappend text {*}[text_table [lrange $crossing_header 0 end-1] $gate_cells] ""
lappend text "Paths launched at a port (the reset input) are left out of both."

set rst [rst_table "Clock latency at the sinks (ps)" [lrange $domain_header 0 end-1] \
  [lmap row $domain_cells { lrange $row 0 end-1 }]]
lappend rst {*}[rst_table "Crossings among the synchronous clocks (ps)" $crossing_header $crossing_cells]
lappend rst {*}[rst_table "Crossings into clock gate enables (ps)" [lrange $crossing_header 0 end-1] $gate_cells]

set channel [open $report_dir/clock_report.txt w]
puts $channel [join $text "\n"]
close $channel
set channel [open $report_dir/clock_report.rst w]
puts -nonewline $channel [join $rst "\n"]
close $channel
set channel [open $report_dir/clock_misses.txt w]
puts -nonewline $channel [join [lmap miss $misses { string cat $miss "\n" }] ""]
close $channel

puts [join $text "\n"]
puts ""
foreach miss $misses {
  puts "FAIL $miss"
}
if {[llength $misses]} {
  exit 1
}
puts "PASS clock insertion, skew and crossing targets"
