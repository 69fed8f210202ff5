source $::env(BLOCK_DIR)/setup.tcl

# TYPICAL-CORNER EXTRACTION
# The routed DEF with the kit's rules, as sign-off extracts it, for runs that
# have no sign-off SPEF
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(CORRELATION_WORK)/typical.spef
