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

# input checks
# the writer leaves out paths that run from one output of a cell to another (CON to SN of the full adders), which
# makes an input's setup or hold too loose where such a path is the worst. Each data input's checks are measured
# again in this session, as the view check measures them, and a table that falls short is raised by the shortfall
if {[sta::unit_scale time] != 1e-12 || ![regexp {time_unit : "1ps";} $text]} {
  error "views: the input checks are measured in ps, and the session or the model uses another time unit"
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# {pin related side edge transition} figure, the largest over the pin's ends
set measured {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  foreach side {max min} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
          -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[[get_property $end endpoint] is_top_level_port] || [$end is_path_delay]} continue
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || [[$edge clock] is_generated]} continue
        set sources [lmap source [[$edge clock] sources] {get_full_name $source}]
        if {[llength $sources] != 1} {
          error "views: the clock [get_name [$edge clock]] at $name has [llength $sources] sources"
        }
        foreach pin [list $port {*}[[$edge clock] sources]] {
          foreach slew {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            if {[get_property $pin $slew] != 0} {
              error "views: [get_full_name $pin] has an input slew, where the tables are read at 0 ps"
            }
          }
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set start_arrival [sta::time_sta_ui [[lindex [$end points] 0] arrival]]
        set required [sta::time_sta_ui [$end data_required_time]]
        set own_required [expr {$required - ($arrival - $start_arrival)}]
        set margin [sta::time_sta_ui [$end margin]]
        set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
        if {$side eq "max"} {
          set figure [expr {$required + $margin - $clock_delay - $own_required}]
        } else {
          set figure [expr {$own_required - ($required - $margin - $clock_delay)}]
        }
        set edge_name [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        set key [list $name [lindex $sources 0] $side $edge_name $transition]
        if {![dict exists $measured $key] || $figure > [dict get $measured $key]} {
          dict set measured $key $figure
        }
      }
    }
  }
}

# templates whose first point is 0 ps on both slews
proc zero_templates {text} {
  set found {}
  foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    if {[regexp {variable_1 : related_pin_transition;\s*variable_2 : constrained_pin_transition;\s*index_1\("0,[^"]*"\);\s*index_2\("0,} $body]} {
      lappend found $name
    }
  }
  return $found
}

proc raise_table {group table amount} {
  if {![regexp -indices "${table}_constraint\\((\\w+)\\) \\S\\s*values\\((\[^;\]*)\\);" $group -> template values]} {
    return $group
  }
  set rows {}
  foreach {all row} [regexp -all -inline {"([^"]*)"} [string range $group {*}$values]] {
    lappend rows "\"[join [lmap number [split $row ,] {format %.2f [expr {$number + $amount}]}] ,]\""
  }
  return [string replace $group {*}$values [join $rows ",\\\n "]]
}

set zero_templates [zero_templates $text]
set by_pin {}
dict for {key figure} $measured {
  dict lappend by_pin [lindex $key 0] $key $figure
}

set raised 0
dict for {pin checks} $by_pin {
  set head "pin(\"$pin\") \{"
  set start [string first $head $text]
  if {$start < 0} {
    error "views: no pin group of the input $pin in the model"
  }
  set end [closing_brace $text [expr {$start + [string length $head] - 1}]]
  set pin_text [string range $text $start $end]
  set changed 0
  foreach {key figure} $checks {
    lassign $key pin related side edge_name transition
    set types [lmap role [dict get {max {setup recovery} min {hold removal}} $side] {string cat $role _ $edge_name}]
    set type [join $types " or "]
    set spans {}
    foreach span [timing_groups $pin_text] {
      set group [string range $pin_text {*}$span]
      if {[string first "related_pin : \"$related\";" $group] >= 0
          && [regexp {timing_type : (\w+);} $group -> group_type] && $group_type in $types} {
        lappend spans $span
      }
    }
    if {[llength $spans] != 1} {
      error "views: $pin has [llength $spans] $type groups from $related, where the session has a check"
    }
    set span [lindex $spans 0]
    set group [string range $pin_text {*}$span]
    regexp {timing_type : (\w+);} $group -> group_type
    if {![regexp "${transition}_constraint\\((\\w+)\\) \\S\\s*values\\(\"(\[-+0-9.eE\]+)" $group -> template first]} {
      error "views: the $group_type group of $pin from $related has no $transition table"
    }
    if {$template ni $zero_templates} {
      error "views: the $group_type table of $pin uses $template, which does not start at zero slew"
    }
    set shortfall [expr {$figure - $first}]
    if {$shortfall <= 0.05} continue
    puts [format "views: %s %s %s %s raised by %.2f ps, from %.2f to %.2f" $pin $related $group_type $transition \
      $shortfall $first $figure]
    set pin_text [string replace $pin_text {*}$span [raise_table $group $transition $shortfall]]
    set changed 1
    incr raised
  }
  if {$changed} {
    set text [string replace $text $start $end $pin_text]
  }
}
puts "views: [dict size $measured] input checks measured, $raised tables raised"

set output [open $views/${design}_$suffix.lib.part w]
puts -nonewline $output $text
close $output
file rename -force $views/${design}_$suffix.lib.part $views/${design}_$suffix.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
