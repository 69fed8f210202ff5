source [file join [file dirname [info script]] common.tcl]
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "5_finish"}]
set def [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$build_dir/$final.def"}]
set spef_dir [expr {[info exists ::env(EXTRACT_DIR)] ? $::env(EXTRACT_DIR) :
  ([info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views")}]
set corners [expr {[info exists ::env(EXTRACT_CORNERS)] ? $::env(EXTRACT_CORNERS) :
  ([info exists ::env(VIEW_CORNERS)] ? $::env(VIEW_CORNERS) : "")}]
if {$corners eq ""} { stage_fail "no corners to extract (EXTRACT_CORNERS or VIEW_CORNERS)" }
file mkdir $spef_dir

# LAYOUT FROM THE DEF
# The SPEF must be the sign-off extraction, so the layout is read as sign-off
# reads it: from the DEF, with the via resistances of the technology LEF. A
# database saved by the layout tool carries the set-up's via values instead,
# and the layout tool's own extraction reads per-net capacitance about 7%
# over OpenRCX (run R07).
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  if {![file exists $lef]} { stage_fail "missing LEF $lef" }
  read_lef $lef
}
if {![file exists $def]} { stage_fail "missing DEF $def" }
read_def $def

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal $spef_dir/$block_name.nominal.spef
write_spef $nominal

# CORNERS
# The rules have one model, so each corner scales its capacitance unit.
set text [read [set handle [open $nominal]]]
close $handle
file delete $nominal
if {![regexp -line {^\*C_UNIT\s+([\d.]+)\s+(\S+)$} $text unit_line unit_value unit_name]} {
  stage_fail "no *C_UNIT in the SPEF"
}
foreach corner $corners {
  if {![dict exists $rc_capacitance_scale $corner]} { stage_fail "no capacitance scale for corner $corner" }
  set unit [format "*C_UNIT %g %s" [expr {$unit_value * [dict get $rc_capacitance_scale $corner]}] $unit_name]
  set handle [open $spef_dir/$block_name.$corner.spef w]
  puts -nonewline $handle [string map [list $unit_line $unit] $text]
  close $handle
  puts "wrote $spef_dir/$block_name.$corner.spef with $unit"
}
