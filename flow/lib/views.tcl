# Abstract and timing views of one corner
source flow/lib/setup.tcl
source flow/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set corner $::env(CORNER)
set views_dir $out_dir/views
file mkdir $views_dir

# Read the bare clock constraints, which set no port driver or derate for the arcs
read_db $out_dir/$stage.odb
read_sdc constraints/${level}_views.sdc
set_parasitics
if {$stage eq "6_final"} {
  read_spef $out_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
if {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
}

# Write the timing model, and the abstract once
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# Carry each hard block's own tree in the clock tree arcs
# write_timing_model stops at a block's clock pin, so the top's arc ended at
# the partition's pin (41.4 ps at SS in run top-16) while its latest sinks lie
# some 300 ps behind it. Each block's arc from its own view is added to the
# arrival at its pin, and the level's earliest and latest sinks are written
# into both arcs.
set block_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend block_cells [$inst getName] [[$inst getMaster] getName]
  }
}

# Read a clock tree arc, rise and fall, from a Liberty file's text
proc tree_path {text port type} {
  set start [string first "pin(\"$port\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0} {
    error "views: no $type arc on $port"
  }
  regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-\d.e]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.e]+)"\)} $text -> rise fall
  return [list $rise $fall]
}

# Write a clock tree arc's rise and fall into a Liberty file's text
proc set_tree_path {text port type rise fall} {
  set start [string first "pin(\"$port\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0} {
    error "views: no $type arc on $port"
  }
  regexp -indices -start $at {cell_rise\(scalar\) \{\s*values\("([-\d.e]+)"\)} $text -> range
  set text [string replace $text {*}$range [format %.5f $rise]]
  regexp -indices -start $at {cell_fall\(scalar\) \{\s*values\("([-\d.e]+)"\)} $text -> range
  return [string replace $text {*}$range [format %.5f $fall]]
}

if {[llength $block_cells]} {
  set model $views_dir/${level}_$corner.lib
  set handle [open $model]
  set text [read $handle]
  close $handle
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    if {[string first "pin(\"$port\")" $text] < 0 || [string first "max_clock_tree_path" $text [string first "pin(\"$port\")" $text]] < 0} {
      continue
    }
    lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
    set latest {-1e9 -1e9}
    set earliest {1e9 1e9}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [get_full_name [$pin instance]]
      set late [list [expr {[get_property $pin arrival_max_rise] - $rise_edge}] [expr {[get_property $pin arrival_max_fall] - $fall_edge}]]
      set early [list [expr {[get_property $pin arrival_min_rise] - $rise_edge}] [expr {[get_property $pin arrival_min_fall] - $fall_edge}]]
      if {[dict exists $block_cells $inst]} {
        set master [dict get $block_cells $inst]
        set handle [open $build_root/$master/views/${master}_$corner.lib]
        set block_text [read $handle]
        close $handle
        set pin_name [get_property $pin lib_pin_name]
        set late [lmap a $late b [tree_path $block_text $pin_name max_clock_tree_path] {expr {$a + $b}}]
        set early [lmap a $early b [tree_path $block_text $pin_name min_clock_tree_path] {expr {$a + $b}}]
      }
      set latest [lmap a $latest b $late {expr {max($a, $b)}}]
      set earliest [lmap a $earliest b $early {expr {min($a, $b)}}]
    }
    set text [set_tree_path $text $port max_clock_tree_path {*}$latest]
    set text [set_tree_path $text $port min_clock_tree_path {*}$earliest]
    puts [format "views: %s tree from %s, min %.1f / %.1f, max %.1f / %.1f ps (rise / fall), blocks' trees included" \
      [get_name $clock] $port {*}$earliest {*}$latest]
  }
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
puts "views: $level $corner from $stage"
