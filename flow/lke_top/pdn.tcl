# lke_top power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and M5 straps feed the spine cells. M6 crosses the banks' M5 straps,
# and M7 to M9 carry the current from the bumps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
# The M8 straps are offset so that none lies on the south edge, where its pin would run on along
# the whole edge and across the notch where the strap stops. The lowest one is centred at 3.3 um.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.3
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# connect layers
# Vias above M6 get an explicit cut pitch, because the default arrays break the
# kit's via spacing on V6 and V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# join the banks' M5 straps from M6
define_pdn_grid -name bank -voltage_domains CORE -macro -cells lke_bank -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen
