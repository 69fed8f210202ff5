# FIX OF THE LINE SKIP AFTER A RESTART AND AN EARLY END OF LINE
# Each register keeps its old next-state net and gains the new terms in front
# of its D pin, from register outputs and the D nets of pixel_line_error and
# discard. The gates are named eco1_*.
proc flop {name} {
  return [eco_inst $name]
}

proc q {name} {
  return [eco_pin_net [flop $name] Q]
}

proc d {name} {
  return [eco_pin_net [flop $name] D]
}

proc gate {master name args} {
  set out [eco_new_net eco1_${name}_net]
  lassign [dict get {
    sg13g2_inv_1 {{A} Y} sg13g2_and2_1 {{A B} X} sg13g2_and3_1 {{A B C} X} sg13g2_and4_1 {{A B C D} X}
    sg13g2_or2_1 {{A B} X} sg13g2_or3_1 {{A B C} X} sg13g2_nor2_1 {{A B} Y} sg13g2_nor3_1 {{A B C} Y}
    sg13g2_nand2_1 {{A B} Y} sg13g2_xor2_1 {{A B} X} sg13g2_xnor2_1 {{A B} Y} sg13g2_mux2_1 {{A0 A1 S} X}
    sg13g2_and2_2 {{A B} X} sg13g2_nor2_2 {{A B} Y} sg13g2_or4_2 {{A B C D} X} sg13g2_nand2b_2 {{A_N B} Y}
    sg13g2_a21o_1 {{A1 A2 B1} X} sg13g2_tielo {{} L_LO}
  } $master] inputs output
  if {[llength $inputs] != [llength $args]} { eco_fail "$name: $master takes [llength $inputs] inputs" }
  set connections {}
  foreach pin $inputs net $args {
    lappend connections $pin $net
  }
  lappend connections $output $out
  eco_add_cell $master eco1_$name $connections
  return $out
}

# Moves a register's D pin from its old net to a new one.
proc drive_d {name net} {
  eco_connect [flop $name] D $net
}

