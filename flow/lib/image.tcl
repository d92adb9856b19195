# Layout picture
set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb

# Show cells, macros and pins, with the signal routing of a routed stage and without supply straps
# Cells under a pixel are not drawn, so a wide level is shown in part (AREA in um).
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
set routed [string match {[56]_*} $stage]
save_image -width [expr {$routed ? 1400 : 800}] {*}$area \
  -display_option [list Nets/Signal $routed] \
  -display_option [list Nets/Clock $routed] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
puts "image: $::env(IMAGE)"
