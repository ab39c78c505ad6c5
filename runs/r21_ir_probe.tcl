# Static drop of a candidate grid

# libraries, database and layer resistances
foreach lib $::env(TC_NLDM_LIB_FILES) { read_liberty $lib }
foreach lib $::env(ADDITIONAL_LIBS) { read_liberty $lib }
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl

# rebuild the grid from the candidate script
if {[info exists ::env(PROBE_PDN)]} {
  pdngen -ripup
  source $::env(PROBE_PDN)
  pdngen
}

# uniform cell activity; macros at the specification's powers
set block [ord::get_db_block]
set activity $::env(PROBE_ACTIVITY)
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input -activity $activity -duty 0.5
report_power

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
    fakeram_256x64 - fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
  }
}

# feed both nets over the M8 straps
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
set tag $::env(PROBE_TAG)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(PROBE_DIR)/${tag}_${net}.csv
}
