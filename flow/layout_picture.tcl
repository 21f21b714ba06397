read_db build/final/fulmar_mudl.odb

# Routed layout for the README: cells, macros and signal wires, without the
# supply grid and fill
save_image -width 600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  runs/routed_layout.png
