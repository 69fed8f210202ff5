set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_eco"}]
source $::env(BLOCK_DIR)/setup.tcl
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def
set reports $build_dir/reports/[regsub {^\d+_} $stage ""]
set block [ord::get_db_block]

# ECO CELLS AND THEIR NETS
# The picture covers the added cells with a margin, shows them and their
# nets highlighted, and leaves the other wires out.
set handle [open $reports/eco_cells.txt]
set names {}
foreach line [split [read $handle] "\n"] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "added"} { lappend names [lindex $fields 1] }
}
close $handle
if {[llength $names] == 0} {
  puts "ERROR: no added cell in $reports/eco_cells.txt"
  exit 1
}
set box ""
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: no instance $name in $stage.def"
    exit 1
  }
  set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
  select -type Inst -name $pattern -highlight 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      select -type Net -name [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$net getName]] -highlight 1
    }
  }
  set cell [$inst getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
}
set margin 40.0
lassign [lmap value $box {ord::dbu_to_microns $value}] x0 y0 x1 y1
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set picture $reports/${stage}_cells.png
file delete -force $picture
save_image -area $area -resolution [expr {($x1 - $x0 + 2 * $margin) / 1200.0}] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture] || [file size $picture] == 0} {
  puts "ERROR: no picture $picture"
  exit 1
}
exit 0
