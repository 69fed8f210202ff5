gds read $::env(FLOP_GDS)
load $::env(FLOP_CELL)
extract style ngspice()
extract all
ext2spice lvs
ext2spice cthresh 0
ext2spice -o $::env(FLOP_CELL).spice
quit -noprompt
