set_thread_count $::env(FLOW_THREADS)
read_db $::env(LOAD_DB)

# Wire and via resistance come from the technology LEF and the rules. The platform's setRC.tcl is not
# sourced here: without a Liberty its units are taken as ohms, and the vias come out a thousand times
# too small.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
