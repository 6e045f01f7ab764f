# Scan flop swap in the synthesized netlist

# The ASAP7 scan flops have QN only, like the plain flops that synthesis maps
# to, so every functional connection stays as it is. SI stays open until the
# chains are stitched. odb refuses swapMaster between masters with different
# pins, so each flop is made anew under its own name, and this runs before
# the constraints are read, whose exceptions would lose the flops they name.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} continue
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $name -> edge drive vt]} {
    utl::error FLW 921 "[$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "SDF${edge}x${drive}_ASAP7_75t_$vt is not loaded"
  }
  set flop_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $flop_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

write_verilog $::env(RESULTS_DIR)/1_2_yosys.v
