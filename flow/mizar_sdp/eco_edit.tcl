# FIX OF THE LINE SKIP AFTER A RESTART AND AN EARLY END OF LINE
# Each register keeps its old next-state net and gains the new terms in front
# of its D pin, from register outputs and the D nets of pixel_line_error and
# discard. The gates are named eco1_*.
set in u_core.u_in
set cfg u_core.u_cfg
set scale u_core.u_tt.u_scale

# pix_in: pixel_skip_line <= early_eol
# pixel_line_error takes early_eol || long_line, and long_line needs port_eol
# low, so its next state with port_eol gives early_eol alone.
set old_skip_line [eco_d "$in.pixel_skip_line\$_DFF_PP0_"]
set early_eol [eco_gate sg13g2_and2_1 early_eol [eco_d "$in.pixel_line_error\$_DFF_PP0_"] [eco_q "$in.port_eol\$_DFF_P_"]]
eco_drive_d "$in.pixel_skip_line\$_DFF_PP0_" $early_eol

# pix_in: skip_next <= restart || early_eol, which only a kept pixel raises
eco_drive_d "$in.skip_next\$_DFFE_PP0P_" [eco_gate sg13g2_or2_1 skip_next [eco_d "$in.skip_next\$_DFFE_PP0P_"] $early_eol]

# pix_in: hold <= HOLD_CYCLES after early_eol too, and in_ready gains !early_eol
foreach bit {0 1} {
  eco_drive_d "$in.hold\[$bit\]\$_DFFE_PP0P_" [eco_gate sg13g2_or2_1 hold$bit [eco_d "$in.hold\[$bit\]\$_DFFE_PP0P_"] $early_eol]
}
eco_drive_d "$in.in_ready\$_DFF_PP0_" [eco_gate sg13g2_and2_1 in_ready [eco_d "$in.in_ready\$_DFF_PP0_"] \
  [eco_gate sg13g2_inv_1 not_early_eol $early_eol]]

# tt_scale inputs
set restart [eco_q "$cfg.tt_restart\$_DFF_PP0_"]
set restart_at_2 [eco_q "$cfg.tt_restart_at_2\$_DFF_PP0_"]
set skip_line [eco_q "$in.pixel_skip_line\$_DFF_PP0_"]
set pop [eco_q "$in.pixel_pop\$_DFF_PP0_"]
set drop0 [eco_q "$scale.drop\[0\]\$_DFFE_PP0P_"]
set drop1 [eco_q "$scale.drop\[1\]\$_DFFE_PP0P_"]
set discard [eco_q "$scale.discard\$_DFFE_PP0P_"]

# tt_scale: release 1.0's skip (tt_pop && tt_skip_line && !head_eol) is no
# more. Its gates read a constant low, which leaves the old next states of
# discard and abort without their set terms.
eco_move_loads [eco_loads $skip_line] [eco_gate sg13g2_tielo skip_off]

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
set drop1_flop [eco_inst "$scale.drop\[1\]\$_DFFE_PP0P_"]
eco_add_flops $drop1_flop $drop1_flop [concat [dict get $names cut0] [dict get $names cut1]]
eco_add_flops [eco_inst "$scale.discard\$_DFFE_PP0P_"] [eco_inst "$scale.q_count\[3\]\$_DFF_PP0_"] \
  [concat [dict get $names passes0] [dict get $names passes1] [dict get $names one]]
foreach {key} {cut0 cut1 passes0 passes1 one} {
  lassign [dict get $names $key] name d_net q_net
  set ${key}_d $d_net
  set $key $q_net
}

