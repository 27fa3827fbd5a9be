# DFFHQN to SDFH and DFFLQN to SDFL: both pairs output QN and invert alike,
# so D and QN keep their nets. The scan flops have no Q output, so a DFFHQx4
# gets an inverter on D instead.
proc scan_twin_name { master_name } {
  if { ![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge inverted size vt] } {
    return ""
  }
  return [list SDF${edge}x${size}_ASAP7_75t_$vt [expr {$inverted eq "N"}] $vt]
}

proc swap_scan_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set excluded [env_var_or_empty SCAN_EXCLUDE]

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set twin [scan_twin_name [[$inst getMaster] getName]]
    if { $twin eq "" } {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
      if { [string match $pattern $name] } {
        set skip 1
      }
    }
    if { $skip } {
      lappend kept $name
      continue
    }
    lassign $twin twin_name inverted vt
    set twin_master [$db findMaster $twin_name]
    if { $twin_master eq "NULL" } {
      utl::error FLW 911 "no scan flop $twin_name for $name"
    }

    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    if { $inverted } {
      set output [[$inst findITerm QN] getNet]
    } else {
      set output [[$inst findITerm Q] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    if { $inverted } {
      [$flop findITerm D] connect $data
    } else {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_d]
      set inverted_data [odb::dbNet_create $block ${name}_scan_d]
      [$inverter findITerm A] connect $data
      [$inverter findITerm Y] connect $inverted_data
      [$flop findITerm D] connect $inverted_data
    }
    incr swapped
  }

  utl::info FLW 912 "$swapped flops swapped for scan flops, [llength $kept] kept off the chains"
  foreach name $kept {
    puts "  kept $name"
  }
}

swap_scan_flops
