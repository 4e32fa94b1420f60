read_db $::env(LOAD_DB)

# Every layer that the block uses is blocked over the whole die, so the chip routes nothing across it
# and reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