# tt_scale terms: skip_free, skip_first, skip and begin_waiting as in the RTL
set not_restart [eco_gate sg13g2_inv_1 not_restart $restart]
set drop_zero [eco_gate sg13g2_nor2_1 drop_zero $drop0 $drop1]
set skip_free [eco_gate sg13g2_and2_1 skip_free $skip_line [eco_gate sg13g2_inv_1 not_pop $pop]]
set skip_first [eco_gate sg13g2_and2_1 skip_first $skip_free [eco_gate sg13g2_inv_1 drop_left $drop_zero]]
set skip [eco_gate sg13g2_and2_1 skip $skip_line [eco_gate sg13g2_or2_1 pop_or_behind $pop $drop_zero]]
set cut_any [eco_gate sg13g2_or2_1 cut_any $cut0 $cut1]
set waiting [eco_gate sg13g2_nor2_1 waiting [eco_q "$scale.gstate\[0\]\$_DFFE_PP0P_"] [eco_q "$scale.gstate\[1\]\$_DFFE_PP0P_"]]
# rbuf and gbuf both reset to 1 and are held inverted, which leaves their XOR as it is.
set line_next [eco_gate sg13g2_xor2_1 line_next [eco_q "$scale.rbuf\$_DFFE_PP1P_"] [eco_q "$scale.gbuf\$_DFFE_PP1P_"]]
set begin_waiting [eco_gate sg13g2_and2_1 begin_waiting $waiting $line_next]

# tt_scale: restart: cut <= {1'b0, restart_at_2 && tt_skip_line}
# else: if (begin_waiting && cut != 0) cut <= cut - 1; else if (skip_first) cut <= cut + 1
set count_down [eco_gate sg13g2_and2_2 count_down $begin_waiting $cut_any]
set count [eco_gate sg13g2_or2_1 count $count_down $skip_first]
eco_connect [eco_inst [lindex [dict get $names cut0] 0]] D \
  [eco_gate sg13g2_mux2_1 cut_next0 [eco_gate sg13g2_xor2_1 cut_step0 $cut0 $count] \
     [eco_gate sg13g2_and2_1 cut_start $restart_at_2 $skip_line] $restart]
set cut_up1 [eco_gate sg13g2_mux2_1 cut_up1 $cut1 [eco_gate sg13g2_xor2_1 cut_plus1 $cut1 $cut0] $skip_first]
set cut_step1 [eco_gate sg13g2_mux2_1 cut_step1 $cut_up1 [eco_gate sg13g2_and2_1 cut_minus1 $cut1 $cut0] $count_down]
eco_connect [eco_inst [lindex [dict get $names cut1] 0]] D [eco_gate sg13g2_and2_1 cut_next1 $cut_step1 $not_restart]

# tt_scale: if (skip_first && cut != 0) drop <= drop + 1, ahead of the count down
set drop_up [eco_gate sg13g2_and3_1 drop_up $not_restart $skip_first $cut_any]
eco_drive_d "$scale.drop\[0\]\$_DFFE_PP0P_" [eco_gate sg13g2_mux2_1 drop_next0 [eco_d "$scale.drop\[0\]\$_DFFE_PP0P_"] \
  [eco_gate sg13g2_inv_1 drop_plus0 $drop0] $drop_up]
eco_drive_d "$scale.drop\[1\]\$_DFFE_PP0P_" [eco_gate sg13g2_mux2_1 drop_next1 [eco_d "$scale.drop\[1\]\$_DFFE_PP0P_"] \
  [eco_gate sg13g2_xor2_1 drop_plus1 $drop1 $drop0] $drop_up]

# tt_scale: cut_ahead = passes > eol_count
# The generator lies across the FIFO's SRAM from the queue, so the long net
# carries cut_ahead inverted, from an OR4 beside eol_count.
set eol0 [eco_q "$scale.eol_count\[0\]\$_DFF_PP0_"]
set eol1 [eco_q "$scale.eol_count\[1\]\$_DFF_PP0_"]
set above1 [eco_gate sg13g2_and2_1 above1 $passes1 [eco_gate sg13g2_inv_1 not_eol1 $eol1]]
set above0 [eco_gate sg13g2_and3_1 above0 [eco_gate sg13g2_xnor2_1 same1 $passes1 $eol1] $passes0 \
  [eco_gate sg13g2_inv_1 not_eol0 $eol0]]
set no_cut_ahead [eco_gate sg13g2_or4_2 no_cut_ahead [eco_q "$scale.eol_count\[2\]\$_DFF_PP0_"] \
  [eco_q "$scale.eol_count\[3\]\$_DFF_PP0_"] [eco_q "$scale.eol_count\[4\]\$_DFF_PP0_"] \
  [eco_gate sg13g2_nor2_1 not_above $above1 $above0]]

# tt_scale: line_end = (x == width_m1) || abort || cut_ahead
# abort's loads all take it through line_end, but for its own hold term.
# if (line_begin) abort <= cut != 0, and no set from skip: the old next state,
# now without abort_set, keeps abort only where abort itself is high.
set abort [eco_q "$scale.abort\$_DFFE_PP0P_"]
set abort_loads [eco_loads $abort]
eco_move_loads $abort_loads [eco_gate sg13g2_nand2b_2 abort_or_cut $abort $no_cut_ahead]
set cut_line [eco_gate sg13g2_nor2_2 cut_line $restart [eco_gate sg13g2_nor2_1 cut_none $cut0 $cut1]]
eco_drive_d "$scale.abort\$_DFFE_PP0P_" [eco_gate sg13g2_a21o_1 abort_next $begin_waiting $cut_line \
  [eco_gate sg13g2_and2_1 abort_held [eco_d "$scale.abort\$_DFFE_PP0P_"] $abort]]

# tt_scale: discard_pop, pass_end and one_end
# Without skip, discard's old next state is discard && !(q_count != 0 && head_eol)
# outside a restart, so discard with its inverse is a discarded line end.
set passes_any [eco_gate sg13g2_or2_1 passes_any $passes0 $passes1]
set line_end_out [eco_gate sg13g2_and2_1 line_end_out $discard \
  [eco_gate sg13g2_inv_1 not_discard_held [eco_d "$scale.discard\$_DFFE_PP0P_"]]]
set pass_end [eco_gate sg13g2_and2_1 pass_end $line_end_out $passes_any]
set count_low [eco_gate sg13g2_nor3_1 count_low [eco_q "$scale.q_count\[0\]\$_DFF_PP0_"] \
  [eco_q "$scale.q_count\[1\]\$_DFF_PP0_"] [eco_q "$scale.q_count\[2\]\$_DFF_PP0_"]]
set count_zero [eco_gate sg13g2_and2_1 count_zero $count_low \
  [eco_gate sg13g2_nor2_1 count_high [eco_q "$scale.q_count\[3\]\$_DFF_PP0_"] [eco_q "$scale.q_count\[4\]\$_DFF_PP0_"]]]
set one_end [eco_gate sg13g2_nor3_1 one_end [eco_gate sg13g2_inv_1 not_discard $discard] $count_zero $passes_any]

# tt_scale: passes <= passes + skip - pass_end, one <= skip || (one && !one_end)
set step [eco_gate sg13g2_xor2_1 step $skip $pass_end]
set passes_next0 [eco_gate sg13g2_xor2_1 passes_next0 $passes0 $step]
# With one of skip and pass_end high, bit 1 turns where bit 0 carries or borrows.
set carry [eco_gate sg13g2_xnor2_1 carry $passes0 $skip]
set passes_next1 [eco_gate sg13g2_xor2_1 passes_next1 $passes1 [eco_gate sg13g2_and2_1 carry_step $carry $step]]
set one_next [eco_gate sg13g2_or2_1 one_next $skip [eco_gate sg13g2_and2_1 one_held $one \
  [eco_gate sg13g2_inv_1 not_one_end $one_end]]]
eco_connect [eco_inst [lindex [dict get $names passes0] 0]] D [eco_gate sg13g2_and2_1 passes_d0 $passes_next0 $not_restart]
eco_connect [eco_inst [lindex [dict get $names passes1] 0]] D [eco_gate sg13g2_and2_1 passes_d1 $passes_next1 $not_restart]
eco_connect [eco_inst [lindex [dict get $names one] 0]] D [eco_gate sg13g2_and2_1 one_d $one_next $not_restart]

# tt_scale: discard <= passes_next != 0 || one_next
eco_drive_d "$scale.discard\$_DFFE_PP0P_" [eco_gate sg13g2_and2_1 discard_next $not_restart \
  [eco_gate sg13g2_or3_1 discard_any $passes_next0 $passes_next1 $one_next]]

# The old next state of pixel_skip_line (pop && early_eol) drives nothing now.
eco_sweep [list $old_skip_line]
