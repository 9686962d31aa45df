# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh under the package bumps (50 um pitch, VDD and VSS
# in a checkerboard). M9 is thin, so the mesh is dense: 2 um straps, the widest the rules allow, every 8 um
# for each net, which puts two or three straps of each net under every bump pad. M5 straps are 216 nm wide,
# so that each stacked via up to M8 has three columns of cuts. M7 is left to signals and carries only the
# landing pads of those stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stacked vias take the M8 strap's width on M6 and M7 unless capped. M6 may be at most 640 nm high, so the
# stack is held to 8 rows of cuts. Equal rows on every cut layer also keep each V7 enclosed by its M7 pad.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros' supply pins are M4 bars across their width; M5 straps over each macro pick them up. Vias reach
# M8 only beside the M7 reservation over the middle of each macro, since pdngen keeps out of the M7
# obstruction there.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}

# Once the core's M5 straps are wide, a via array onto the macro pins gets an M4 pad as high as the pin,
# which breaks rule M4.W.3 in a GDS that has no macro layout. A single cut keeps the kit's own small pad.
add_pdn_connect -grid macros -layers {M4 M5} -max_columns 1
# Over a macro M6 is the only horizontal signal layer, and each stack's M6 pad closes every track it spans. The
# straps are as wide as the core's, so that a stack has three columns of cuts, and the stacks are held to two rows:
# M6 pads 0.13 um high instead of 0.60 um, with six cuts a layer instead of eight.
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
