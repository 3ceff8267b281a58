# Wesel-TRK functional mode (ps, fF)

set core_clk_period 841.7
set fabric_clk_period 2500.0
set scan_shift 0

source [file join [file dirname [info script]] wesel_trk.sdc]
