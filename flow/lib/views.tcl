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

# Measure the clock tree arcs again at each transition of the index
# write_timing_model gives scalar arcs at the views constraints' ideal clock
# edge. At SS in run top-22 the 31 ps that a BUFx2 puts on clk made the
# top's latest sink 3.4 ps later, the 66 ps on pclk 10 ps later, and the
# 21 ps that the top delivers to the partition's pin made the partition's
# own 4.5 ps later. The arcs stay without derate, as the rest of the view.
set tree_transitions {0 10 20 40 80 160}

# Carry each hard block's own tree in the clock tree arcs
# write_timing_model stops at a block's clock pin, so the top's arc ended at
# the partition's pin (41.4 ps at SS in run top-16) while its latest sinks lie
# some 300 ps behind it. Each block's arc from its own view, looked up at the
# transition at its pin, is added to the arrival there.
set block_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend block_cells [$inst getName] [[$inst getMaster] getName]
  }
}

# Read a clock tree arc of a Liberty file's text as {rise {index values} fall {index values}}
# A scalar arc reads as one value at every transition.
proc tree_table {text port type} {
  set start [string first "pin(\"$port\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0} {
    error "views: no $type arc on $port"
  }
  set table {}
  foreach edge {rise fall} {
    set body [string range $text [string first "cell_$edge\(" $text $at] [expr {$at + 2000}]]
    if {[regexp [format {^cell_%s\(scalar\) \{\s*values\("([-\d.e]+)"\);} $edge] $body -> value]} {
      dict set table $edge [list {0} [list $value]]
    } elseif {[regexp [format {^cell_%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $edge] $body -> index values]} {
      dict set table $edge [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    } else {
      error "views: $type arc on $port has no cell_$edge table"
    }
  }
  return $table
}

# Look a table up at one transition, linear between points and beyond the ends
proc table_value {index values transition} {
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $transition > [lindex $index [expr {$point + 1}]]} {incr point} {}
  lassign [lrange $index $point [expr {$point + 1}]] x1 x2
  lassign [lrange $values $point [expr {$point + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($transition - $x1) / ($x2 - $x1)}]
}

# Write a clock tree arc's rise and fall tables into a Liberty file's text
proc set_tree_table {text port type index rise fall} {
  set start [string first "pin(\"$port\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0} {
    error "views: no $type arc on $port"
  }
  set index_text [join [lmap value $index {format %.5f $value}] ", "]
  foreach edge {rise fall} values [list $rise $fall] {
    set table "cell_$edge\(clock_tree_transition) {\n          index_1(\"$index_text\");\n          values(\"[join [lmap value $values {format %.5f $value}] {, }]\");\n        }"
    if {![regexp -indices -start $at [format {cell_%s\(scalar\) \{\s*values\("[-\d.e]+"\);\s*\}} $edge] $text range]} {
      error "views: $type arc on $port has no scalar cell_$edge"
    }
    set text [string replace $text {*}$range $table]
  }
  return $text
}

set model $views_dir/${level}_$corner.lib
set handle [open $model]
set text [read $handle]
close $handle
set block_tables {}
foreach {inst master} $block_cells {
  if {![dict exists $block_tables $master]} {
    set handle [open $build_root/$master/views/${master}_$corner.lib]
    dict set block_tables $master [read $handle]
    close $handle
  }
}

# Add the template after the library's operating point
if {![regexp -indices {nom_voltage[^\n]*\n} $text range]} {
  error "views: $model has no nom_voltage"
}
set template "\n  lu_table_template(clock_tree_transition) {\n    variable_1 : input_net_transition;\n    index_1(\"[join [lmap value $tree_transitions {format %.5f $value}] {, }]\");\n  }\n"
set text [string replace $text [lindex $range 1] [lindex $range 1] "\n$template"]

foreach clock [all_clocks] {
  set port_pin [lindex [get_property $clock sources] 0]
  set port [get_full_name $port_pin]
  set port_start [string first "pin(\"$port\")" $text]
  if {$port_start < 0 || [string first "max_clock_tree_path" $text $port_start] < 0} {
    continue
  }
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
  set columns {max_rise {} max_fall {} min_rise {} min_fall {}}
  foreach transition $tree_transitions {
    set_input_transition $transition [get_ports $port]
    set latest {-1e9 -1e9}
    set earliest {1e9 1e9}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [get_full_name [$pin instance]]
      set late [list [expr {[get_property $pin arrival_max_rise] - $rise_edge}] [expr {[get_property $pin arrival_max_fall] - $fall_edge}]]
      set early [list [expr {[get_property $pin arrival_min_rise] - $rise_edge}] [expr {[get_property $pin arrival_min_fall] - $fall_edge}]]
      if {[dict exists $block_cells $inst]} {
        set block_text [dict get $block_tables [dict get $block_cells $inst]]
        set pin_name [get_property $pin lib_pin_name]
        set late_table [tree_table $block_text $pin_name max_clock_tree_path]
        set early_table [tree_table $block_text $pin_name min_clock_tree_path]
        puts [format "views: %s at %.0f ps, block pin %s at %.1f ps, its arcs min %.1f max %.1f ps (rise)" [get_name $clock] $transition [get_full_name $pin] \
          [get_property $pin slew_max_rise] [table_value {*}[dict get $early_table rise] [get_property $pin slew_min_rise]] [table_value {*}[dict get $late_table rise] [get_property $pin slew_max_rise]]]
        set late [lmap arrival $late edge {rise fall} {
          expr {$arrival + [table_value {*}[dict get $late_table $edge] [get_property $pin slew_max_$edge]]}
        }]
        set early [lmap arrival $early edge {rise fall} {
          expr {$arrival + [table_value {*}[dict get $early_table $edge] [get_property $pin slew_min_$edge]]}
        }]
      }
      set latest [lmap a $latest b $late {expr {max($a, $b)}}]
      set earliest [lmap a $earliest b $early {expr {min($a, $b)}}]
    }
    dict lappend columns max_rise [lindex $latest 0]
    dict lappend columns max_fall [lindex $latest 1]
    dict lappend columns min_rise [lindex $earliest 0]
    dict lappend columns min_fall [lindex $earliest 1]
    puts [format "views: %s tree from %s at %.0f ps transition, min %.1f / %.1f, max %.1f / %.1f ps (rise / fall)" \
      [get_name $clock] $port $transition {*}$earliest {*}$latest]
  }
  set_input_transition 0 [get_ports $port]
  set text [set_tree_table $text $port max_clock_tree_path $tree_transitions [dict get $columns max_rise] [dict get $columns max_fall]]
  set text [set_tree_table $text $port min_clock_tree_path $tree_transitions [dict get $columns min_rise] [dict get $columns min_fall]]
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
puts "views: $level $corner from $stage"
