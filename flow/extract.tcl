# Parasitics of a finished layout
# Reads DEF and writes SPEF, both named in the environment. This step runs in OpenROAD, on the
# DEF, since the router's own extraction gave the nets of this block 12 to 17% more capacitance
# than the sign-off's extraction does, which put setup 5 to 20 ps and hold up to 6 ps away from it.

source flow/settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)

# Via resistance
# The technology LEF gives the cut layers no resistance, so every via would be a short. Each cut
# takes the resistance of the kit's RC set-up (setRC.tcl, there in kilohms), here in ohms.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one model in its extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
