# ENVIRONMENT
foreach name {BLOCK BLOCK_DIR BUILD_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR: environment variable $name is not set"
    exit 1
  }
}
set block_name $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/$block_name.func.sdc"}]
set lib_dir [file dirname [file normalize [info script]]]

source $block_dir/setup.tcl
set_thread_count $num_threads

proc stage_fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc stage_reports {stage} {
  set ::stage_name $stage
  set dir $::build_dir/reports/$stage
  file mkdir $dir
  return $dir
}

# VIEWS
proc read_views {} {
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
    if {![file exists $lef]} { stage_fail "missing LEF $lef" }
    read_lef $lef
  }
  foreach lib $::slow_libs {
    if {![file exists $lib]} { stage_fail "missing Liberty $lib" }
    read_liberty $lib
  }
}

# CONSTRAINTS
# The timer only warns where an SDC line matches nothing; here that stops the
# stage, since a dropped constraint would leave paths untimed.
proc read_constraints {} {
  if {![file exists $::sdc_func]} { stage_fail "missing SDC $::sdc_func" }
  tee -variable ::sdc_log [list read_sdc $::sdc_func]
  set misses [regexp -all -line -inline {^.*(?:not found|matches nothing|does nothing|no objects? match).*$} $::sdc_log]
  if {[llength $misses] > 0} {
    foreach line $misses { puts "ERROR: SDC: $line" }
    stage_fail "$::sdc_func names objects that do not exist ([llength $misses] warnings)"
  }
  source $::rc_file
  if {[info exists ::wire_values_corner]} { use_wire_values $::wire_values_corner }
  set_dont_use $::dont_use_cells
}

# WIRE VALUES BY CORNER
# Sign-off scales the extracted capacitance at each corner
# (rc_capacitance_scale), while the set-up's layer values are typical ones.
# Where a block sets wire_values_by_corner, the layout steps estimate wires
# with the scaled values of the corner that a step judges: slow for setup
# and slew, fast for hold. The values are set for every corner at once,
# since per-corner layer values change the router's global-route estimate of
# every corner (a 1.001 scale at slow moved a wire's estimate by 30% at both).
proc use_wire_values {corner} {
  if {![info exists ::wire_values_by_corner] || !$::wire_values_by_corner} { return }
  if {![dict exists $::rc_capacitance_scale $corner]} { stage_fail "no capacitance scale for corner $corner" }
  set scale [dict get $::rc_capacitance_scale $corner]
  set handle [open $::rc_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set scaled {}
  set layers 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer resistance capacitance]} {
      set line [format "set_layer_rc -layer %s -resistance %s -capacitance %.6e" $layer $resistance \
        [expr {$capacitance * $scale}]]
      incr layers
    }
    lappend scaled $line
  }
  if {$layers == 0} { stage_fail "$::rc_file sets no layer values to scale" }
  uplevel #0 [join $scaled "\n"]
  set ::wire_values_corner $corner
}

# Estimates wires again on one corner's values; without wire values by
# corner the estimate in force stays.
proc estimate_wires {corner kind} {
  if {![info exists ::wire_values_by_corner] || !$::wire_values_by_corner} { return }
  use_wire_values $corner
  estimate_parasitics -$kind
}

proc check_unconstrained {report} {
  tee -file $report { check_setup -unconstrained_endpoints -verbose }
  set text [read [set handle [open $report]]]
  close $handle
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $text -> _ count] && $count > 0} {
    stage_fail "$count unconstrained endpoints, listed in $report"
  }
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} { continue }
      set want [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $want} {
        puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        incr faults
      }
    }
  }
  if {$faults > 0} { stage_fail "$faults supply pins are not on their net" }
}

# MACROS
proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  return $macros
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_fail "[llength $found] instances of $master match $pattern, where one is expected"
  }
  return [lindex $found 0]
}

