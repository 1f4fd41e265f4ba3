# Partition power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7 straps
# The M5 pitch is half the platform's, since the partition draws about twice the block's average power.
# The top's drop analysis puts a block's current at the middle of each supply pin. With 19 M6 straps of a rail
# at 5.4 um, 5.4 mA entered each strap there and the top's pins read 2.29% (run 10). At 2.7 um each pin takes
# half that current, and at the layer's widest, 0.544 um, the strap between that point and the top's nearest
# M7 strap has half the resistance of a 0.288 um one and room for six rows of cuts at each crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps across the memories, whose supply pins run east to west on M4
# The grid's halo is 1 um above and below a memory, half the rows' cut, so that the core straps reach the
# first rail beyond the cut. With 2 um that rail had no via over a replay memory's whole width, and the
# clock buffers on it dropped 0.52%.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
