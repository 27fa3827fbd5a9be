# After global routing and its repairs: the loads on the banks' outputs.
#
# Each bank output's timing view carries the wire inside the bank up to its
# pin, 22 to 31 fF, and its transition table starts there: rtn_value[83]
# switches in 265 ps at SS with nothing outside the bank. The repair after
# global routing put a BUFx12f (2.2 fF) on that pin in all four banks, to
# drive the wire on to the capture register, and sign-off then read 0.339 ns
# at the pin and at the buffer's input against 0.32 ns (layout V), on paths
# with 250 ps of setup slack. Here a buffer that loads a bank output whose
# transition exceeds BANK_OUTPUT_SLEW ps is swapped for the smallest buffer
# of its threshold voltage, BUFx2 (0.5 fF), which took that pin to 0.316 ns.
# The hook is sourced inside a procedure: shared names carry '::'.

proc ::bank_output_loads { } {
  set block [ord::get_db_block]
  set threshold $::env(BANK_OUTPUT_SLEW)
  set swapped {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if { $slew <= $threshold } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if { ![regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master -> vt] } {
          utl::warn FLW 962 [format "%s/%s at %.1f ps drives %s (%s), not a buffer" \
            [$inst getName] [[$iterm getMTerm] getName] $slew [$load_inst getName] $master]
          continue
        }
        set smallest BUFx2_ASAP7_75t_$vt
        if { $master ne $smallest } {
          replace_cell [get_cells [$load_inst getName]] $smallest
          lappend swapped [format "%s/%s %.1f ps: %s %s to %s" [$inst getName] \
            [[$iterm getMTerm] getName] $slew [$load_inst getName] $master $smallest]
        }
      }
    }
  }
  return $swapped
}

estimate_parasitics -global_routing
global_route -start_incremental
set ::swapped [::bank_output_loads]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_bank_outputs.rpt
estimate_parasitics -global_routing
foreach line $::swapped {
  utl::info FLW 961 "bank output $line"
}
utl::info FLW 960 "[llength $::swapped] buffers on bank outputs swapped for the smallest"

# Register inputs read up to 11 ps less hold slack in sign-off at FF than in
# this estimate, which the repair holds to HOLD_SLACK_MARGIN: on layout B2
# two scan inputs missed by 1.2 ps, and with those mended (B4) one data
# input by 0.04 ps. Every D or SI pin under HOLD_BUFFER_MARGIN ps of hold
# and over HOLD_BUFFER_SETUP ps of setup slack gets one buffer of its own
# in front of it, which costs such a path no more than 40 ps of setup.
proc ::hold_buffers { hold_margin setup_margin } {
  set pins {}
  foreach pin [concat [get_pins -hierarchical */SI] [get_pins -hierarchical */D]] {
    if { ![string match "SDF*" [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { [string is double -strict $hold] && [string is double -strict $setup]
         && $hold < $hold_margin && $setup > $setup_margin } {
      lappend pins $pin
    }
  }
  set index 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name hold_margin_[incr index] -net_name hold_margin_$index
  }
  return $index
}

estimate_parasitics -global_routing
global_route -start_incremental
set ::hold_count [::hold_buffers $::env(HOLD_BUFFER_MARGIN) $::env(HOLD_BUFFER_SETUP)]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_buffers.rpt
estimate_parasitics -global_routing
utl::info FLW 963 "$::hold_count register inputs under $::env(HOLD_BUFFER_MARGIN) ps of hold got a buffer"

# Every input port drives one buffer alone, which sign-off asks for. The
# repairs can take a port's buffer out and hang its loads on the port net
# (req_valid drove a clock gate's enable directly in layout A5). Such a
# port gets a buffer again, and every buffer on a port is then kept.
proc ::port_buffers { } {
  set block [ord::get_db_block]
  set added 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
         || [$net isDoNotTouch] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if { [llength $loads] > 1 || ![regexp {^BUF} [$first getName]] } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }]
      set name port_buffer_[incr added]
      insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $pins \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name $name -net_name $name
      utl::info FLW 965 "[$bterm getName]: buffer $name put in before [llength $loads] loads"
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
    }
    foreach iterm $loads {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
  return [list $added $kept]
}

estimate_parasitics -global_routing
global_route -start_incremental
lassign [::port_buffers] ::ports_added ::ports_kept
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
estimate_parasitics -global_routing
utl::info FLW 966 "$::ports_added input ports got a buffer again; $::ports_kept port buffers kept"