# The loads of a net but the scan chain's, as instance and pin pairs.
proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend pins [$iterm getInst] [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc move_loads {pins net} {
  foreach {inst pin} $pins {
    eco_connect $inst $pin $net
  }
}

# New scan flops, in a chain right ahead of a register, on the clock leaf of
# another register: name d_net q_net ... The cells allow a fanout of 8.
proc add_flops {neighbour clock_from flops} {
  set clock [eco_pin_net $clock_from CLK]
  set sinks [expr {[llength [$clock getITerms]] - 1 + [llength $flops] / 3}]
  if {$sinks > 8} { eco_fail "[$clock getName] would drive $sinks flops" }
  set scan [eco_pin_net $neighbour SCD]
  foreach {name d out} $flops {
    eco_add_cell sg13g2_sdfrbpq_1 $name [list D $d Q $out SCD $scan CLK $clock \
      RESET_B [eco_pin_net $neighbour RESET_B] SCE [eco_pin_net $neighbour SCE]]
    set scan $out
  }
  eco_connect $neighbour SCD $scan
}

set in u_core.u_in
set cfg u_core.u_cfg
set scale u_core.u_tt.u_scale

# pix_in: pixel_skip_line <= early_eol
# pixel_line_error takes early_eol || long_line, and long_line needs port_eol
# low, so its next state with port_eol gives early_eol alone.
set old_skip_line [d "$in.pixel_skip_line\$_DFF_PP0_"]
set early_eol [gate sg13g2_and2_1 early_eol [d "$in.pixel_line_error\$_DFF_PP0_"] [q "$in.port_eol\$_DFF_P_"]]
drive_d "$in.pixel_skip_line\$_DFF_PP0_" $early_eol

# pix_in: skip_next <= restart || early_eol, which only a kept pixel raises
drive_d "$in.skip_next\$_DFFE_PP0P_" [gate sg13g2_or2_1 skip_next [d "$in.skip_next\$_DFFE_PP0P_"] $early_eol]

# pix_in: hold <= HOLD_CYCLES after early_eol too, and in_ready gains !early_eol
foreach bit {0 1} {
  drive_d "$in.hold\[$bit\]\$_DFFE_PP0P_" [gate sg13g2_or2_1 hold$bit [d "$in.hold\[$bit\]\$_DFFE_PP0P_"] $early_eol]
}
drive_d "$in.in_ready\$_DFF_PP0_" [gate sg13g2_and2_1 in_ready [d "$in.in_ready\$_DFF_PP0_"] \
  [gate sg13g2_inv_1 not_early_eol $early_eol]]

# tt_scale inputs
set restart [q "$cfg.tt_restart\$_DFF_PP0_"]
set restart_at_2 [q "$cfg.tt_restart_at_2\$_DFF_PP0_"]
set skip_line [q "$in.pixel_skip_line\$_DFF_PP0_"]
set pop [q "$in.pixel_pop\$_DFF_PP0_"]
set drop0 [q "$scale.drop\[0\]\$_DFFE_PP0P_"]
set drop1 [q "$scale.drop\[1\]\$_DFFE_PP0P_"]
set discard [q "$scale.discard\$_DFFE_PP0P_"]

# tt_scale: release 1.0's skip (tt_pop && tt_skip_line && !head_eol) is no
# more. Its gates read a constant low, which leaves the old next states of
# discard and abort without their set terms.
move_loads [loads $skip_line] [gate sg13g2_tielo skip_off]

# tt_scale: the new registers, cut[1:0] in drop[1]'s chain position and on
# its clock leaf, passes[1:0] and one in discard's chain position and on the
# leaf of q_count[3], since discard's leaf has no room for three
set names {}
foreach bit {0 1} {
  dict set names cut$bit [list "$scale.cut\\\[$bit\\\]\$_DFFE_PP0P_" [eco_new_net eco1_cut_d$bit] \
    [eco_new_net "$scale.cut\\\[$bit\\\]"]]
  dict set names passes$bit [list "$scale.passes\\\[$bit\\\]\$_DFF_PP0_" [eco_new_net eco1_passes_d$bit] \
    [eco_new_net "$scale.passes\\\[$bit\\\]"]]
}
dict set names one [list "$scale.one\$_DFF_PP0_" [eco_new_net eco1_one_d] [eco_new_net "$scale.one"]]
set drop1_flop [flop "$scale.drop\[1\]\$_DFFE_PP0P_"]
add_flops $drop1_flop $drop1_flop [concat [dict get $names cut0] [dict get $names cut1]]
add_flops [flop "$scale.discard\$_DFFE_PP0P_"] [flop "$scale.q_count\[3\]\$_DFF_PP0_"] \
  [concat [dict get $names passes0] [dict get $names passes1] [dict get $names one]]
foreach {key} {cut0 cut1 passes0 passes1 one} {
  lassign [dict get $names $key] name d_net q_net
  set ${key}_d $d_net
  set $key $q_net
}

# tt_scale terms: skip_free, skip_first, skip and begin_waiting as in the RTL
set not_restart [gate sg13g2_inv_1 not_restart $restart]
set drop_zero [gate sg13g2_nor2_1 drop_zero $drop0 $drop1]
set skip_free [gate sg13g2_and2_1 skip_free $skip_line [gate sg13g2_inv_1 not_pop $pop]]
set skip_first [gate sg13g2_and2_1 skip_first $skip_free [gate sg13g2_inv_1 drop_left $drop_zero]]
set skip [gate sg13g2_and2_1 skip $skip_line [gate sg13g2_or2_1 pop_or_behind $pop $drop_zero]]
set cut_any [gate sg13g2_or2_1 cut_any $cut0 $cut1]
set waiting [gate sg13g2_nor2_1 waiting [q "$scale.gstate\[0\]\$_DFFE_PP0P_"] [q "$scale.gstate\[1\]\$_DFFE_PP0P_"]]
# rbuf and gbuf both reset to 1 and are held inverted, which leaves their XOR as it is.
set line_next [gate sg13g2_xor2_1 line_next [q "$scale.rbuf\$_DFFE_PP1P_"] [q "$scale.gbuf\$_DFFE_PP1P_"]]
set begin_waiting [gate sg13g2_and2_1 begin_waiting $waiting $line_next]

# tt_scale: restart: cut <= {1'b0, restart_at_2 && tt_skip_line}
# else: if (begin_waiting && cut != 0) cut <= cut - 1; else if (skip_first) cut <= cut + 1
set count_down [gate sg13g2_and2_2 count_down $begin_waiting $cut_any]
set count [gate sg13g2_or2_1 count $count_down $skip_first]
eco_connect [flop [lindex [dict get $names cut0] 0]] D \
  [gate sg13g2_mux2_1 cut_next0 [gate sg13g2_xor2_1 cut_step0 $cut0 $count] \
     [gate sg13g2_and2_1 cut_start $restart_at_2 $skip_line] $restart]
set cut_up1 [gate sg13g2_mux2_1 cut_up1 $cut1 [gate sg13g2_xor2_1 cut_plus1 $cut1 $cut0] $skip_first]
set cut_step1 [gate sg13g2_mux2_1 cut_step1 $cut_up1 [gate sg13g2_and2_1 cut_minus1 $cut1 $cut0] $count_down]
eco_connect [flop [lindex [dict get $names cut1] 0]] D [gate sg13g2_and2_1 cut_next1 $cut_step1 $not_restart]

# tt_scale: if (skip_first && cut != 0) drop <= drop + 1, ahead of the count down
set drop_up [gate sg13g2_and3_1 drop_up $not_restart $skip_first $cut_any]
drive_d "$scale.drop\[0\]\$_DFFE_PP0P_" [gate sg13g2_mux2_1 drop_next0 [d "$scale.drop\[0\]\$_DFFE_PP0P_"] \
  [gate sg13g2_inv_1 drop_plus0 $drop0] $drop_up]
drive_d "$scale.drop\[1\]\$_DFFE_PP0P_" [gate sg13g2_mux2_1 drop_next1 [d "$scale.drop\[1\]\$_DFFE_PP0P_"] \
  [gate sg13g2_xor2_1 drop_plus1 $drop1 $drop0] $drop_up]

# tt_scale: cut_ahead = passes > eol_count
# The generator lies across the FIFO's SRAM from the queue, so the long net
# carries cut_ahead inverted, from an OR4 beside eol_count.
set eol0 [q "$scale.eol_count\[0\]\$_DFF_PP0_"]
set eol1 [q "$scale.eol_count\[1\]\$_DFF_PP0_"]
set above1 [gate sg13g2_and2_1 above1 $passes1 [gate sg13g2_inv_1 not_eol1 $eol1]]
set above0 [gate sg13g2_and3_1 above0 [gate sg13g2_xnor2_1 same1 $passes1 $eol1] $passes0 \
  [gate sg13g2_inv_1 not_eol0 $eol0]]
set no_cut_ahead [gate sg13g2_or4_2 no_cut_ahead [q "$scale.eol_count\[2\]\$_DFF_PP0_"] \
  [q "$scale.eol_count\[3\]\$_DFF_PP0_"] [q "$scale.eol_count\[4\]\$_DFF_PP0_"] \
  [gate sg13g2_nor2_1 not_above $above1 $above0]]

# tt_scale: line_end = (x == width_m1) || abort || cut_ahead
# abort's loads all take it through line_end, but for its own hold term.
# if (line_begin) abort <= cut != 0, and no set from skip: the old next state,
# now without abort_set, keeps abort only where abort itself is high.
set abort [q "$scale.abort\$_DFFE_PP0P_"]
set abort_loads [loads $abort]
move_loads $abort_loads [gate sg13g2_nand2b_2 abort_or_cut $abort $no_cut_ahead]
set cut_line [gate sg13g2_nor2_2 cut_line $restart [gate sg13g2_nor2_1 cut_none $cut0 $cut1]]
drive_d "$scale.abort\$_DFFE_PP0P_" [gate sg13g2_a21o_1 abort_next $begin_waiting $cut_line \
  [gate sg13g2_and2_1 abort_held [d "$scale.abort\$_DFFE_PP0P_"] $abort]]

# tt_scale: discard_pop, pass_end and one_end
# Without skip, discard's old next state is discard && !(q_count != 0 && head_eol)
# outside a restart, so discard with its inverse is a discarded line end.
set passes_any [gate sg13g2_or2_1 passes_any $passes0 $passes1]
set line_end_out [gate sg13g2_and2_1 line_end_out $discard \
  [gate sg13g2_inv_1 not_discard_held [d "$scale.discard\$_DFFE_PP0P_"]]]
set pass_end [gate sg13g2_and2_1 pass_end $line_end_out $passes_any]
set count_low [gate sg13g2_nor3_1 count_low [q "$scale.q_count\[0\]\$_DFF_PP0_"] \
  [q "$scale.q_count\[1\]\$_DFF_PP0_"] [q "$scale.q_count\[2\]\$_DFF_PP0_"]]
set count_zero [gate sg13g2_and2_1 count_zero $count_low \
  [gate sg13g2_nor2_1 count_high [q "$scale.q_count\[3\]\$_DFF_PP0_"] [q "$scale.q_count\[4\]\$_DFF_PP0_"]]]
set one_end [gate sg13g2_nor3_1 one_end [gate sg13g2_inv_1 not_discard $discard] $count_zero $passes_any]

# tt_scale: passes <= passes + skip - pass_end, one <= skip || (one && !one_end)
set step [gate sg13g2_xor2_1 step $skip $pass_end]
set passes_next0 [gate sg13g2_xor2_1 passes_next0 $passes0 $step]
# With one of skip and pass_end high, bit 1 turns where bit 0 carries or borrows.
set carry [gate sg13g2_xnor2_1 carry $passes0 $skip]
set passes_next1 [gate sg13g2_xor2_1 passes_next1 $passes1 [gate sg13g2_and2_1 carry_step $carry $step]]
set one_next [gate sg13g2_or2_1 one_next $skip [gate sg13g2_and2_1 one_held $one \
  [gate sg13g2_inv_1 not_one_end $one_end]]]
eco_connect [flop [lindex [dict get $names passes0] 0]] D [gate sg13g2_and2_1 passes_d0 $passes_next0 $not_restart]
eco_connect [flop [lindex [dict get $names passes1] 0]] D [gate sg13g2_and2_1 passes_d1 $passes_next1 $not_restart]
eco_connect [flop [lindex [dict get $names one] 0]] D [gate sg13g2_and2_1 one_d $one_next $not_restart]

# tt_scale: discard <= passes_next != 0 || one_next
drive_d "$scale.discard\$_DFFE_PP0P_" [gate sg13g2_and2_1 discard_next $not_restart \
  [gate sg13g2_or3_1 discard_any $passes_next0 $passes_next1 $one_next]]

# The old next state of pixel_skip_line (pop && early_eol) drives nothing now.
eco_sweep [list $old_skip_line]
