# Partition power grid: M1 and M2 rails, M5 straps north-south, M6 straps
# east-west as the partition's power pins
#
# The top runs an M8 strap over every M6 strap and joins them through M7, so
# the two grids share one pitch. We take 12 um for the top's M8 pairs (VDD and
# VSS 6 um apart, which keeps M8 under a third full with 1.6 um straps). The
# M6 straps here then sit at y = 6 + 12k (VDD) and 12 + 12k (VSS) from the
# partition's origin, and the partitions stack at 134 + 10 = 144 um = 12 x 12,
# so every copy lands on the same M8 tracks. The offsets count from the core's
# edge at 1.08 um to the strap's centre.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# With M6 fixed at 12 um per net, the M5 straps carry each row's current up to
# 6 um (12 um below the first VSS strap), so they are dense and wide: a pair
# every 2.7 um at 0.216 um, the next width in M5's width table.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.288 -pitch 12.0 -offset 4.92
add_pdn_stripe -grid core -layer M6 -nets VSS -width 0.288 -pitch 12.0 -offset 10.92
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Regfile macros: their rails run east-west on M4, so M5 straps cross them
# Keep the halo at 0.5 um. At 2 um the core straps stopped short of the rows
# just north and south of each macro, and their rails were fed from the west
# end alone.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5} -max_rows 1
add_pdn_connect -grid regfile -layers {M5 M6}
