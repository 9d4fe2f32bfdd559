# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 to M9, supply pins on M9
# The keep-out's routing blockages stop every layer up to M7, so only M8 and M9 cross it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The drop analysis puts each engine's 60 mW into its M6 pins along the column through its centre, so the
# straps above carry it sideways to the bumps. Top signals use little of M7 (0.06% of its tracks on the first
# routing), so M7 straps stand at its widest legal width every 1.28 um. M8 and M9 are at their widest legal
# width (2.0 um, M8.W.5 and M9.W.5) and closest spacing for that width. The first M9 straps were 4.2 um wide,
# which the deck rejects (top-route-5).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 cuts at the platform's default pitch break the spacing rules, so they get a wider one.
# Full via arrays put about 180 V7 cuts on each M7/M8 crossing (9.9 million in all) and about 630 V8 cuts on each
# M8/M9 crossing (4.1 million), and the detailed router loads every one of them. The engine's current does not
# spread evenly over the crossings above it: with 2 x 2 V7 cuts the busiest carried 1.6 mA, some 3.3 mV of the top's
# 12.1 mV drop, so V7 gets 6 x 6 cuts (runs/top-route-6.rst) and V8 keeps 4 x 4.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows 6 -max_columns 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# engines, joined from the M7 straps to their M6 supply pins
define_pdn_grid -name engines -voltage_domains CORE -macro -cells tdfe_engine -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# memories, reached over their M4 supply rails by M5 straps of their own
# With the core's M5 alone, only one or two straps crossed an 8.4 um register file.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
