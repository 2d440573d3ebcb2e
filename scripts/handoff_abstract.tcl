# Abstract LEF of the final layout

read_db $::env(HANDOFF_DB)

# Every layer that the block uses is blocked over the whole outline, and the pins lie over that blockage.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
