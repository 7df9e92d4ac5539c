# LEF abstract of the routed block

read_db $::env(VIEW_ODB)

# The block's signals fill M1 to M7 and its grid M8 and M9, so every layer
# is covered whole and the chip routes around the block, not across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
