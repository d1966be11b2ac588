# Run with QT_QPA_PLATFORM=offscreen: save_image then needs no display.
read_db $::env(FLOW_DIR)/final.odb

# ROUTED VIEW
# Cells, macros and signal routing, without the supply grid and the fillers.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_DIR)/reports/final.png
