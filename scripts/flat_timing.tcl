# usage: MODE=func CORNER=ss sta -no_init -exit scripts/flat_timing.tcl
# TOP_NETLIST, TILE_NETLIST, TOP_SPEF and TILE_SPEF default to the final views of both levels
# LEVEL=ns_tile times the tile alone, from its netlist and SPEF

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL glomma_ns]
set mode [setting MODE func]
set corner [string tolower [setting CORNER ss]]
set top_netlist [setting TOP_NETLIST build/glomma_ns/9_final.v]
set tile_netlist [setting TILE_NETLIST build/ns_tile/9_final.v]

# ASAP7 has one set of extraction rules, so one SPEF a level serves every corner.
set top_spef [setting TOP_SPEF build/glomma_ns/9_final.spef]
set tile_spef [setting TILE_SPEF build/ns_tile/9_final.spef]
set sdc constraints/$level.$mode.sdc
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
sta::set_thread_count [expr {min(4, [setting THREADS 4])}]

set failures 0

proc report {verdict name figure} {
  global failures
  if {$verdict ne "PASS"} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-7s %-14s %s" $verdict $name $figure]
}

proc judge {ok name figure} {
  report [expr {$ok ? "PASS" : "FAIL"}] $name $figure
}

proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

proc finish {} {
  global failures level mode corner
  puts "flat timing of $level in $mode at [string toupper $corner]: $failures failed"
  exit [expr {$failures > 0}]
}

# Reads a report of headings, each with a count and a list of indented names
# under it, as check_setup -verbose and report_parasitic_annotation print them.
# Deeper lines belong to the name above. A heading whose count differs from
# its list, or a line outside every list, is kept under "unparsed".
proc sections {text} {
  set found {unparsed {}}
  set heading ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$heading ne "" && [regexp {^( +)(\S.*)$} $line -> space name]} {
      if {$indent < 0} {
        set indent [string length $space]
      }
      if {[string length $space] == $indent} {
        dict lappend found $heading [string trim $name]
      }
      continue
    }
    if {![regexp {\m(\d+)\M} $line -> count]} {
      dict lappend found unparsed $line
      set heading ""
      continue
    }
    set heading [regsub {\m\d+\M} [string trim $line] N]
    set indent -1
    dict set counts $heading $count
    dict set found $heading {}
  }
  dict for {heading count} [expr {[info exists counts] ? $counts : {}}] {
    if {[llength [dict get $found $heading]] != $count} {
      dict lappend found unparsed "$heading: $count counted, [llength [dict get $found $heading]] listed"
    }
  }
  return $found
}

# the names under every heading that matches pattern
proc section {found pattern} {
  set names {}
  dict for {heading listed} $found {
    if {$heading ne "unparsed" && [regexp $pattern $heading]} {
      lappend names {*}$listed
    }
  }
  return $names
}

# headings that match none of the patterns, and lines outside every list
proc strays {found patterns} {
  set lines [dict get $found unparsed]
  foreach heading [dict keys $found] {
    set known [expr {$heading eq "unparsed"}]
    foreach pattern $patterns {
      if {[regexp $pattern $heading]} {
        set known 1
      }
    }
    if {!$known} {
      lappend lines $heading
    }
  }
  return $lines
}

# runs a script in the caller's scope with its report sent to a variable
proc capture {variable script} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  return -options $options $message
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# inputs
if {$level ni {glomma_ns ns_tile}} {
  judge 0 inputs "level $level is not glomma_ns or ns_tile"
  finish
}
if {$corner ni {ss tt ff}} {
  judge 0 inputs "corner $corner is not one of ss, tt and ff"
  finish
}
set libraries {}
foreach vt {R L SL} {
  foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                 SEQ_VT_C_nldm_220123.lib SIMPLE_VT_C_nldm_211120.lib.gz} {
    set name [string map [list VT ${vt}VT C [string toupper $corner]] $group]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib
if {$level eq "ns_tile"} {
  set views [list $tile_netlist $tile_spef]
} else {
  set views [list $top_netlist $tile_netlist $top_spef $tile_spef]
}
set missing {}
foreach file [concat $views $sdc $libraries] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  judge 0 inputs "[llength $missing] files missing: [some $missing]"
  finish
}
judge 1 inputs [join [concat $views $sdc] ", "]

