source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte/settings.tcl

set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set views $::env(BLOCK_VIEW_DIR)
file mkdir $views

# one corner a session, or every view takes the slow clock-to-output
# the transpose buffers have a typical view only, read at every corner
foreach flavor $threshold_flavors {
  foreach {family release} $library_releases {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
  }
}
read_liberty $::env(SRAM_LIB)
read_liberty $::env(VIEW_DIR)/dte_channel_$suffix.lib
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# constraints without the port drivers
# the integrating level times its own drivers, so the model must not count the driving cell into its arcs
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set view_sdc $views/${design}_${suffix}_views.sdc
set output [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $output
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# the open timer's extraction of the routed top, the sign-off's own; the partitions are timed by their own views,
# which hold their internal wires
read_spef $views/${design}_$suffix.spef

write_timing_model -library_name ${design}_$suffix $views/${design}_${suffix}_model.lib

# forwarded clocks
# a clock that leaves through a combinational arc of a partition's view gets edge arcs from the writer as well,
# since that view's clock pin also launches registers. Flat only the clock reaches these pins, and a chip's timer
# would read the edge arcs as a register there, so they are taken out where they repeat the pin's clock arc
proc closing_brace {text opening} {
  set depth 0
  set index $opening
  while {[regexp -indices -start $index {[{}]} $text brace]} {
    set index [lindex $brace 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $index
    }
    incr index
  }
  error "views: unbalanced braces in the model"
}

# each group runs from the line break before it to its closing brace
proc timing_groups {text} {
  set found {}
  foreach match [regexp -all -indices -inline {\n\s*timing\(\) \{} $text] {
    lassign $match first last
    lappend found [list $first [closing_brace $text $last]]
  }
  return $found
}

proc arc_tables {group} {
  set tables {}
  foreach {all name template values} [regexp -all -inline {(\w+)\((\w+)\) \{\s*values\(([^;]*)\);\s*\}} $group] {
    dict set tables $name [list $template [regexp -all -inline {[-+0-9.eE]+} $values]]
  }
  return $tables
}

# the writer rounds each copy on its own, to 0.01 ps
proc same_tables {launch clock names} {
  if {[lsort [dict keys $launch]] ne [lsort $names]} {
    return 0
  }
  foreach name $names {
    if {![dict exists $launch $name] || ![dict exists $clock $name]} {
      return 0
    }
    lassign [dict get $launch $name] launch_template launch_values
    lassign [dict get $clock $name] clock_template clock_values
    if {$launch_template ne $clock_template || [llength $launch_values] != [llength $clock_values]} {
      return 0
    }
    foreach a $launch_values b $clock_values {
      if {abs($a - $b) > 0.05} {
        return 0
      }
    }
  }
  return 1
}

proc forwarded_pin {pin_text pin} {
  set arcs {}
  foreach span [timing_groups $pin_text] {
    set group [string range $pin_text {*}$span]
    if {![regexp {related_pin : "([^"]+)";} $group -> related] || ![regexp {timing_type : (\w+);} $group -> type]} {
      error "views: a timing group of $pin without related pin or type"
    }
    dict lappend arcs [list $related $type [regexp {sdf_cond} $group]] [list $span [arc_tables $group]]
  }

  # the early copy of an arc is the one with an sdf_cond, and each copy is matched with its own
  set removed {}
  dict for {key copies} $arcs {
    lassign $key related type early
    if {$type ni {rising_edge falling_edge}} continue
    set clock_key [list $related combinational $early]
    if {[llength $copies] != 1 || ![dict exists $arcs $clock_key] || [llength [dict get $arcs $clock_key]] != 1} {
      error "views: $pin has a $type arc from $related without a single clock arc beside it"
    }
    set names [expr {$type eq "rising_edge" ? {cell_fall fall_transition} : {cell_rise rise_transition}}]
    lassign [lindex $copies 0] span tables
    if {![same_tables $tables [lindex [dict get $arcs $clock_key] 0 1] $names]} {
      error "views: the $type arc of $pin from $related differs from its clock arc"
    }
    lappend removed $span
  }
  foreach span [lsort -integer -decreasing -index 0 $removed] {
    set pin_text [string replace $pin_text {*}$span]
  }
  puts "views: $pin, [llength $removed] edge arcs taken out, its clock arc kept"
  return $pin_text
}

set forwarded {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach source [$clock sources] {
    if {[$source is_top_level_port] && [get_property $source direction] eq "output"} {
      lappend forwarded [get_full_name $source]
    }
  }
}

set source [open $views/${design}_${suffix}_model.lib]
set text [read $source]
close $source
foreach pin [lsort -unique $forwarded] {
  set head "pin(\"$pin\") \{"
  set start [string first $head $text]
  if {$start < 0 || [string first $head $text [expr {$start + 1}]] >= 0} {
    error "views: no single pin group of the forwarded clock $pin in the model"
  }
  set end [closing_brace $text [expr {$start + [string length $head] - 1}]]
  set text [string replace $text $start $end [forwarded_pin [string range $text $start $end] $pin]]
}

set output [open $views/${design}_$suffix.lib.part w]
puts -nonewline $output $text
close $output
file rename -force $views/${design}_$suffix.lib.part $views/${design}_$suffix.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
