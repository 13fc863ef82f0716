read_db $env(DESIGN_DB)
foreach lib $env(LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

report_checks -path_delay max -digits 3 -format end
report_checks -path_delay min -digits 3 -format end

set liberty $env(LIBERTY_OUT)
write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name $env(TOP) $liberty.part
file rename -force $liberty.part $liberty
