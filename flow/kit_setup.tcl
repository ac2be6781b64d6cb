set kit [lindex $argv 0]
set out [lindex $argv 1]
set pdk $::env(PDK_ROOT)
set platforms $::env(FLOW_HOME)/platforms

proc copy_into {folder files} {
  file mkdir $folder
  foreach path $files {
    if {![file exists $path]} {
      puts stderr "kit_setup: missing $path"
      exit 1
    }
    file copy -force $path $folder
  }
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

foreach folder {lef lib gds verilog} {
  file delete -force $out/$folder
}
file mkdir $out

# IHP SG13G2
# Cell LEF and Liberty come from the flow platform's copy of the kit, which
# is the set that sign-off times and checks against. The SRAM views come from
# the kit's own SRAM library, because the platform lacks the 2P 512x32.
if {$kit eq "ihp"} {
  set cells $platforms/ihp-sg13g2
  set sram $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
  set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

  copy_into $out/lef [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef]
  copy_into $out/gds [list $cells/gds/sg13g2_stdcell.gds]
  foreach {role corner} $corners {
    copy_into $out/lib/$role [list $cells/lib/sg13g2_stdcell_$corner.lib]
  }
  foreach macro $macros {
    copy_into $out/lef [list $sram/lef/$macro.lef]
    copy_into $out/gds [list $sram/gds/$macro.gds]
    copy_into $out/verilog [list $sram/verilog/$macro.v]
    foreach {role corner} $sram_corners {
      copy_into $out/lib/$role [list $sram/lib/${macro}_$corner.lib]
    }
  }
  copy_into $out [list $cells/sg13g2.lyt $cells/sg13g2.lyp $cells/sg13g2.map]

  # EXTRACTION RULES
  # The kit's own OpenRCX rules, which sign-off extracts with. The platform's
  # rcx_patterns.rules is a link, so the file itself is copied.
  set rules $pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  if {![file isfile $rules]} {
    puts stderr "kit_setup: missing $rules"
    exit 1
  }
  file delete -force $out/rcx_patterns.rules
  file copy $rules $out/rcx_patterns.rules

  # TRACKS
  # The platform's Metal1 to Metal5 tracks miss the cell grid. The pitches
  # below match the 0.48 um site width and the 0.42 um wire pitch.
  set tracks ""
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append tracks "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42\n"
  }
  append tracks "make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28\n"
  append tracks "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0\n"
  write_file $out/tracks.tcl $tracks

  # PARASITICS
  # Per-layer and wire RC from the platform's setRC.tcl, with three changes
  # so that the estimates before routing track what sign-off extracts:
  # - Wires are scaled by 1.12 in resistance and capacitance: on R13 the
  #   typical extraction of the routed layout held 1.116 times the total
  #   capacitance of the global-route estimate (47,038 nets) and 1.27 times
  #   its resistance.
  # - Vias take a quarter of the resistance that the kit's technology LEF
  #   gives them (20 ohm for Via1 to Via4), where the platform gives a tenth.
  #   The global-route estimate of R13 holds about 427,000 vias, several
  #   times what the router makes: at the full LEF value its total
  #   resistance came out 1.73 times the extracted one, and at a quarter
  #   within 2% of it.
  # - Sign-off's slow and fast extractions scale capacitance by 1.12 and
  #   0.88 (the C_UNIT of their parasitics files), so the slow and fast
  #   corners get those factors on top. A session with one corner (placement)
  #   repairs at the slow corner and takes the slow values.
  set channel [open $cells/setRC.tcl]
  set layers {}
  set wires {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      lappend layers $layer $r $c
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
      lappend wires $kind $r $c
    }
  }
  close $channel
  if {[llength $layers] != 15 || [llength $wires] != 6} {
    puts stderr "kit_setup: setRC.tcl lines not read (layers: $layers, wires: $wires)"
    exit 1
  }
  # Cut resistances from the technology LEF, in ohm
  set channel [open $cells/lef/sg13g2_tech.lef]
  set lef [read $channel]
  close $channel
  set vias {}
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set start [string first "\nLAYER $via\n" $lef]
    set end [string first "\nEND $via" $lef $start]
    if {$start < 0 || $end < 0
        || ![regexp {TYPE\s+CUT\s*;.*\sRESISTANCE\s+(\S+)\s*;} [string range $lef $start $end] -> ohms]} {
      puts stderr "kit_setup: no resistance for $via in sg13g2_tech.lef"
      exit 1
    }
    lappend vias $via $ohms
  }
  set detour 1.12
  set rc "# Generated by flow/kit_setup.tcl from the platform's setRC.tcl and the\n"
  append rc "# kit's technology LEF; see the PARASITICS notes there.\n"
  append rc "proc hosta_rc {corner cap_scale} {\n"
  append rc "  set args \[expr {\$corner eq {} ? {} : \[list -corner \$corner\]}\]\n"
  foreach {layer r c} $layers {
    append rc "  set_layer_rc -layer $layer -resistance \[expr {$r * $detour}\] -capacitance \[expr {$c * $detour * \$cap_scale}\] {*}\$args\n"
  }
  foreach {kind r c} $wires {
    append rc "  set_wire_rc $kind -resistance \[expr {$r * $detour}\] -capacitance \[expr {$c * $detour * \$cap_scale}\] {*}\$args\n"
  }
  foreach {via ohms} $vias {
    append rc "  set_layer_rc -via $via -resistance [expr {$ohms / 4000.0}] {*}\$args\n"
  }
  append rc "}\n"
  append rc "if {\[info exists ::env(CORNERS)\] && \$::env(CORNERS) eq {slow fast}} {\n"
  append rc "  hosta_rc slow 1.12\n  hosta_rc fast 0.88\n"
  append rc "} else {\n  hosta_rc {} 1.12\n}\n"
  write_file $out/rc.tcl $rc
  exit 0
}

# SKY130 REFERENCE
if {$kit eq "sky130"} {
  set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
  set sram $pdk/sky130A/libs.ref/sky130_sram_macros
  set macro sky130_sram_2kbyte_1rw1r_32x512_8

  copy_into $out/lef [list $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef $sram/lef/$macro.lef]
  copy_into $out/lib/typ [list $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $sram/lib/${macro}_TT_1p8V_25C.lib]
  exit 0
}

puts stderr "kit_setup: unknown kit '$kit'"
exit 1
