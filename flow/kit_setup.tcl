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
  # Per-layer RC and wire RC as the platform sets them, for placement,
  # the tree and global route. These estimates are optimistic: on R13 the
  # slow extraction held 1.25 times their total capacitance (1.12 from
  # sign-off's corner factor, 1.116 from routing) and read -2.491 ns where
  # they read 0.00 ns. Estimates scaled to match (R14, R15) made placement
  # and global-route repair add buffers and larger cells in the centre: the
  # first route overflowed 44 times where the same global placement with these
  # values overflowed 5 times, and the third route 736 to 1,183 times. The
  # difference is repaired after routing, by sizing on the extracted wires
  # (flow/eco.tcl).
  set channel [open $cells/setRC.tcl]
  set rc ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_(layer|wire)_rc\s} $line]} {
      append rc "$line\n"
    }
  }
  close $channel
  if {![regexp {Metal5} $rc]} {
    puts stderr "kit_setup: no RC settings read"
    exit 1
  }

  # The platform gives Metal5 0.086 fF/um and Metal4 0.166 fF/um. On R22's
  # routed layout, a least-squares fit of each net's extracted capacitance
  # (typical rules) to its routed length by layer gave 0.164, 0.185, 0.193
  # and 0.189 fF/um on Metal2 to Metal5: Metal2 and Metal3 as the platform
  # has them, Metal5 more than twice its value. Nets over 600 um, which run
  # 46% of their length on Metal5, held 1.46 to 1.50 times their estimated
  # capacitance, so global-route repair left weak drivers on them.
  set measured {Metal4 1.93E-04 Metal5 1.89E-04}
  foreach {layer capacitance} $measured {
    if {![regsub -line "^(set_layer_rc -layer $layer -resistance \\S+) -capacitance \\S+$" \
          $rc "\\1 -capacitance $capacitance" rc]} {
      puts stderr "kit_setup: no $layer RC line to correct"
      exit 1
    }
  }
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
