# ASAP7 views shared by synthesis and layout

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set platform_lib_dir [file join $platform_dir lib NLDM]
set platform_lef_dir [file join $platform_dir lef]

# LVT first: the first library sets the units, and flops and clock buffers come from it
set platform_vts {LVT RVT SLVT}
set platform_macros {fakeregfile_128x64 fakeregfile_64x64}

proc platform_cell_libs {corner} {
  global platform_lib_dir platform_vts
  set libs {}
  foreach vt $platform_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs [file join $platform_lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]
    }
    lappend libs [file join $platform_lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $libs
}

# The SRAMs have a typical view only, used at every corner
proc platform_macro_libs {} {
  global platform_lib_dir platform_macros
  lmap macro $platform_macros { file join $platform_lib_dir $macro.lib }
}

proc platform_libs {corner} {
  concat [platform_cell_libs $corner] [platform_macro_libs]
}

proc platform_lefs {} {
  global platform_lef_dir platform_macros
  set lefs [list [file join $platform_lef_dir asap7_tech_1x_201209.lef]]
  foreach tag {L R SL} {
    lappend lefs [file join $platform_lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro $platform_macros {
    lappend lefs [file join $platform_lef_dir $macro.lef]
  }
  return $lefs
}

set platform_site asap7sc7p5t
set platform_tap_cell TAPCELL_ASAP7_75t_L
set platform_tie_high {TIEHIx1_ASAP7_75t_L H}
set platform_tie_low {TIELOx1_ASAP7_75t_L L}

# Fill for each threshold voltage, since each has its own implant
set platform_fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend platform_fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Cells kept out of synthesis and repair. The smallest drive strengths are hard
# to reach on M1; DFFHQx4 has no scan twin; scan flops only come in by the swap.
set platform_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
}

# Flops and clock gates in LVT only
lappend platform_dont_use DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# The RVT XOR and XNOR gates lack their A-to-Y arcs in the FF library, so
# hold through them would go untimed there.
lappend platform_dont_use XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

# Cell layouts and the LEF/DEF layer map for the GDS merge. The SRAMs have
# no layout and stay empty cells.
proc platform_gds {} {
  global platform_dir
  lmap tag {L R SL} { file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds }
}
set platform_layer_map [file join $platform_dir KLayout asap7.lyt]
