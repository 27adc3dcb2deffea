# -----------------------------------------------------------------------------
# pdn.tcl
# Lane rails and M5 straps
# -----------------------------------------------------------------------------

# The M5 straps run over the whole lane and are its supply pins. The top
# lands its M6 straps on them, so the lane's own drop is in its rails and
# vias only.
define_pdn_grid -name lane -voltage_domains CORE -pins M5

# Rails
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins

# Straps
# The lane keeps 0.3% of 0.63 V (1.9 mV) of static drop, all of it in rails
# and vias. At 10% input activity (38 mW at SS) the placed lane's worst cell
# read 3.9 mV with straps every 5.4 um and 2.3 mV with 2.7 um, so the straps
# are 2.7 um apart and take about an eighth of the M5 tracks.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 \
  -extend_to_boundary

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
