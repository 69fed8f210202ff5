# RELEASE 1.2
# The fixes of the fetch's set at a sample point during a fill of its own
# frame (design review R4-1 and R4-2), of the x count's wrap (R4-3) and of
# the region checkers' forced flags after a frame without a frame end (R4-5).

# TELLTALE FETCH'S SET LOAD
# The fetch holds its descriptor set from the first fill of a frame to the
# last, and follows the staged set between frames or at a restart, instead of
# loading it at every desc_load. desc_load's buffer tree keeps its shape: the
# branches that load win, width_m1 and height_m1 take the new set_load, and
# the few loads of set_ready and loaded on those branches go back to
# desc_load. The gates are named eco2_*.
set fetch u_core.u_tt.u_fetch
set cfg u_core.u_cfg

proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  eco_fail "[$inst getName] drives no net"
}

# The loads at the ends of a net's buffer tree: instance, pin and the number
# of inversions from the net, modulo 2
proc tree_loads {net parity} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set inverts [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lappend ends {*}[tree_loads [output_net $inst] [expr {$parity ^ $inverts}]]
    } else {
      lappend ends [list $inst [[$iterm getMTerm] getName] $parity]
    }
  }
  return $ends
}

# The gates in front of a register's D pin, up to a depth
proc fanin_cells {net depth} {
  set cells {}
  if {$depth == 0} { return $cells }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} { return $cells }
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend cells {*}[fanin_cells [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

set desc_load [eco_q "$cfg.desc_load\$_DFF_PP0_"]
set restart [eco_q "$cfg.tt_restart\$_DFF_PP0_"]

# A register's output for more loads. Where these would take it past the
# cells' fanout of 8, a new buffer takes them and one of the others, the scan
# chain's where there is one.
proc output_with_room {name {count 1}} {
  set net [eco_q $name]
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend pins $iterm }
  }
  if {[llength $pins] + $count <= 8} { return $net }
  set moved [lindex $pins 0]
  foreach iterm $pins {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set moved $iterm }
  }
  set base [string map {[ "" ] ""} [regsub {\$.*$} [lindex [split $name .] end] ""]]
  set copy [eco_gate sg13g2_buf_1 ${base}_copy $net]
  eco_connect [$moved getInst] [[$moved getMTerm] getName] $copy
  return $copy
}

# tt_fetch: state == IDLE && line == 0
set state_idle [eco_gate sg13g2_nor4_1 state_idle \
  {*}[lmap bit {0 1 2 3} { output_with_room "$fetch.state\[$bit\]\$_DFFE_PP0P_" }]]
set line_low [eco_gate sg13g2_nor4_1 line_low {*}[lmap bit {0 1 2 3} { eco_q "$fetch.line\[$bit\]\$_DFFE_PP0P_" }]]
set line_mid [eco_gate sg13g2_nor4_1 line_mid {*}[lmap bit {4 5 6 7} { eco_q "$fetch.line\[$bit\]\$_DFFE_PP0P_" }]]
set line_high [eco_gate sg13g2_nor2_1 line_high [eco_q "$fetch.line\[8\]\$_DFFE_PP0P_"] [eco_q "$fetch.line\[9\]\$_DFFE_PP0P_"]]
set idle_line0 [eco_gate sg13g2_and4_1 idle_line0 $state_idle $line_low $line_mid $line_high]

# tt_fetch: the new register frame_busy, in set_ready's chain position and on its clock leaf
set set_ready_flop [eco_inst "$fetch.set_ready\$_DFFE_PP0P_"]
set frame_busy_d [eco_new_net eco2_frame_busy_d]
set frame_busy [eco_new_net "$fetch.frame_busy"]
eco_add_flops $set_ready_flop $set_ready_flop [list "$fetch.frame_busy\$_DFFE_PP0P_" $frame_busy_d $frame_busy]

# tt_fetch: if (restart) frame_busy <= 1; else if (state == IDLE && line == 0)
#   if (fill_done) frame_busy <= 0; else if (set_ready) frame_busy <= 1
set busy_at_line0 [eco_gate sg13g2_and2_1 busy_at_line0 \
  [eco_gate sg13g2_inv_1 not_fill_done [eco_q "$fetch.fill_done\$_DFFE_PP0P_"]] \
  [eco_gate sg13g2_or2_1 ready_or_busy [eco_q "$fetch.set_ready\$_DFFE_PP0P_"] $frame_busy]]
eco_connect [eco_inst "$fetch.frame_busy\$_DFFE_PP0P_"] D [eco_gate sg13g2_or2_1 frame_busy_next $restart \
  [eco_gate sg13g2_mux2_1 frame_busy_held $frame_busy $busy_at_line0 $idle_line0]]

# tt_fetch: set_load = restart || !frame_busy
set set_load [eco_gate sg13g2_nand2b_2 set_load $restart $frame_busy]

