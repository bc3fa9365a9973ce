# feed points of the core supplies, one on each supply pad's strap; written by signoff/power_sources.tcl
[power.sources]
VDD = [["TopMetal2", 2697.250, 1445.000], ["TopMetal2", 1338.000, 2697.250], ["TopMetal2", 379.000, 300.750], ["TopMetal2", 2501.000, 300.750], ["TopMetal2", 300.750, 488.000], ["TopMetal2", 300.750, 2510.000]]
VSS = [["TopMetal2", 2688.000, 1541.990], ["TopMetal2", 1444.860, 2688.000], ["TopMetal2", 487.260, 310.000], ["TopMetal2", 2614.710, 310.000], ["TopMetal2", 310.000, 616.090], ["TopMetal2", 310.000, 2617.020]]
