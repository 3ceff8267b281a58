# Wesel-TRK scan shift (ps, fF)

set core_clk_period 5000.0
set fabric_clk_period 5000.0
set scan_shift 1

source [file join [file dirname [info script]] wesel_trk.sdc]
