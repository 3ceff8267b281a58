# Rough synthesis of trk_scale to the ASAP7 LVT SS libraries
yosys -import

set out $::env(OUT)
set seq [glob $out/lib/*SEQ_LVT_SS*.lib]
# Sort the libraries because ABC crashes in &nf with INVBUF merged ahead of AO
set combinational [lsort [lsearch -all -inline -not [glob $out/lib/*.lib] *SEQ*]]

foreach file [glob $::env(RTL)/trk_scale*.v] {
    read_verilog $file
}

synth -top trk_scale -flatten
dfflibmap -liberty $seq
# ABC fails when the sequential library is in its list
set abc_libs {}
foreach lib $combinational {
    lappend abc_libs -liberty $lib
}
# Buffer the wide enables inside ABC because yosys leaves fanout unbuffered
abc -D 700 {*}$abc_libs -script "+strash;ifraig;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;buffer,-N,24;upsize,{D};dnsize,{D}"
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/trk_scale_stat.txt stat {*}$abc_libs
write_verilog -noattr $out/trk_scale_netlist.v
