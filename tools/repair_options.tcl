# the router's repair weighs cell area against slack, and stops short of closing where area is cheap
proc tool_repair_effort {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}