# libraries of the corner
# The tile is linked from its netlist, so its own Liberty view is never read.
# The kit's ICG puts a condition on its falling arc that disables the default
# arc once SE is held at 1, so in shift mode a gate passes no rising edge and
# its registers go untimed. A copy of the file without that condition is read.
suppress_msg 1212
set scratch [file join [setting TMPDIR /tmp] flat_timing_[pid]]
file mkdir $scratch
foreach file $libraries {
  if {[string match *.lib $file]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set file [file join $scratch [file tail $file]]
      set handle [open $file w]
      puts -nonewline $handle $text
      close $handle
    }
  }
  if {[catch {read_liberty $file} message]} {
    file delete -force $scratch
    judge 0 libraries "$file: $message"
    finish
  }
}
file delete -force $scratch

# netlists
set failed [catch {
  capture messages {
    read_verilog $tile_netlist
    if {$level eq "glomma_ns"} {
      read_verilog $top_netlist
    }
    link_design $level
  }
} message]
if {$failed} {
  judge 0 link $message
  finish
}
puts $messages

# Taps, fill and decaps have no Liberty view and are linked as black boxes.
set black_boxes [lsort -unique [regexp -all -inline {module \S+ not found} $messages]]
set unknown {}
foreach match $black_boxes {
  set module [lindex $match 1]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    lappend unknown $module
  }
}
set tiles {}
set empty {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "ns_tile"} {
    continue
  }
  set name [get_full_name $cell]
  lappend tiles $name
  if {[llength [get_cells -quiet $name/*]] == 0} {
    lappend empty $name
  }
}
set tiles [lsort -dictionary $tiles]
set leaves [sta::network_leaf_instance_count]
set views_missing [expr {[llength $unknown] ? ", no view for [some $unknown]" : ""}]
if {$level eq "ns_tile"} {
  judge [expr {$leaves > 0 && [llength $unknown] == 0}] link "$leaves leaf cells$views_missing"
} else {
  judge [expr {[llength $tiles] == 8 && [llength $empty] == 0 && [llength $unknown] == 0}] link \
    [format "%d ns_tile instances, %d linked as modules, %d leaf cells%s" [llength $tiles] \
       [expr {[llength $tiles] - [llength $empty]}] $leaves $views_missing]
  if {[llength $tiles] == 0} {
    finish
  }
}

# parasitics
# line numbers of the *D_NET records of a SPEF file
proc net_records {file} {
  set lines {}
  foreach line [split [exec grep -n {^\*D_NET} $file] \n] {
    dict set lines [lindex [split $line :] 0] 1
  }
  return $lines
}

# each SPEF with the instance that it annotates, "" for the design itself
if {$level eq "ns_tile"} {
  set annotations [list "" $tile_spef]
} else {
  set annotations [list "" $top_spef]
  foreach tile $tiles {
    lappend annotations $tile $tile_spef
  }
}

# The reader's messages, and the *D_NET records that name a net the netlist
# lacks. Other records of such a net can give messages of their own, so only
# those at a record's own line are counted.
proc read_parasitics {} {
  global annotations
  set records {}
  foreach file [lsort -unique [dict values $annotations]] {
    dict set records $file [net_records $file]
  }
  set messages ""
  set strays 0
  foreach {path file} $annotations {
    capture text {
      if {$path eq ""} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
    }
    append messages $text
    foreach {match line} [regexp -all -inline {line (\d+), net \S+ not found} $text] {
      if {[dict exists $records $file $line]} {
        incr strays
      }
    }
  }
  return [list $messages $strays]
}

if {[catch {read_parasitics} result]} {
  judge 0 parasitics $result
  finish
}
lassign $result messages stray_nets
set noise [regexp -all -inline -line {^(?!.*\mnet \S+ not found).*\S.*$} $messages]
set spef_nets 0
foreach {path file} $annotations {
  incr spef_nets [dict size [net_records $file]]
}
capture annotation {report_parasitic_annotation -report_unannotated}
set found [sections $annotation]

# A driver counts only when it has loads and is not a tie cell, whose net
# never switches.
set unannotated {}
set patterns {{^Found N unannotated drivers?\.$} {^Found N partially unannotated drivers?\.$}}
foreach driver [concat [section $found [lindex $patterns 0]] [section $found [lindex $patterns 1]]] {
  set pin [pin_or_port $driver]
  if {[llength $pin] == 0} {
    lappend unannotated $driver
    continue
  }
  if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] <= 1} {
    continue
  }
  if {[llength [get_pins -quiet $driver]] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend unannotated $driver
}
set unknown [concat $noise [strays $found $patterns]]
set problems [concat $unannotated $unknown]
judge [expr {$stray_nets == 0 && [llength $problems] == 0}] parasitics \
  [format "%d nets annotated (%d SPEF nets, %d not in the netlist), %d loaded drivers without parasitics, %d other messages%s" \
     [expr {$spef_nets - $stray_nets}] $spef_nets $stray_nets [llength $unannotated] [llength $unknown] \
     [expr {[llength $problems] ? ": [some $problems]" : ""}]]

# constraints
# The SDC measures the port budgets from the propagated tree only when it is
# told the tree is built. The SPEF is read again afterwards, because a port
# load set after it is otherwise timed without it.
set clock_tree_built 1

# The top's port budgets count from the register whose clock arrival is
# nearest the mean of the top's registers (at_mean_arrival). Flat, that mean
# would take in the tiles' registers as well, and R36's flat timing then
# measured the budgets from a register inside u_tile_0, 27.7 ps later than
# the top's own reference. At the top the reference is therefore chosen
# among registers outside the tiles, by the same rule.
proc top_mean_arrival {clock} {
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[regexp {^u_tile_\d+/} [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne ""} {
      lappend pins [list $pin $arrival]
    }
  }
  if {[llength $pins] == 0} {
    error "top_mean_arrival: no register of the top on $clock"
  }
  set sum 0.0
  foreach entry $pins {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set best ""
  foreach entry [lsort -index 0 -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
    lassign $entry pin arrival
    if {$best eq "" || abs($arrival - $mean) < $best_off} {
      set best $pin
      set best_off [expr {abs($arrival - $mean)}]
    }
  }
  puts [format "port budgets of %s from %s (%.1f ps, mean of %d top registers %.1f ps)" \
          $clock [get_full_name $best] [get_property $best arrival_max_rise] [llength $pins] $mean]
  return [list -clock $clock -reference_pin $best]
}
rename source flat_source
proc source {args} {
  set result [uplevel 1 [list flat_source {*}$args]]
  if {$::level eq "glomma_ns" && [file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival {}
    interp alias {} ::at_mean_arrival {} top_mean_arrival
  }
  return $result
}

if {[catch {capture sdc_messages {read_sdc $sdc}} message]} {
  judge 0 constraints "$sdc: $message"
  finish
}
puts $sdc_messages
set sdc_warnings [regexp -all -inline -line {^.*Warning.*$} $sdc_messages]
set_propagated_clock [all_clocks]
read_parasitics

# An endpoint bounded only by set_max_delay from an unclocked port (the reset
# synchronizers' first stages) has a path, though check_setup lists it.
capture checks {check_setup -verbose -unconstrained_endpoints -no_clock}
set found [sections $checks]
set patterns {{unclocked register/latch pins?\.$} {unconstrained endpoints?\.$}}
set unclocked [section $found [lindex $patterns 0]]
set unconstrained {}
set bounded 0
foreach endpoint [section $found [lindex $patterns 1]] {
  set pin [pin_or_port $endpoint]
  if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
    incr bounded
  } else {
    lappend unconstrained $endpoint
  }
}
set unknown [strays $found $patterns]
set problems [concat $unclocked $unconstrained $unknown $sdc_warnings]
judge [expr {[llength $problems] == 0}] constraints \
  [format "%d unclocked register pins, %d unconstrained endpoints (%d more bounded by set_max_delay alone), %d SDC warnings%s" \
     [llength $unclocked] [llength $unconstrained] $bounded [llength $sdc_warnings] [expr {[llength $problems] ? ": [some $problems]" : ""}]]

# worst paths
foreach {delay title} {max setup min hold} {
  puts "\nworst $title endpoints"
  report_checks -path_delay $delay -group_path_count 10 -format end
  puts "worst $title path"
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# slack
foreach {delay title} {max setup min hold} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  if {abs($worst) > 1e20} {
    judge 0 $title "no timed path"
    continue
  }
  judge [expr {$worst >= 0}] $title \
    [format "WNS %.1f ps, TNS %.1f ps (%s, %s; at least 0)" $worst $total $mode [string toupper $corner]]
}

# accumulate loops
# The accumulate into a slot, with bypass of the previous cycle's result and
# write-back, must close in one cycle with no exception, in every tile and in
# the interface solver's engine. An engine in which the flow's loop patterns
# find no timed path fails, since its loop would otherwise go unreported.
# Transition and load limits on the flat netlist. Sign-off reads the top with
# the tiles' views, which carried no transition limit on their inputs up to
# R25, so a slow transition into a tile was seen only here. Each count is
# taken twice, from the report's lines and from the STA's own counter, and
# the check fails when they disagree.
foreach {check counter title} {-max_slew max_slew_violation_count slew
                                 -max_capacitance max_capacitance_violation_count capacitance} {
  capture text {report_check_types $check -violators -digits 1}
  set pins {}
  set unparsed {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
      lappend pins [list $pin $limit $value]
    } elseif {[regexp {VIOLATED} $line]} {
      lappend unparsed $line
    }
  }
  set counted [sta::$counter]
  if {[llength $unparsed] || $counted != [llength $pins]} {
    judge 0 $title [format "%d pins over their limit listed, %d counted, %d lines unparsed%s" [llength $pins] $counted \
      [llength $unparsed] [expr {[llength $unparsed] ? ": [some $unparsed]" : ""}]]
    continue
  }
  set worst ""
  foreach row $pins {
    if {$worst eq "" || [lindex $row 2] - [lindex $row 1] > [lindex $worst 2] - [lindex $worst 1]} {
      set worst $row
    }
  }
  judge [expr {[llength $pins] == 0}] $title \
    [format "%d pins over their limit%s (%s, %s; none allowed)" [llength $pins] \
       [expr {$worst eq "" ? "" : ", worst [lindex $worst 0]: [lindex $worst 2] against [lindex $worst 1]"}] \
       $mode [string toupper $corner]]
}

proc loop_patterns {level} {
  source flow/$level.tcl
  return [list $loop_from $loop_to]
}

lassign [loop_patterns ns_tile] tile_from tile_to
if {$level eq "ns_tile"} {
  set engines [dict create ns_tile [list $tile_from $tile_to]]
} else {
  set engines {}
  foreach tile $tiles {
    dict set engines $tile [list [lmap pattern $tile_from {string cat $tile/ $pattern}] \
                              [lmap pattern $tile_to {string cat $tile/ $pattern}]]
  }
  lassign [loop_patterns glomma_ns] top_from top_to
  dict set engines [lindex [split [lindex $top_from 0] /] 0] [list $top_from $top_to]
}

set worst_loop ""
dict for {engine patterns} $engines {
  lassign $patterns from_patterns to_patterns
  set unmatched [lmap pattern [concat $from_patterns $to_patterns] {
    expr {[llength [get_cells -quiet $pattern]] ? [continue] : $pattern}
  }]
  if {[llength $unmatched]} {
    judge 0 loop "$engine: no cell matches [some $unmatched]"
    continue
  }
  set from [get_cells $from_patterns]
  set to [get_cells $to_patterns]
  set paths [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack]
  if {[llength $paths] == 0} {
    judge 0 loop "$engine: no timed path from [llength $from] loop registers to [llength $to] cells"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  judge [expr {$slack >= 0}] loop \
    [format "%s: WNS %.1f ps, %s to %s (%s, %s; at least 0)" $engine $slack \
       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
       $mode [string toupper $corner]]
  if {$worst_loop eq "" || $slack < [lindex $worst_loop 0]} {
    set worst_loop [list $slack $from $to]
  }
}
if {$worst_loop ne ""} {
  lassign $worst_loop slack from to
  puts "\nworst accumulate loop path"
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

finish
