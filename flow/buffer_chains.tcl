# REPAIR BUFFER CHAINS
# repair_timing can string dozens of single-load rebuffer cells in a row on
# one net and then fail on that path: 33 buf_1 in a row gave the worst path
# of R09's placement (-0.446 ns, 55 levels). Every run of four or more such
# cells is removed by name after each setup repair. remove_buffers with an
# empty list would strip every buffer, the clock tree too, so it is called
# only with names.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }

  set chained {}
  foreach start [dict keys $next] {
    if {[dict exists $has_previous $start]} {
      continue
    }
    set chain [list $start]
    set name $start
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= 4} {
      lappend chained {*}$chain
    }
  }
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  puts "REPAIR removed [llength $chained] buffers in chains of four or more"
}
