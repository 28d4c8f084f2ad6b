add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over the register files and M6 straps as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each register file draws 4 mW through its M4 pins. With the core's thin
# M5 straps alone, one strap crossed a file and its length to the next M6
# strap dropped 2.2%, so each file gets wide M5 stripes of its own.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfile -layer M5 -width 0.408 -spacing 0.216 -pitch 1.44 -offset 0.36
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
