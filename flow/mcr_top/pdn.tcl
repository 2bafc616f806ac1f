# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Follow-pin rails and M5 and M6 straps serve the band's rows. M8 and M9 straps cover the whole
# die, and the top's supply pins are the M9 straps, where the bumps land. M7 carries no straps,
# only the vias of the stacks from M9 down to M6, so it stays free for signals between them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
# The M6 pair stands in the middle of the port strip, which puts the next pairs above the slices
# 3.6 um clear of their north edge and its pins.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.348
# Straps of 1.6 um on M8 and M9 must stand 1.0 um apart along their length, by the kit's table.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice's supply pins are its M6 straps; the stacks from the M9 straps land on them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.078 0.078}

pdngen
