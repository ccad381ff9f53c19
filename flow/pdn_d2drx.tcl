# d2drx power grid: rails and M5/M6 straps in the spine, M7 straps over the whole die down to the
# partitions' M6 supply pins, an M8/M9 mesh fed at the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the mesh
# M8 and M9 carry no signals, so the mesh is four pairs to a bump pitch: each partition draws about 29 mA
# through the M7 straps over it, and shorter M7 runs to the next M8 strap keep its drop within the
# top's 2%. Vias between M6 and M7 get a wider cut pitch than the default, which the kit's V6 spacing rule
# refuses, and so do those between M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch [expr {$bump_pitch / 4}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch [expr {$bump_pitch / 4}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
