# Count the tile's budgets from a park register 12 ps behind the mean clock arrival at SS, which the constraints check must refuse
s/set reference \[get_pins {[^}]*}\]/set reference [get_pins {g_park\\[194\\].u_park.chain_q\\[9\\]$_SDFF_PP0_\/CLK}]/
