
# HOLD REPAIR
# Shift paths run from a flop to its chain neighbour on the same leaf or on a
# leaf clocked no later, over a few microns of wire, so extraction moves their
# hold by little. They are repaired to a margin of their own, after every
# other path has had the full margin with the shift paths set aside.
set scan_hold_margin 10

proc repair_hold {} {
  global hold_margin scan_hold_margin
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $hold_margin
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $scan_hold_margin
}
