read_db build/detail_place.odb

# Macros, pins and the placement density map, without the supply grid. At
# this scale a standard cell is under a pixel, so the density map shows
# where they are.
save_image -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Placement Density} true} runs/placement_density.png
