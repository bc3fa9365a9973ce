# feed points of the core supplies, one on each supply pad's strap; written by signoff/power_sources.tcl
[power.sources]
VDD = [["TopMetal2", 2697.250, 1421.330], ["TopMetal2", 2697.250, 1444.990], ["TopMetal2", 2697.250, 1468.650], ["TopMetal2", 1314.330, 2697.250], ["TopMetal2", 1337.990, 2697.250], ["TopMetal2", 1361.650, 2697.250], ["TopMetal2", 355.330, 300.750], ["TopMetal2", 378.990, 300.750], ["TopMetal2", 402.650, 300.750], ["TopMetal2", 2477.330, 300.750], ["TopMetal2", 2500.990, 300.750], ["TopMetal2", 2524.650, 300.750], ["TopMetal2", 300.750, 464.330], ["TopMetal2", 300.750, 487.990], ["TopMetal2", 300.750, 511.650], ["TopMetal2", 300.750, 2486.330], ["TopMetal2", 300.750, 2509.990], ["TopMetal2", 300.750, 2533.650]]
VSS = [["TopMetal2", 2688.000, 1529.745], ["TopMetal2", 2688.000, 1554.235], ["TopMetal2", 1434.010, 2688.000], ["TopMetal2", 1455.710, 2688.000], ["TopMetal2", 476.410, 310.000], ["TopMetal2", 498.110, 310.000], ["TopMetal2", 2593.900, 310.000], ["TopMetal2", 2614.700, 310.000], ["TopMetal2", 2635.500, 310.000], ["TopMetal2", 310.000, 605.885], ["TopMetal2", 310.000, 626.295], ["TopMetal2", 310.000, 2601.760], ["TopMetal2", 310.000, 2632.280]]
