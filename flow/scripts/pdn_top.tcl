add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the channels, M7 to M9 over the whole die; M8 and M9 carry power
# alone, so their straps stand at the pitch of M7's. The M9 straps are the
# block's supply pins, where the hub's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rows run to the die edge, so the straps do too; stopped short, they left
# the north row's VSS rail fed from its far end alone (575 mV of drop).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64 -offset 4.32 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 8.64 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 8.64 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
# The stack's V6 cuts stand 34 nm apart at the default pitch, and the deck
# wants 45 (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices have their supply pins on M5 and keep M6 for the top's eastbound
# data, but the top's IR run feeds each slice through the short lengths of
# its 0.12 um M5 pins between these straps: at 8.64 um and 4.32 um pitch they
# dropped 4.9% and 2.9%, so the straps stand at 2.16 um. At 0.288 um wide
# they took a third of the M6 tracks, and the global router ran short over
# the last slice, where the data of three ports crosses; at 0.160 um they
# take a fifth. The kit's rules want M6 to M7 cuts further apart than
# pdngen puts them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells iwa_slice \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slice -layer M6 -width 0.160 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# The commit unit has its supply pins on M6, under the M7 straps. The top
# feeds each of those pins through the M7 straps that cross it, and at the
# core's 8.64 um pitch the lengths of M6 between them dropped 3.2% in the
# top's IR run, so the commit unit gets M7 straps of its own at 2.16 um; the
# top routes little over it.
define_pdn_grid -name commit -voltage_domains CORE -macro -cells iwa_commit \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid commit -layer M7 -width 0.544 -spacing 0.192 -pitch 2.16 -offset 1.08
add_pdn_connect -grid commit -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid commit -layers {M7 M8}
