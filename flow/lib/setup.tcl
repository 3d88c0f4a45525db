# Session setup shared by every block and stage
#
# Environment: FLOW_HOME, FLOW_BLOCK, FLOW_BUILD (the block's build folder),
# FLOW_THREADS, and FLOW_CORNER where a stage works at one corner only.

source flow/lib/platform.tcl

set flow_block $::env(FLOW_BLOCK)
set flow_build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# Views of the kit and the SRAMs at the corners named, and those of hardened
# blocks: block_lefs is a list, block_libs a dict from corner to a list.
proc flow_read_views {corners {block_lefs {}} {block_libs {}}} {
  foreach lef [concat [platform_lefs] $block_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [platform_libs $corner]
    if {[dict exists $block_libs $corner]} {
      lappend libs {*}[dict get $block_libs $corner]
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Wire values and cells barred from repair. The scan flops are allowed in
# LVT once the swap has brought them in, so that repair can size them.
proc flow_set_wires_and_cells {} {
  global platform_dir platform_dont_use
  source [file join $platform_dir setRC.tcl]
  set barred [lsearch -all -inline -not -exact $platform_dont_use SDF*]
  lappend barred SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
  set_dont_use $barred
}

# Constraints of the block's main mode. The flow leaves scan_en and test_mode
# free so that the scan paths are timed and get hold repair.
proc flow_read_constraints {sdc} {
  set ::sdc_test_ports_free 1
  read_sdc $sdc
}

# A stage's database, with a DEF and a netlist for the open tools and sign-off
proc flow_load_stage {stage} {
  global flow_build
  read_db [file join $flow_build $stage.odb]
}

proc flow_save_stage {stage} {
  global flow_build
  write_db [file join $flow_build $stage.odb]
  write_def [file join $flow_build $stage.def]
  write_verilog [file join $flow_build $stage.v]
}

proc flow_report_file {name} {
  global flow_build
  file mkdir [file join $flow_build reports]
  file join $flow_build reports $name
}

proc flow_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# Microns to database units and back
proc flow_dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc flow_microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
