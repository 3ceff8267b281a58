# the synthesized case in a floorplan, as the database for files.odb
read_db $::env(CASE_SYNTH_ODB)
initialize_floorplan -site asap7sc7p5t -utilization 20 -aspect_ratio 1 -core_space 2
write_db $::env(CASE_FINAL_ODB)
