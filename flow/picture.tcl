read_db build/detail_place.odb

# Placed layout without the supply grid, and the placement density map
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} runs/placement.png
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Placement Density} true} runs/placement_density.png
