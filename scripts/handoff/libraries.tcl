# Liberty of one corner: the platform's cells in every flavor, then the SRAMs

set corner $::env(HANDOFF_CORNER)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mended_folder $::env(HANDOFF_WORK)/liberty
file mkdir $mended_folder

# The kit's SIMPLE libraries hold timing groups on output ports, which the
# reader skips with a warning each.
suppress_msg 1212

foreach flavor {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$stamp
  }

  # ICGx1 has a falling-only arc whose condition disables its default arc,
  # so a gate held open would pass no rising clock edge. We read a copy
  # without that condition, the same mend that sign-off applies.
  set name asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  set file [open $nldm/$name]
  set text [read $file]
  close $file
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set file [open $mended_folder/$name.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $mended_folder/$name.[pid] $mended_folder/$name
  read_liberty $mended_folder/$name
}

read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeregfile_128x64.lib
