# Hand-off views for one corner

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)

# Load the design with this corner alone
# With several corners in one session, every timing view would get the
# slow corner's clock-to-output.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(FINAL_ODB)

# Extract parasitics
puts "views: $corner extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views_dir/porphyry_$corner.spef
read_spef $views_dir/porphyry_$corner.spef

# Read the functional constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# so set_driving_cell is ignored while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Write the timing view
write_timing_model -library_name porphyry_$corner $views_dir/porphyry_$corner.lib
puts "views: $corner wrote porphyry_$corner.lib and porphyry_$corner.spef"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/porphyry.lef
  puts "views: wrote porphyry.lef"
}
