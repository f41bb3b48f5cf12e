# laypnr hook: the worst late path of each register or port that misses, with where its time goes
# Reads IN (placed database) and SDC from the environment and writes the list to OUT

source flow/settings.tcl
foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
report_failing_paths -format tsv -max_count 200 -file $::env(OUT)
