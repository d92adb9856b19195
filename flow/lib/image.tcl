# Layout picture
set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb

# Show cells, macros and pins, without routing or supply straps
# Cells under a pixel are not drawn, so a wide level is shown in part (AREA in um).
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
save_image -width 800 {*}$area \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
puts "image: $::env(IMAGE)"
