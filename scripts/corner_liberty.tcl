# Libraries of every flavour at one corner, and the macros' typical views
# The stock clock-gate arcs pass the clock only when ENA or SE is 1 in its own right. Sign-off reads
# them without that condition, and so do we, from copies in the folder given.
proc read_corner_liberty {corner folder} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  file mkdir $folder
  foreach flavour {RVT LVT SLVT} {
    foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
    set library $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    set channel [open $library]
    set text [read $channel]
    close $channel
    regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text
    set copy $folder/[file tail $library]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}