proc on_macro_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc check_macros {} {
  set die [[ord::get_db_block] getDieArea]
  set macros [block_macros]
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} { stage_fail "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      stage_fail "macro [$inst getName] lies outside the die"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second} { continue }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        stage_fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

# RESULTS
proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# EXTRACTION AS SIGN-OFF EXTRACTS
# OpenROAD extracts a written DEF by extract.tcl, and each repair corner and
# its shift scene read the corner's scaled SPEF. The layout tool's own
# extraction read some long nets 5 to 6% under sign-off's, which left slew
# violations that only sign-off saw.
proc read_signoff_parasitics {def dir corners} {
  file mkdir $dir
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_DIR=$dir EXTRACT_CORNERS=$corners \
        openroad -no_init -no_splash -threads $::num_threads -exit $::lib_dir/extract.tcl >& $dir/extract.log} message]} {
    stage_fail "extraction failed, see $dir/extract.log: $message"
  }
  foreach corner $corners {
    set spef $dir/$::block_name.$corner.spef
    if {![file exists $spef]} { stage_fail "extraction wrote no $spef" }
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
}

# MODES
# Shift mode times the three clocks as one system, so the stages from the
# clock tree on repair and report its hold along with the functional mode's.
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/$block_name.shift.sdc"}]

proc read_modes {} {
  set_mode func
  read_constraints
  set_mode shift
  set functional $::sdc_func
  set ::sdc_func $::sdc_shift
  read_constraints
  set ::sdc_func $functional
  set_mode func
}

proc define_shift_scenes {} {
  foreach corner $::repair_corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
  }
  set ::timing_scenes [concat $::repair_corners [lmap corner $::repair_corners {string cat shift_ $corner}]]
}

# TIMING REPORTS
# Each group's endpoints at one corner, from a single report, give its worst
# slack, its total negative slack and the number of endpoints that fail.
proc endpoint_slacks {corner delay} {
  tee -quiet -variable text [list report_checks -path_delay $delay -scenes $corner -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -digits 3]
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^(?:max|min)_delay/\S+ group (.+)$} $line -> group]} { continue }
    if {[regexp {^(\S+).*\s(-?[\d.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
      dict lappend slacks $group [list $endpoint $slack]
    }
  }
  return $slacks
}

# Returns the worst setup and hold slack over all corners. With an estimate
# kind (placement or global_routing) and wire values by corner, each corner is
# timed on its own values, and the slow ones are in force afterwards.
proc write_timing {file corners {estimate ""}} {
  set handle [open $file w]
  puts $handle "# Generated by flow/lib/$::stage_name.tcl: corner, check, group, endpoints, failing, worst slack, TNS (ns)"
  set worst [dict create setup "" hold ""]
  foreach corner $corners {
    if {$estimate ne "" && [info exists ::wire_values_corner]} {
      estimate_wires [string map {shift_ ""} $corner] $estimate
    }
    foreach {delay check} {max setup min hold} {
      dict for {group ends} [endpoint_slacks $corner $delay] {
        set group_worst ""
        set total 0.0
        set failing 0
        foreach end $ends {
          set slack [lindex $end 1]
          if {$group_worst eq "" || $slack < $group_worst} { set group_worst $slack }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        puts $handle [format "%s %s {%s} %d %d %.3f %.3f" $corner $check $group [llength $ends] $failing $group_worst $total]
        if {[dict get $worst $check] eq "" || $group_worst < [dict get $worst $check]} {
          dict set worst $check $group_worst
        }
      }
    }
  }
  close $handle
  if {$estimate ne "" && [info exists ::wire_values_corner]} { estimate_wires slow $estimate }
  return $worst
}

proc write_worst_endpoints {file corner count} {
  set all {}
  dict for {group ends} [endpoint_slacks $corner max] {
    lappend all {*}$ends
  }
  set handle [open $file w]
  puts $handle "# Generated by flow/lib/$::stage_name.tcl: setup slack (ns) of the $count worst endpoints at the $corner corner"
  foreach end [lrange [lsort -real -index 1 $all] 0 [expr {$count - 1}]] {
    puts $handle [join $end " "]
  }
  close $handle
}

