# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5, M6 and M7 straps, and an M8 and M9 mesh fed at the bumps
# The top is fed at bumps every 50 um. On the top of run 6, sign-off measured 2.57% of drop with M5 to M7 at a
# 5.4 um pitch and 1.6 um M8 and M9 straps, mostly north of the last VDD bump row over the fabric FIFO memories
# and the center's logic. A grid analysis loaded with that run's instance power read 2.10% for that grid and
# 1.08% with M5, M6 and M7 at 2.7 um and the mesh widened: the M6 pitch gave most of the gain, and wider M6
# straps at 5.4 um did not. The M8 and M9 straps stay under the layers' 2 um width limit, and the offset keeps
# a VDD and VSS pair under each bump site. The M7 straps cross every partition and feed its M6 supply pins.
# pdngen's default via arrays break the cut spacing above M6, so every connection from M6 up has its cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.0 -pitch 6.25 -offset 3.72
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.0 -pitch 6.25 -offset 3.72
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins meet the M7 straps above them
# Sign-off takes each pin's current, about 2.9 mA at SS, at the middle of the pin, so it reaches the top's grid
# through the few crossings next to it. Their via arrays keep the cuts 48 nm apart both ways, 21 cuts where
# the core grid's pitch gives 6.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells icp_port -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Memories: M5 straps across their M4 supply pins
# The route table memories keep the straps of run 9: three 0.312 um straps of a rail at 1.35 um.
define_pdn_grid -name route_memories -voltage_domains CORE -macro -cells fakeram7_2048x39 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid route_memories -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.4
add_pdn_connect -grid route_memories -layers {M4 M5}
add_pdn_connect -grid route_memories -layers {M5 M6}

# Fabric FIFO memories: wide M5 straps, one over the middle of the pins, and M6 at twice the core's density
# Each of the six draws 8.9 mW at SS (14.2 mA) on the north edge, 8 to 36 um north of the last VDD bump row.
# Sign-off takes a macro's current at the middle of each M4 supply pin, and with the straps of run 9 that
# point lay 0.7 um of a 0.096 um pin away from the nearest VDD strap: sign-off read 9.96 mV (1.58%) at one of
# them in run 12, 1.6 mV more than the cells beside it. A VDD strap over the middle of the pins, straps
# 0.6 um wide (ten cuts to M4 and to M6 where 0.312 um gave five), and M6 straps at 1.35 um over the memory
# (twice the cuts from M5 up to M7) each took a part of it: sign-off's drop model on run 12's layout, with
# only this grid rebuilt (an estimate), read 9.23 mV with the straps moved alone, 8.75 mV with them wide as
# well, and 8.16 mV with the M6 straps too, where a partition pin (8.62 mV) is again the top's worst point.
define_pdn_grid -name fifo_memories -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid fifo_memories -layer M5 -width 0.6 -spacing 0.072 -pitch 1.344 -offset 0.82
add_pdn_stripe -grid fifo_memories -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.435
add_pdn_connect -grid fifo_memories -layers {M4 M5}
add_pdn_connect -grid fifo_memories -layers {M5 M6}
add_pdn_connect -grid fifo_memories -layers {M6 M7} -cut_pitch {0.34 0.08}
