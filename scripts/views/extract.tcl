source flow/lib/common.tcl
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "5_finish"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
if {![info exists ::env(VIEW_CORNERS)]} { stage_fail "environment variable VIEW_CORNERS is not set" }
file mkdir $views_dir

# LAYOUT FROM THE DEF
# The SPEF must be the sign-off extraction, so the layout is read as sign-off
# reads it: from the DEF, with the via resistances of the technology LEF. A
# database saved by the flow carries the set-up's via values instead, and the
# layout tool's own extraction reads per-net capacitance about 7% over
# OpenRCX (run R07).
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  if {![file exists $lef]} { stage_fail "missing LEF $lef" }
  read_lef $lef
}
if {![file exists $build_dir/$final.def]} { stage_fail "missing DEF $build_dir/$final.def" }
read_def $build_dir/$final.def

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal $views_dir/$block_name.nominal.spef
write_spef $nominal

# CORNERS
# The rules have one model, so each corner scales its capacitance unit.
set text [read [set handle [open $nominal]]]
close $handle
file delete $nominal
if {![regexp -line {^\*C_UNIT\s+([\d.]+)\s+(\S+)$} $text unit_line unit_value unit_name]} {
  stage_fail "no *C_UNIT in the SPEF"
}
foreach corner $::env(VIEW_CORNERS) {
  if {![dict exists $rc_capacitance_scale $corner]} { stage_fail "no capacitance scale for corner $corner" }
  set unit [format "*C_UNIT %g %s" [expr {$unit_value * [dict get $rc_capacitance_scale $corner]}] $unit_name]
  set handle [open $views_dir/$block_name.$corner.spef w]
  puts -nonewline $handle [string map [list $unit_line $unit] $text]
  close $handle
  puts "wrote $views_dir/$block_name.$corner.spef with $unit"
}
