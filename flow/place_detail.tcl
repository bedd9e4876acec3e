source flow/load.tcl
read_stage 7_spares

# A tie cell keeps one site free on each side, because some neighbours break a well rule beside it.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
improve_placement
check_placement

write_stage 8_place_detail
