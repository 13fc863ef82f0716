# Cut resistances as the technology LEF gives them. The RC settings overwrite them in the database
# in other units, and extraction reads them from there.
proc restore_cut_resistances {} {
  set tech [ord::get_db_tech]
  set channel [open [lindex $::env(LEFS) 0]]
  set layer ""
  set cut 0
  set restored 0
  while {[gets $channel line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr restored
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
      set layer ""
      set cut 0
    }
  }
  close $channel
  if {$restored == 0} { error "no cut resistance in [lindex $::env(LEFS) 0]" }
  return $restored
}

# Sign-off's extraction: the kit's rules with the cut resistances of the LEF
proc extract_signoff_parasitics {spef} {
  restore_cut_resistances
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 signoff
    set ::extraction_corner signoff
  }
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
}
