# Static drop of the placed grid, fed from M9 bumps at a fixed pitch
# Inputs: IR_ODB, IR_SDC, IR_PITCH (um), IR_REPORT

read_db $::env(IR_ODB)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $libs/asap7sc7p5t_*_LVT_TT_nldm_*.lib* $libs/asap7sc7p5t_*_SLVT_TT_nldm_*.lib* \
    $libs/asap7sc7p5t_*_RVT_TT_nldm_*.lib*] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeregfile_128x64.lib
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
estimate_parasitics -placement

# Activity without a workload: a tenth of the clock rate on every net
set_power_activity -global -activity 0.1 -duty 0.5
set_power_activity -input -activity 0.1 -duty 0.5

# The macros' Liberty carries no power, so each gets the specification's estimate
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
    }
    fakeregfile_128x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3
    }
  }
}

# Feed points as the processor's grid gives them: bumps at a fixed pitch on M9
set pitch $::env(IR_PITCH)
set_pdnsim_source_settings -bump_dx $pitch -bump_dy $pitch -bump_size 16 -bump_interval 1
set report [open $::env(IR_REPORT) w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS \
    -voltage_file $::env(IR_REPORT).$net.csv
}
report_power > $::env(IR_REPORT).power
close $report
