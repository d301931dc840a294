# Held nets that ECO 2 routes again with its own (the plan, ECO 2, Routing)
u_aon/net8727 crosses the pin of spare_aon9_tiehi_0 on M2, which the read term's AO22 needs
