# Top power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid in the strips and channels, with a mesh on M7 to M9 over
# the whole die.  The top's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Centre a VDD and VSS pair of M7 and of M9 straps on the partitions' middle
# line.  The drop check draws each partition pin's current at the point under
# the partition's centre, so with no strap there it runs along the thin M6
# pins and the M8 straps (run stage-route-17).  Each pair is laid VSS first,
# with the VSS strap's middle at the offset from the core's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "chroma_lane"} {
    set lane_box [$inst getBBox]
    break
  }
}
set middle [expr {([$lane_box xMin] + [$lane_box xMax]) / 2.0 / $dbu}]
proc centred_offset {middle core_left width pitch} {
  set first [expr {$middle - $width - $core_left}]
  set offset [expr {fmod($first, $pitch)}]
  return [expr {round($offset * 1000) / 1000.0}]
}
set m7_offset [centred_offset $middle $core_left 0.544 $::env(STAGE_M7_PITCH)]
set m9_offset [centred_offset $middle $core_left 1.6 $::env(STAGE_M9_PITCH)]
puts "Power grid: partition middle at $middle um, M7 offset $m7_offset um, M9 offset $m9_offset um"

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(STAGE_M7_PITCH) -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.2 -pitch $::env(STAGE_M8_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(STAGE_M9_PITCH) -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts as the deck wants, wider than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name lanes -macro -cells chroma_lane -voltage_domains CORE -halo {0.5 1.0 0.5 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
