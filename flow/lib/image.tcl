set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "2_place"}]
set report_name [expr {[info exists ::env(IMAGE_REPORTS)] ? $::env(IMAGE_REPORTS) : "place"}]
source $::env(BLOCK_DIR)/setup.tcl

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
set def $build_dir/$stage.def
if {![file exists $def]} {
  puts "ERROR: missing $def"
  exit 1
}
read_def $def

set reports [file normalize $build_dir/reports/$report_name]
file mkdir $reports
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1200}]
set resolution [expr {$height / double($pixels)}]

# PLACEMENT
set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution $resolution {*}$plain $reports/${stage}_placement.png

# CONGESTION
# The DEF holds no global routes, so the heat map is the wire demand that
# the nets' boxes give (RUDY).
save_image -resolution $resolution {*}$plain \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $reports/${stage}_congestion.png

foreach picture [list $reports/${stage}_placement.png $reports/${stage}_congestion.png] {
  if {![file exists $picture] || [file size $picture] == 0} {
    puts "ERROR: no picture $picture"
    exit 1
  }
}
