# Scan: flop replacement after the floorplan, chain stitching after the
# first global placement

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc tied_off {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] == 0}]
  }
  string match sg13g2_tie* [[[$driver getInst] getMaster] getName]
}

proc replace_scan_flops {} {
  global scan_flops clock_gate_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [port_net scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $name]} continue
    set flop_name [$inst getName]
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $name]] scan_swap]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} {
        [$flop findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $flop rename $flop_name
    [$flop findITerm SCE] connect $scan_en
    incr swapped
  }

  # Gates that synthesis inferred have their test enable tied low. Shift
  # needs every gate open, so they follow scan_en.
  set opened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set sce [$inst findITerm SCE]
    if {![tied_off $sce]} continue
    $sce disconnect
    $sce connect $scan_en
    incr opened
  }
  puts "scan: $swapped flops replaced, $opened clock gates opened by scan_en"
}

# Source port of a clock pin, through clock gates, buffers and inverters.
proc clock_source {iterm} {
  global clock_gate_master
  upvar #0 clock_source_of known
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists known($key)]} {
      set source $known($key)
      break
    }
    lappend seen $key
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source ""
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    if {$next eq "NULL"} {
      set source ""
      break
    }
    set net $next
  }
  foreach key $seen {
    set known($key) $source
  }
  return $source
}

# Flops in serpentine order over horizontal strips, so that each link is short.
proc strip_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc link_chain {index flops} {
  global sync_first_stage
  set block [ord::get_db_block]

  # A synchronizer's first stage must never drive a scan output.
  if {[string match $sync_first_stage [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set previous [port_net scan_in\[$index\]]
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_[$flop getName]"]
      $q connect $previous
    }
  }

  # The scan output port leaves its tie cell for the last flop.
  set bterm [$block findBTerm scan_out\[$index\]]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
}

proc stitch_scan_chains {} {
  global scan_masters scan_chains scan_pclk_chain row_y
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set source [clock_source [$inst findITerm CLK]]
    switch -- $source {
      clk_core { lappend core $inst }
      pclk     { lappend apb $inst }
      default  { error "scan: [$inst getName] is clocked from '$source'" }
    }
  }

  set strip [expr {round(10 * $row_y * $dbu)}]
  set core [strip_order $core $strip]
  set per_chain [expr {int(ceil([llength $core] / double($scan_chains - 1)))}]
  for {set index 0} {$index < $scan_chains - 1} {incr index} {
    set flops [lrange $core [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    link_chain $index $flops
    puts "scan: chain $index on clk_core, [llength $flops] flops"
  }
  link_chain $scan_pclk_chain [strip_order $apb $strip]
  puts "scan: chain $scan_pclk_chain on pclk, [llength $apb] flops"
}
