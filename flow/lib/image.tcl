# Layout picture
set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb

# Show cells, macros and pins, without routing or supply straps
save_image -width 800 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
puts "image: $::env(IMAGE)"
