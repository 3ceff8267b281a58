# Rough ASAP7 LVT SS mapping of trk_hog; libraries are unpacked into lib/
hierarchy -check -top trk_hog
synth -top trk_hog -flatten -booth -extra-map lib/lcu_kogge_stone.v
opt -purge

dfflibmap -liberty lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*
abc -D 770 -liberty lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean

tee -o cells.txt stat -liberty lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -liberty lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib -liberty lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib
write_verilog -noattr -noexpr netlist.v
