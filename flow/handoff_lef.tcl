read_db $::env(HANDOFF_ODB)

# Every layer that the block uses is blocked over the whole die, so that the top level routes over the
# block on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
