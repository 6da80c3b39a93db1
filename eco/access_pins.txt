# pins that the detailed router found without an access point (DRT-1231) on
# the ECO's routed database although no edit touched them; their nets lose
# their wires with the edited ones and are routed again (run 25)
u_distributor/skid_valid\[1\]_reg/SE
u_merger/gen_engine\[3\].gen_stripe\[0\].u_lane/beat_low\[56\]_reg/SE
