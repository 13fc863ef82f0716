foreach lef $env(LEFS) { read_lef $lef }
read_def $env(DESIGN_DEF)

# EXTRACTION
source [file dirname [info script]]/extraction.tcl
file mkdir $env(WORK_DIR)
set raw $env(WORK_DIR)/$env(TOP).spef
extract_signoff_parasitics $raw

# CORNERS
# The rules hold one nominal model. Each corner's view scales its capacitance by 12 %, up at the
# slow corner and down at the fast one, the spread that sign-off gives these rules.
set scale {slow 1.12 typical 1 fast 0.88}
set source [open $raw]
fconfigure $source -translation binary
foreach {corner role} $env(CORNERS) {
  seek $source 0
  set target [open $env(SPEF_DIR)/$env(TOP)_$corner.spef.part w]
  fconfigure $target -translation binary
  set unit_found 0
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {![regexp {^\*C_UNIT\s+1(\.0*)?\s+PF$} $line]} { error "unexpected capacitance unit in $raw: $line" }
      puts $target "*C_UNIT [dict get $scale $role] PF"
      set unit_found 1
      break
    }
    puts $target $line
  }
  if {!$unit_found} { error "no C_UNIT line in $raw" }
  fcopy $source $target
  close $target
  file rename -force $env(SPEF_DIR)/$env(TOP)_$corner.spef.part $env(SPEF_DIR)/$env(TOP)_$corner.spef
}
close $source
file delete $raw