# tt_fetch: if (set_load) win <= desc, width_m1 and height_m1 likewise
set loaded_cells {}
foreach inst [$block getInsts] {
  if {[regexp "^$fetch\\.(win|width_m1|height_m1)\\\\\\\[" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend loaded_cells {*}[fanin_cells [eco_pin_net $inst D] 5]
  }
}
set loaded_cells [lsort -unique $loaded_cells]
set branches 0
set moved 0
set returned {}
foreach iterm [$desc_load getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![repeater $inst]} { continue }
  set ends [tree_loads [output_net $inst] [string match sg13g2_inv_* [[$inst getMaster] getName]]]
  set loads_set 0
  foreach end $ends {
    if {[lsearch -exact $loaded_cells [lindex $end 0]] >= 0} { incr loads_set }
  }
  if {$loads_set == 0} { continue }
  eco_connect $inst [[$iterm getMTerm] getName] $set_load
  incr branches
  incr moved $loads_set
  foreach end $ends {
    if {[lsearch -exact $loaded_cells [lindex $end 0]] < 0} { lappend returned $end }
  }
}
if {$branches == 0} { eco_fail "no branch of desc_load's tree loads the fetch's set" }

# Loads of the moved branches that are not the set's go back to desc_load, inverted where their branch inverts.
set not_desc_load ""
foreach end $returned {
  lassign $end inst pin parity
  if {$parity && $not_desc_load eq ""} { set not_desc_load [eco_gate sg13g2_inv_1 not_desc_load $desc_load] }
  eco_connect $inst $pin [expr {$parity ? $not_desc_load : $desc_load}]
}
puts "ECO: $branches branches of desc_load's tree with $moved set loads take set_load, [llength $returned] loads keep desc_load"

# pix_in: next_x <= (x_now == 11'h7FF) ? x_now : x_now + 1
# x_now is next_x without in_sof, and with in_eol the count goes to 0, so the
# old next state only needs all ones where a kept pixel neither starts nor
# ends a line at x = 2047. A pixel that is not kept holds 2047 anyway. Two
# copies of the term keep each within the cells' fanout of 8.
set in u_core.u_in
set ones_low [eco_gate sg13g2_and4_1 x_ones_low {*}[lmap bit {0 1 2 3} { eco_q "$in.next_x\[$bit\]\$_DFFE_PP0P_" }]]
set ones_mid [eco_gate sg13g2_and4_1 x_ones_mid {*}[lmap bit {4 5 6 7} { eco_q "$in.next_x\[$bit\]\$_DFFE_PP0P_" }]]
set ones_high [eco_gate sg13g2_and3_1 x_ones_high {*}[lmap bit {8 9 10} { eco_q "$in.next_x\[$bit\]\$_DFFE_PP0P_" }]]
set inside_line [eco_gate sg13g2_nor2_1 x_inside_line [eco_q "$in.port_eol\$_DFF_P_"] [eco_q "$in.port_sof\$_DFF_P_"]]
foreach part {low high} {
  set x_stop_$part [eco_gate sg13g2_and4_1 x_stop_$part $ones_low $ones_mid $ones_high $inside_line]
}
for {set bit 0} {$bit < 11} {incr bit} {
  set x_stop [expr {$bit < 6 ? $x_stop_low : $x_stop_high}]
  eco_drive_d "$in.next_x\[$bit\]\$_DFFE_PP0P_" \
    [eco_gate sg13g2_or2_1 x_next$bit [eco_d "$in.next_x\[$bit\]\$_DFFE_PP0P_"] $x_stop]
}

# REGION CHECKERS' FORCED FLAGS
# region_check: forced <= force_all || fallback_next || (forced && !frame_break),
# with frame_break = compare || pixel_sof in region_bank (design review R4-5).
# Each checker reads compare for that term on one pin in front of its forced
# flag, and only there, so that pin moves to frame_break of its polarity.
# Two copies of frame_break keep each within the cells' fanout of 8.
set regions u_core.u_regions
set compare_ends [tree_loads [eco_q "$regions.frame_end_stage\[6\]\$_DFF_PP0_"] 0]
set compare [output_with_room "$regions.frame_end_stage\[6\]\$_DFF_PP0_" 2]
set pixel_sof [output_with_room "u_core.u_in.pixel_sof\$_DFF_PP0_" 2]
set breaks {}
foreach part {low high} {
  dict set breaks $part 1 [eco_gate sg13g2_nor2_1 frame_break_n_$part $compare $pixel_sof]
}
set unused {}
for {set region 0} {$region < 12} {incr region} {
  set flag "$regions.g_region\[$region\].u_check.forced\$_DFF_PP0_"
  set cone [fanin_cells [eco_pin_net [eco_inst $flag] D] 2]
  set found {}
  foreach end $compare_ends {
    if {[lsearch -exact $cone [lindex $end 0]] >= 0} { lappend found $end }
  }
  if {[llength $found] != 1} { eco_fail "$flag reads compare on [llength $found] pins in front of it, not one" }
  lassign [lindex $found 0] inst pin parity
  set part [expr {$region < 6 ? "low" : "high"}]
  if {![dict exists $breaks $part $parity]} {
    dict set breaks $part $parity [eco_gate sg13g2_inv_1 frame_break_$part [dict get $breaks $part 1]]
  }
  lappend unused [eco_pin_net $inst $pin]
  eco_connect $inst $pin [dict get $breaks $part $parity]
}
eco_sweep [lsort -unique $unused]
