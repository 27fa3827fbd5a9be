# makes placed.def of this case: openroad -exit tests/cases/floorplan_pin_side/make_case.tcl, from the project root
set P $::env(FLOW_HOME)/platforms/asap7
read_lef $P/lef/asap7_tech_1x_201209.lef
read_lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/floorplan_pin_side/toy.v
link_design toy
initialize_floorplan -die_area {0 0 40 40} -core_area {1.08 1.08 38.92 38.92} -site asap7sc7p5t
source $P/openRoad/make_tracks.tcl
source flow/common/reserve.tcl
reserve_box {8 8 22 22} {M1 M2 M3 M4 M5 M6}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
set block [ord::get_db_block]
foreach {name x y} {f0 25.002 30.24 f1 27.0 30.24 b0 30.024 30.24 b1 32.022 30.24} {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
add_pdn_connect -grid core -layers {M5 M6}
pdngen
place_pin -pin_name clk -layer M5 -location {26.004 39.98} -pin_size {0.024 0.04}
place_pin -pin_name scan_en -layer M5 -location {27.012 39.98} -pin_size {0.024 0.04}
place_pin -pin_name {scan_in[0]} -layer M5 -location {28.020 39.98} -pin_size {0.024 0.04}
place_pin -pin_name {scan_out[0]} -layer M5 -location {29.028 39.98} -pin_size {0.024 0.04}
place_pin -pin_name {rtn_value[0]} -layer M4 -location {39.98 30.012} -pin_size {0.04 0.024}
detailed_placement
check_placement
write_def tests/cases/floorplan_pin_side/placed.def
