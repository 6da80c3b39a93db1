source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails on M1 and M2, stacked straight to M9 straps (north-south), which are
# the block's supply pins; the pitch leaves a whole VDD and VSS strap over every
# 8.36 um memory
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 2.76 -pitch 6.72 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 2

# memories: each M9 strap over a memory stacks down to every M4 supply stripe
# of its net (44 a net). With M8 straps asked for over the memories as well
# (run 17), pdngen built no M8 strap and stacked only 7 of the 44 VDD and 5 of
# the 44 VSS stripes, and sign-off read 6.3 and 8.0% of drop at the memories'
# pins; without them it stacks all 44 (trial on run 17's floorplan).
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.078 0.078} -max_columns 2

pdngen
check_supplies floorplan
save pdn
