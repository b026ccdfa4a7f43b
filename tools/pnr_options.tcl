# options of the place-and-route tool that OpenROAD lacks, kept here so that flow/ stays portable

# the tree builder spends skew on timing unless it is bounded
proc tool_clock_tree_options {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew]
}

# macros' clock pins are taken without their own insertion delay
proc tool_clock_tree_macro_options {} {
  return [list -no_insertion_delay]
}
