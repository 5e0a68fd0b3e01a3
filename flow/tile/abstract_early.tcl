# Tile abstract before hardening

read_db $::env(HSC_IN)

# Write the outline, pins and blockages that the top's floorplan needs
write_abstract_lef -bloat_occupied_layers $::env(HSC_OUT)
