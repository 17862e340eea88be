# LEF abstract of a routed hamadan_fde database

source flow/settings.tcl

read_db $env(IN_DB)

# Each routing layer in use is blocked over the whole die. scripts/handoff_lef.py then
# keeps the blockages on the signal layers alone, so that the chip reaches the supply
# pins on TopMetal1.
write_abstract_lef -bloat_occupied_layers $env(OUT)
