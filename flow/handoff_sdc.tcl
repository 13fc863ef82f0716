read_db $env(DESIGN_DB)
foreach lib $env(LIBS) { read_liberty $lib }

# The parasitics come ahead of the constraints, as in sign-off, so that the register picked as each
# clock's mean arrival is the one that sign-off picks.
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set sdc $env(SDC_OUT)
write_sdc -digits 4 $sdc.part
file rename -force $sdc.part $sdc
