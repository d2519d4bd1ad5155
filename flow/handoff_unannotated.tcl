# Unannotated drivers

# Count the drivers that report_parasitic_annotation listed without parasitics, and stop if one of them
# drives a load
proc check_unannotated {listing} {
  set block [ord::get_db_block]
  set free 0
  set loaded {}
  set file [open $listing]
  foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      utl::error FLW 140 "no pin or port $name in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
      incr free
    } else {
      lappend loaded $name
    }
  }
  close $file
  if {[llength $loaded]} {
    utl::error FLW 141 "[llength $loaded] loaded nets have no parasitics, the first [lindex $loaded 0]"
  }
  puts "handoff: every loaded net has parasitics, $free drivers without a load are unannotated"
}

# Run on its own for the failing case, with a listing that names a loaded pin
if {[info exists ::env(HANDOFF_LISTING)]} {
  read_db $::env(FLOW_DIR)/6_final.odb
  check_unannotated $::env(HANDOFF_LISTING)
}
