set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# scan flip-flops
# Each flip-flop is rebuilt as its scan twin under the same name and nets. SCD stays open
# until the chains are stitched by location after global placement.
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__(df\w+)_(\d+)$} $master -> base drive] } {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${base}_$drive]
  if { $twin eq "NULL" } {
    set twin [$db findMaster sky130_fd_sc_hd__s${base}_1]
  }
  if { $twin eq "NULL" } {
    utl::error FLW 910 "$master has no scan twin"
  }
  set name [$inst getName]
  $inst rename "$name.unscanned"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  incr replaced
}
utl::info FLW 911 "$replaced flip-flops replaced by their scan twins"

# clock gates
# Synthesis tied the test enable of its clock gates low, so that shift would stop at them.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    continue
  }
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if { $net eq $scan_en } {
    continue
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] } {
      lappend ties [$driver getInst]
    }
  }
  $sce disconnect
  $sce connect $scan_en
  incr joined
}
set names {}
foreach tie $ties {
  lappend names [$tie getName]
}
foreach name [lsort -unique $names] {
  set tie [$block findInst $name]
  if { ![string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]] } {
    utl::error FLW 912 "clock gate test enable driven by [$tie getName], not by a tie cell"
  }
  set used 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1 } {
      set used 1
    }
  }
  if { !$used } {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isOutputSignal] } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
  }
}
utl::info FLW 913 "$joined clock gates joined to scan_en"
