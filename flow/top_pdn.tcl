source $::env(FLOW_DIR)/top_setup.tcl
read_db $::env(TOP_DIR)/floorplan.odb

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The top's cells take their rails up through M5 to the M6 straps, and the M7 straps carry
# the supply in. Partitions block M1 to M5, so over them only M6 and M7 remain, and the
# keep-out obstructs M1 to M5 for the same reason.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs are set so that one pair runs over the wideband port rows between the
# stitcher's row halo and the core's north edge. Those rows have no other way up: their M5
# strap segments end at the halo, and with the pairs at an offset of 0.513 um the nearest ones
# lay over the stitcher, so the rails there were fed only from the channel west of it (14% drop
# at the port buffers). The pair's centre line is put on the rows' centre, on the 5.4 um pitch.
set m6_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set block [ord::get_db_block]
set core [$block getCoreArea]
set stitcher_box [[$block findInst u_stitcher] getBBox]
set rows_bottom [expr {[ord::dbu_to_microns [$stitcher_box yMax]] + 1.0}]
set rows_top [ord::dbu_to_microns [$core yMax]]
set pair_height [expr {2 * $m6_width + $m6_spacing}]
if {$rows_top - $rows_bottom < $pair_height + 0.1} {
  error "the rows above the stitcher are too low for an M6 pair"
}
# The offset counts from the core's south edge to the centre of the first (VSS) strap.
set vss_center [expr {($rows_bottom + $rows_top) / 2.0 - ($m6_spacing + $m6_width) / 2.0}]
set m6_offset [expr {fmod($vss_center - [ord::dbu_to_microns [$core yMin]], $m6_pitch)}]
set m6_offset [expr {round($m6_offset * 1000) / 1000.0}]
puts [format "M6 pairs at an offset of %.3f um, one over the rows from %.3f to %.3f um" \
  $m6_offset $rows_bottom $rows_top]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default array spacing of 34 nm break the 45 nm rule of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITIONS
# Each partition brings VDD and VSS on its M5 straps, which the top's M6 straps cross and join.
# The halo keeps the top's M5 straps 1 um from a partition's edge. Above and below the stitcher
# and above the band channels it is 0.5 um: the row next to each of those edges ends 1 um from it
# with a VDD rail, and with the full halo pdngen gave that rail no via to the M5 strap segments
# there. The rail was then fed only from the channels beside the partition: 13.9% drop in the
# wideband port row above the stitcher in run r14, 6.8% in the row below it in run r15, and
# 2.9% at a clock buffer in the row above band 1 in run r35.
define_pdn_grid -macro -cells band_channel -name bands -voltage_domains CORE \
  -halo {1.0 1.0 1.0 0.5}
add_pdn_connect -grid bands -layers {M5 M6}
define_pdn_grid -macro -cells stitcher -name stitcher -voltage_domains CORE \
  -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid stitcher -layers {M5 M6}

pdngen

write_db $::env(TOP_DIR)/pdn.odb
