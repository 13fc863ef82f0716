# CORNER BUDGETS
# The constraints are read again on the parasitics in hand, so that the register which the port
# budgets count from is the one nearest the mean arrival on them. Read before the parasitics, the
# register was picked on wires without load and arrived 0.13 ns ahead of the mean at fast.
# The constraints derate by the corner that a session names, and the flow names the slow one, so
# the cells of the fast libraries take the fast corner's late derate here.
set fast_late_derate 1.05           ;# the functional constraints' late derate at the fast corner

proc corner_budgets {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set libraries [get_libs -quiet *fast*]
  if {[llength $libraries] != [llength $::env(FAST_LIBS)]} {
    error "corner budgets: [llength $libraries] fast libraries loaded for [llength $::env(FAST_LIBS)] files"
  }
  set cells {}
  foreach library $libraries { lappend cells {*}[get_lib_cells [get_name $library]/*] }
  set_timing_derate -late -cell_delay $::fast_late_derate $cells
}
