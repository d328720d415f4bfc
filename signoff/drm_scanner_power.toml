# Supply feed points of drm_scanner, written by flow/drm_scanner/power_sources.tcl from the power grid
[power]
sources.VDD = [
  ["TopMetal1", 2495.56, 75.00],
  ["TopMetal1", 2495.56, 225.00],
  ["TopMetal1", 2495.56, 375.00],
  ["TopMetal1", 2495.56, 525.00],
  ["TopMetal1", 2495.56, 675.00],
  ["TopMetal1", 2495.56, 825.00],
  ["TopMetal1", 2495.56, 975.00],
  ["TopMetal1", 2495.56, 1125.00],
  ["TopMetal1", 2419.96, 75.00],
  ["TopMetal1", 2419.96, 225.00],
  ["TopMetal1", 2419.96, 375.00],
  ["TopMetal1", 2419.96, 525.00],
  ["TopMetal1", 2419.96, 675.00],
  ["TopMetal1", 2419.96, 825.00],
  ["TopMetal1", 2419.96, 975.00],
  ["TopMetal1", 2419.96, 1125.00],
  ["TopMetal1", 2344.36, 75.00],
  ["TopMetal1", 2344.36, 225.00],
  ["TopMetal1", 2344.36, 375.00],
  ["TopMetal1", 2344.36, 525.00],
  ["TopMetal1", 2344.36, 675.00],
  ["TopMetal1", 2344.36, 825.00],
  ["TopMetal1", 2344.36, 975.00],
  ["TopMetal1", 2344.36, 1125.00],
  ["TopMetal1", 2268.76, 75.00],
  ["TopMetal1", 2268.76, 225.00],
  ["TopMetal1", 2268.76, 375.00],
  ["TopMetal1", 2268.76, 525.00],
  ["TopMetal1", 2268.76, 675.00],
  ["TopMetal1", 2268.76, 825.00],
  ["TopMetal1", 2268.76, 975.00],
  ["TopMetal1", 2268.76, 1125.00],
  ["TopMetal1", 2193.16, 75.00],
  ["TopMetal1", 2193.16, 225.00],
  ["TopMetal1", 2193.16, 375.00],
  ["TopMetal1", 2193.16, 525.00],
  ["TopMetal1", 2193.16, 675.00],
  ["TopMetal1", 2193.16, 825.00],
  ["TopMetal1", 2193.16, 975.00],
  ["TopMetal1", 2193.16, 1125.00],
  ["TopMetal1", 2117.56, 75.00],
  ["TopMetal1", 2117.56, 225.00],
  ["TopMetal1", 2117.56, 375.00],
  ["TopMetal1", 2117.56, 525.00],
  ["TopMetal1", 2117.56, 675.00],
  ["TopMetal1", 2117.56, 825.00],
  ["TopMetal1", 2117.56, 975.00],
  ["TopMetal1", 2117.56, 1125.00],
  ["TopMetal1", 2041.96, 75.00],
  ["TopMetal1", 2041.96, 225.00],
  ["TopMetal1", 2041.96, 375.00],
  ["TopMetal1", 2041.96, 525.00],
  ["TopMetal1", 2041.96, 675.00],
  ["TopMetal1", 2041.96, 825.00],
  ["TopMetal1", 2041.96, 975.00],
  ["TopMetal1", 2041.96, 1125.00],
  ["TopMetal1", 1966.36, 75.00],
  ["TopMetal1", 1966.36, 225.00],
  ["TopMetal1", 1966.36, 375.00],
  ["TopMetal1", 1966.36, 525.00],
  ["TopMetal1", 1966.36, 675.00],
  ["TopMetal1", 1966.36, 825.00],
  ["TopMetal1", 1966.36, 975.00],
  ["TopMetal1", 1966.36, 1125.00],
  ["TopMetal1", 1890.76, 75.00],
  ["TopMetal1", 1890.76, 225.00],
  ["TopMetal1", 1890.76, 375.00],
  ["TopMetal1", 1890.76, 525.00],
  ["TopMetal1", 1890.76, 675.00],
  ["TopMetal1", 1890.76, 825.00],
  ["TopMetal1", 1890.76, 975.00],
  ["TopMetal1", 1890.76, 1125.00],
  ["TopMetal1", 1815.16, 75.00],
  ["TopMetal1", 1815.16, 225.00],
  ["TopMetal1", 1815.16, 375.00],
  ["TopMetal1", 1815.16, 525.00],
  ["TopMetal1", 1815.16, 675.00],
  ["TopMetal1", 1815.16, 825.00],
  ["TopMetal1", 1815.16, 975.00],
  ["TopMetal1", 1815.16, 1125.00],
  ["TopMetal1", 1739.56, 75.00],
  ["TopMetal1", 1739.56, 225.00],
  ["TopMetal1", 1739.56, 375.00],
  ["TopMetal1", 1739.56, 525.00],
  ["TopMetal1", 1739.56, 675.00],
  ["TopMetal1", 1739.56, 825.00],
  ["TopMetal1", 1739.56, 975.00],
  ["TopMetal1", 1739.56, 1125.00],
  ["TopMetal1", 1663.96, 75.00],
  ["TopMetal1", 1663.96, 225.00],
  ["TopMetal1", 1663.96, 375.00],
  ["TopMetal1", 1663.96, 525.00],
  ["TopMetal1", 1663.96, 675.00],
  ["TopMetal1", 1663.96, 825.00],
  ["TopMetal1", 1663.96, 975.00],
  ["TopMetal1", 1663.96, 1125.00],
  ["TopMetal1", 1588.36, 75.00],
  ["TopMetal1", 1588.36, 225.00],
  ["TopMetal1", 1588.36, 375.00],
  ["TopMetal1", 1588.36, 525.00],
  ["TopMetal1", 1588.36, 675.00],
  ["TopMetal1", 1588.36, 825.00],
  ["TopMetal1", 1588.36, 975.00],
  ["TopMetal1", 1588.36, 1125.00],
  ["TopMetal1", 1588.36, 1275.00],
  ["TopMetal1", 1588.36, 1425.00],
  ["TopMetal1", 1512.76, 75.00],
  ["TopMetal1", 1512.76, 225.00],
  ["TopMetal1", 1512.76, 375.00],
  ["TopMetal1", 1512.76, 525.00],
  ["TopMetal1", 1512.76, 675.00],
  ["TopMetal1", 1512.76, 825.00],
  ["TopMetal1", 1512.76, 975.00],
  ["TopMetal1", 1512.76, 1125.00],
  ["TopMetal1", 1512.76, 1275.00],
  ["TopMetal1", 1512.76, 1425.00],
  ["TopMetal1", 1437.16, 75.00],
  ["TopMetal1", 1437.16, 225.00],
  ["TopMetal1", 1437.16, 375.00],
  ["TopMetal1", 1437.16, 525.00],
  ["TopMetal1", 1437.16, 675.00],
  ["TopMetal1", 1437.16, 825.00],
  ["TopMetal1", 1437.16, 975.00],
  ["TopMetal1", 1437.16, 1125.00],
  ["TopMetal1", 1437.16, 1275.00],
  ["TopMetal1", 1437.16, 1425.00],
  ["TopMetal1", 1361.56, 75.00],
  ["TopMetal1", 1361.56, 225.00],
  ["TopMetal1", 1361.56, 375.00],
  ["TopMetal1", 1361.56, 525.00],
  ["TopMetal1", 1361.56, 675.00],
  ["TopMetal1", 1361.56, 825.00],
  ["TopMetal1", 1361.56, 975.00],
  ["TopMetal1", 1361.56, 1125.00],
  ["TopMetal1", 1361.56, 1275.00],
  ["TopMetal1", 1361.56, 1425.00],
  ["TopMetal1", 1285.96, 75.00],
  ["TopMetal1", 1285.96, 225.00],
  ["TopMetal1", 1285.96, 375.00],
  ["TopMetal1", 1285.96, 525.00],
  ["TopMetal1", 1285.96, 675.00],
  ["TopMetal1", 1285.96, 825.00],
  ["TopMetal1", 1285.96, 975.00],
  ["TopMetal1", 1285.96, 1125.00],
  ["TopMetal1", 1285.96, 1275.00],
  ["TopMetal1", 1285.96, 1425.00],
  ["TopMetal1", 1210.36, 75.00],
  ["TopMetal1", 1210.36, 225.00],
  ["TopMetal1", 1210.36, 375.00],
  ["TopMetal1", 1210.36, 525.00],
  ["TopMetal1", 1210.36, 675.00],
  ["TopMetal1", 1210.36, 825.00],
  ["TopMetal1", 1210.36, 975.00],
  ["TopMetal1", 1210.36, 1125.00],
  ["TopMetal1", 1210.36, 1275.00],
  ["TopMetal1", 1210.36, 1425.00],
  ["TopMetal1", 1134.76, 75.00],
  ["TopMetal1", 1134.76, 225.00],
  ["TopMetal1", 1134.76, 375.00],
  ["TopMetal1", 1134.76, 525.00],
  ["TopMetal1", 1134.76, 675.00],
  ["TopMetal1", 1134.76, 825.00],
  ["TopMetal1", 1134.76, 975.00],
  ["TopMetal1", 1134.76, 1125.00],
  ["TopMetal1", 1134.76, 1275.00],
  ["TopMetal1", 1134.76, 1425.00],
  ["TopMetal1", 1059.16, 75.00],
  ["TopMetal1", 1059.16, 225.00],
  ["TopMetal1", 1059.16, 375.00],
  ["TopMetal1", 1059.16, 525.00],
  ["TopMetal1", 1059.16, 675.00],
  ["TopMetal1", 1059.16, 825.00],
  ["TopMetal1", 1059.16, 975.00],
  ["TopMetal1", 1059.16, 1125.00],
  ["TopMetal1", 1059.16, 1275.00],
  ["TopMetal1", 1059.16, 1425.00],
  ["TopMetal1", 983.56, 75.00],
  ["TopMetal1", 983.56, 225.00],
  ["TopMetal1", 983.56, 375.00],
  ["TopMetal1", 983.56, 525.00],
  ["TopMetal1", 983.56, 675.00],
  ["TopMetal1", 983.56, 825.00],
  ["TopMetal1", 983.56, 975.00],
  ["TopMetal1", 983.56, 1125.00],
  ["TopMetal1", 983.56, 1275.00],
  ["TopMetal1", 983.56, 1425.00],
  ["TopMetal1", 907.96, 75.00],
  ["TopMetal1", 907.96, 225.00],
  ["TopMetal1", 907.96, 375.00],
  ["TopMetal1", 907.96, 525.00],
  ["TopMetal1", 907.96, 675.00],
  ["TopMetal1", 907.96, 825.00],
  ["TopMetal1", 907.96, 975.00],
  ["TopMetal1", 907.96, 1125.00],
  ["TopMetal1", 907.96, 1275.00],
  ["TopMetal1", 907.96, 1425.00],
  ["TopMetal1", 832.36, 75.00],
  ["TopMetal1", 832.36, 225.00],
  ["TopMetal1", 832.36, 375.00],
  ["TopMetal1", 832.36, 525.00],
  ["TopMetal1", 832.36, 675.00],
  ["TopMetal1", 832.36, 825.00],
  ["TopMetal1", 832.36, 975.00],
  ["TopMetal1", 832.36, 1125.00],
  ["TopMetal1", 832.36, 1275.00],
  ["TopMetal1", 832.36, 1425.00],
  ["TopMetal1", 756.76, 75.00],
  ["TopMetal1", 756.76, 225.00],
  ["TopMetal1", 756.76, 375.00],
  ["TopMetal1", 756.76, 525.00],
  ["TopMetal1", 756.76, 675.00],
  ["TopMetal1", 756.76, 825.00],
  ["TopMetal1", 756.76, 975.00],
  ["TopMetal1", 756.76, 1125.00],
  ["TopMetal1", 756.76, 1275.00],
  ["TopMetal1", 756.76, 1425.00],
  ["TopMetal1", 681.16, 75.00],
  ["TopMetal1", 681.16, 225.00],
  ["TopMetal1", 681.16, 375.00],
  ["TopMetal1", 681.16, 525.00],
  ["TopMetal1", 681.16, 675.00],
  ["TopMetal1", 681.16, 825.00],
  ["TopMetal1", 681.16, 975.00],
  ["TopMetal1", 681.16, 1125.00],
  ["TopMetal1", 681.16, 1275.00],
  ["TopMetal1", 681.16, 1425.00],
  ["TopMetal1", 605.56, 75.00],
  ["TopMetal1", 605.56, 225.00],
  ["TopMetal1", 605.56, 375.00],
  ["TopMetal1", 605.56, 525.00],
  ["TopMetal1", 605.56, 675.00],
  ["TopMetal1", 605.56, 825.00],
  ["TopMetal1", 605.56, 975.00],
  ["TopMetal1", 605.56, 1125.00],
  ["TopMetal1", 605.56, 1275.00],
  ["TopMetal1", 605.56, 1425.00],
  ["TopMetal1", 529.96, 75.00],
  ["TopMetal1", 529.96, 225.00],
  ["TopMetal1", 529.96, 375.00],
  ["TopMetal1", 529.96, 525.00],
  ["TopMetal1", 529.96, 675.00],
  ["TopMetal1", 529.96, 825.00],
  ["TopMetal1", 529.96, 975.00],
  ["TopMetal1", 529.96, 1125.00],
  ["TopMetal1", 529.96, 1275.00],
  ["TopMetal1", 529.96, 1425.00],
  ["TopMetal1", 454.36, 75.00],
  ["TopMetal1", 454.36, 225.00],
  ["TopMetal1", 454.36, 375.00],
  ["TopMetal1", 454.36, 525.00],
  ["TopMetal1", 454.36, 675.00],
  ["TopMetal1", 454.36, 825.00],
  ["TopMetal1", 454.36, 975.00],
  ["TopMetal1", 454.36, 1125.00],
  ["TopMetal1", 454.36, 1275.00],
  ["TopMetal1", 454.36, 1425.00],
  ["TopMetal1", 378.76, 75.00],
  ["TopMetal1", 378.76, 225.00],
  ["TopMetal1", 378.76, 375.00],
  ["TopMetal1", 378.76, 525.00],
  ["TopMetal1", 378.76, 675.00],
  ["TopMetal1", 378.76, 825.00],
  ["TopMetal1", 378.76, 975.00],
  ["TopMetal1", 378.76, 1125.00],
  ["TopMetal1", 378.76, 1275.00],
  ["TopMetal1", 378.76, 1425.00],
  ["TopMetal1", 303.16, 75.00],
  ["TopMetal1", 303.16, 225.00],
  ["TopMetal1", 303.16, 375.00],
  ["TopMetal1", 303.16, 525.00],
  ["TopMetal1", 303.16, 675.00],
  ["TopMetal1", 303.16, 825.00],
  ["TopMetal1", 303.16, 975.00],
  ["TopMetal1", 303.16, 1125.00],
  ["TopMetal1", 303.16, 1275.00],
  ["TopMetal1", 303.16, 1425.00],
  ["TopMetal1", 227.56, 75.00],
  ["TopMetal1", 227.56, 225.00],
  ["TopMetal1", 227.56, 375.00],
  ["TopMetal1", 227.56, 525.00],
  ["TopMetal1", 227.56, 675.00],
  ["TopMetal1", 227.56, 825.00],
  ["TopMetal1", 227.56, 975.00],
  ["TopMetal1", 227.56, 1125.00],
  ["TopMetal1", 227.56, 1275.00],
  ["TopMetal1", 227.56, 1425.00],
  ["TopMetal1", 151.96, 75.00],
  ["TopMetal1", 151.96, 225.00],
  ["TopMetal1", 151.96, 375.00],
  ["TopMetal1", 151.96, 525.00],
  ["TopMetal1", 151.96, 675.00],
  ["TopMetal1", 151.96, 825.00],
  ["TopMetal1", 151.96, 975.00],
  ["TopMetal1", 151.96, 1125.00],
  ["TopMetal1", 151.96, 1275.00],
  ["TopMetal1", 151.96, 1425.00],
  ["TopMetal1", 76.36, 75.00],
  ["TopMetal1", 76.36, 225.00],
  ["TopMetal1", 76.36, 375.00],
  ["TopMetal1", 76.36, 525.00],
  ["TopMetal1", 76.36, 675.00],
  ["TopMetal1", 76.36, 825.00],
  ["TopMetal1", 76.36, 975.00],
  ["TopMetal1", 76.36, 1125.00],
  ["TopMetal1", 76.36, 1275.00],
  ["TopMetal1", 76.36, 1425.00]
]
sources.VSS = [
  ["TopMetal1", 2533.36, 150.00],
  ["TopMetal1", 2533.36, 300.00],
  ["TopMetal1", 2533.36, 450.00],
  ["TopMetal1", 2533.36, 600.00],
  ["TopMetal1", 2533.36, 750.00],
  ["TopMetal1", 2533.36, 900.00],
  ["TopMetal1", 2533.36, 1050.00],
  ["TopMetal1", 2457.76, 150.00],
  ["TopMetal1", 2457.76, 300.00],
  ["TopMetal1", 2457.76, 450.00],
  ["TopMetal1", 2457.76, 600.00],
  ["TopMetal1", 2457.76, 750.00],
  ["TopMetal1", 2457.76, 900.00],
  ["TopMetal1", 2457.76, 1050.00],
  ["TopMetal1", 2382.16, 150.00],
  ["TopMetal1", 2382.16, 300.00],
  ["TopMetal1", 2382.16, 450.00],
  ["TopMetal1", 2382.16, 600.00],
  ["TopMetal1", 2382.16, 750.00],
  ["TopMetal1", 2382.16, 900.00],
  ["TopMetal1", 2382.16, 1050.00],
  ["TopMetal1", 2306.56, 150.00],
  ["TopMetal1", 2306.56, 300.00],
  ["TopMetal1", 2306.56, 450.00],
  ["TopMetal1", 2306.56, 600.00],
  ["TopMetal1", 2306.56, 750.00],
  ["TopMetal1", 2306.56, 900.00],
  ["TopMetal1", 2306.56, 1050.00],
  ["TopMetal1", 2230.96, 150.00],
  ["TopMetal1", 2230.96, 300.00],
  ["TopMetal1", 2230.96, 450.00],
  ["TopMetal1", 2230.96, 600.00],
  ["TopMetal1", 2230.96, 750.00],
  ["TopMetal1", 2230.96, 900.00],
  ["TopMetal1", 2230.96, 1050.00],
  ["TopMetal1", 2155.36, 150.00],
  ["TopMetal1", 2155.36, 300.00],
  ["TopMetal1", 2155.36, 450.00],
  ["TopMetal1", 2155.36, 600.00],
  ["TopMetal1", 2155.36, 750.00],
  ["TopMetal1", 2155.36, 900.00],
  ["TopMetal1", 2155.36, 1050.00],
  ["TopMetal1", 2079.76, 150.00],
  ["TopMetal1", 2079.76, 300.00],
  ["TopMetal1", 2079.76, 450.00],
  ["TopMetal1", 2079.76, 600.00],
  ["TopMetal1", 2079.76, 750.00],
  ["TopMetal1", 2079.76, 900.00],
  ["TopMetal1", 2079.76, 1050.00],
  ["TopMetal1", 2004.16, 150.00],
  ["TopMetal1", 2004.16, 300.00],
  ["TopMetal1", 2004.16, 450.00],
  ["TopMetal1", 2004.16, 600.00],
  ["TopMetal1", 2004.16, 750.00],
  ["TopMetal1", 2004.16, 900.00],
  ["TopMetal1", 2004.16, 1050.00],
  ["TopMetal1", 1928.56, 150.00],
  ["TopMetal1", 1928.56, 300.00],
  ["TopMetal1", 1928.56, 450.00],
  ["TopMetal1", 1928.56, 600.00],
  ["TopMetal1", 1928.56, 750.00],
  ["TopMetal1", 1928.56, 900.00],
  ["TopMetal1", 1928.56, 1050.00],
  ["TopMetal1", 1852.96, 150.00],
  ["TopMetal1", 1852.96, 300.00],
  ["TopMetal1", 1852.96, 450.00],
  ["TopMetal1", 1852.96, 600.00],
  ["TopMetal1", 1852.96, 750.00],
  ["TopMetal1", 1852.96, 900.00],
  ["TopMetal1", 1852.96, 1050.00],
  ["TopMetal1", 1777.36, 150.00],
  ["TopMetal1", 1777.36, 300.00],
  ["TopMetal1", 1777.36, 450.00],
  ["TopMetal1", 1777.36, 600.00],
  ["TopMetal1", 1777.36, 750.00],
  ["TopMetal1", 1777.36, 900.00],
  ["TopMetal1", 1777.36, 1050.00],
  ["TopMetal1", 1701.76, 150.00],
  ["TopMetal1", 1701.76, 300.00],
  ["TopMetal1", 1701.76, 450.00],
  ["TopMetal1", 1701.76, 600.00],
  ["TopMetal1", 1701.76, 750.00],
  ["TopMetal1", 1701.76, 900.00],
  ["TopMetal1", 1701.76, 1050.00],
  ["TopMetal1", 1626.16, 150.00],
  ["TopMetal1", 1626.16, 300.00],
  ["TopMetal1", 1626.16, 450.00],
  ["TopMetal1", 1626.16, 600.00],
  ["TopMetal1", 1626.16, 750.00],
  ["TopMetal1", 1626.16, 900.00],
  ["TopMetal1", 1626.16, 1050.00],
  ["TopMetal1", 1626.16, 1200.00],
  ["TopMetal1", 1626.16, 1350.00],
  ["TopMetal1", 1626.16, 1500.00],
  ["TopMetal1", 1550.56, 150.00],
  ["TopMetal1", 1550.56, 300.00],
  ["TopMetal1", 1550.56, 450.00],
  ["TopMetal1", 1550.56, 600.00],
  ["TopMetal1", 1550.56, 750.00],
  ["TopMetal1", 1550.56, 900.00],
  ["TopMetal1", 1550.56, 1050.00],
  ["TopMetal1", 1550.56, 1200.00],
  ["TopMetal1", 1550.56, 1350.00],
  ["TopMetal1", 1550.56, 1500.00],
  ["TopMetal1", 1474.96, 150.00],
  ["TopMetal1", 1474.96, 300.00],
  ["TopMetal1", 1474.96, 450.00],
  ["TopMetal1", 1474.96, 600.00],
  ["TopMetal1", 1474.96, 750.00],
  ["TopMetal1", 1474.96, 900.00],
  ["TopMetal1", 1474.96, 1050.00],
  ["TopMetal1", 1474.96, 1200.00],
  ["TopMetal1", 1474.96, 1350.00],
  ["TopMetal1", 1474.96, 1500.00],
  ["TopMetal1", 1399.36, 150.00],
  ["TopMetal1", 1399.36, 300.00],
  ["TopMetal1", 1399.36, 450.00],
  ["TopMetal1", 1399.36, 600.00],
  ["TopMetal1", 1399.36, 750.00],
  ["TopMetal1", 1399.36, 900.00],
  ["TopMetal1", 1399.36, 1050.00],
  ["TopMetal1", 1399.36, 1200.00],
  ["TopMetal1", 1399.36, 1350.00],
  ["TopMetal1", 1399.36, 1500.00],
  ["TopMetal1", 1323.76, 150.00],
  ["TopMetal1", 1323.76, 300.00],
  ["TopMetal1", 1323.76, 450.00],
  ["TopMetal1", 1323.76, 600.00],
  ["TopMetal1", 1323.76, 750.00],
  ["TopMetal1", 1323.76, 900.00],
  ["TopMetal1", 1323.76, 1050.00],
  ["TopMetal1", 1323.76, 1200.00],
  ["TopMetal1", 1323.76, 1350.00],
  ["TopMetal1", 1323.76, 1500.00],
  ["TopMetal1", 1248.16, 150.00],
  ["TopMetal1", 1248.16, 300.00],
  ["TopMetal1", 1248.16, 450.00],
  ["TopMetal1", 1248.16, 600.00],
  ["TopMetal1", 1248.16, 750.00],
  ["TopMetal1", 1248.16, 900.00],
  ["TopMetal1", 1248.16, 1050.00],
  ["TopMetal1", 1248.16, 1200.00],
  ["TopMetal1", 1248.16, 1350.00],
  ["TopMetal1", 1248.16, 1500.00],
  ["TopMetal1", 1172.56, 150.00],
  ["TopMetal1", 1172.56, 300.00],
  ["TopMetal1", 1172.56, 450.00],
  ["TopMetal1", 1172.56, 600.00],
  ["TopMetal1", 1172.56, 750.00],
  ["TopMetal1", 1172.56, 900.00],
  ["TopMetal1", 1172.56, 1050.00],
  ["TopMetal1", 1172.56, 1200.00],
  ["TopMetal1", 1172.56, 1350.00],
  ["TopMetal1", 1172.56, 1500.00],
  ["TopMetal1", 1096.96, 150.00],
  ["TopMetal1", 1096.96, 300.00],
  ["TopMetal1", 1096.96, 450.00],
  ["TopMetal1", 1096.96, 600.00],
  ["TopMetal1", 1096.96, 750.00],
  ["TopMetal1", 1096.96, 900.00],
  ["TopMetal1", 1096.96, 1050.00],
  ["TopMetal1", 1096.96, 1200.00],
  ["TopMetal1", 1096.96, 1350.00],
  ["TopMetal1", 1096.96, 1500.00],
  ["TopMetal1", 1021.36, 150.00],
  ["TopMetal1", 1021.36, 300.00],
  ["TopMetal1", 1021.36, 450.00],
  ["TopMetal1", 1021.36, 600.00],
  ["TopMetal1", 1021.36, 750.00],
  ["TopMetal1", 1021.36, 900.00],
  ["TopMetal1", 1021.36, 1050.00],
  ["TopMetal1", 1021.36, 1200.00],
  ["TopMetal1", 1021.36, 1350.00],
  ["TopMetal1", 1021.36, 1500.00],
  ["TopMetal1", 945.76, 150.00],
  ["TopMetal1", 945.76, 300.00],
  ["TopMetal1", 945.76, 450.00],
  ["TopMetal1", 945.76, 600.00],
  ["TopMetal1", 945.76, 750.00],
  ["TopMetal1", 945.76, 900.00],
  ["TopMetal1", 945.76, 1050.00],
  ["TopMetal1", 945.76, 1200.00],
  ["TopMetal1", 945.76, 1350.00],
  ["TopMetal1", 945.76, 1500.00],
  ["TopMetal1", 870.16, 150.00],
  ["TopMetal1", 870.16, 300.00],
  ["TopMetal1", 870.16, 450.00],
  ["TopMetal1", 870.16, 600.00],
  ["TopMetal1", 870.16, 750.00],
  ["TopMetal1", 870.16, 900.00],
  ["TopMetal1", 870.16, 1050.00],
  ["TopMetal1", 870.16, 1200.00],
  ["TopMetal1", 870.16, 1350.00],
  ["TopMetal1", 870.16, 1500.00],
  ["TopMetal1", 794.56, 150.00],
  ["TopMetal1", 794.56, 300.00],
  ["TopMetal1", 794.56, 450.00],
  ["TopMetal1", 794.56, 600.00],
  ["TopMetal1", 794.56, 750.00],
  ["TopMetal1", 794.56, 900.00],
  ["TopMetal1", 794.56, 1050.00],
  ["TopMetal1", 794.56, 1200.00],
  ["TopMetal1", 794.56, 1350.00],
  ["TopMetal1", 794.56, 1500.00],
  ["TopMetal1", 718.96, 150.00],
  ["TopMetal1", 718.96, 300.00],
  ["TopMetal1", 718.96, 450.00],
  ["TopMetal1", 718.96, 600.00],
  ["TopMetal1", 718.96, 750.00],
  ["TopMetal1", 718.96, 900.00],
  ["TopMetal1", 718.96, 1050.00],
  ["TopMetal1", 718.96, 1200.00],
  ["TopMetal1", 718.96, 1350.00],
  ["TopMetal1", 718.96, 1500.00],
  ["TopMetal1", 643.36, 150.00],
  ["TopMetal1", 643.36, 300.00],
  ["TopMetal1", 643.36, 450.00],
  ["TopMetal1", 643.36, 600.00],
  ["TopMetal1", 643.36, 750.00],
  ["TopMetal1", 643.36, 900.00],
  ["TopMetal1", 643.36, 1050.00],
  ["TopMetal1", 643.36, 1200.00],
  ["TopMetal1", 643.36, 1350.00],
  ["TopMetal1", 643.36, 1500.00],
  ["TopMetal1", 567.76, 150.00],
  ["TopMetal1", 567.76, 300.00],
  ["TopMetal1", 567.76, 450.00],
  ["TopMetal1", 567.76, 600.00],
  ["TopMetal1", 567.76, 750.00],
  ["TopMetal1", 567.76, 900.00],
  ["TopMetal1", 567.76, 1050.00],
  ["TopMetal1", 567.76, 1200.00],
  ["TopMetal1", 567.76, 1350.00],
  ["TopMetal1", 567.76, 1500.00],
  ["TopMetal1", 492.16, 150.00],
  ["TopMetal1", 492.16, 300.00],
  ["TopMetal1", 492.16, 450.00],
  ["TopMetal1", 492.16, 600.00],
  ["TopMetal1", 492.16, 750.00],
  ["TopMetal1", 492.16, 900.00],
  ["TopMetal1", 492.16, 1050.00],
  ["TopMetal1", 492.16, 1200.00],
  ["TopMetal1", 492.16, 1350.00],
  ["TopMetal1", 492.16, 1500.00],
  ["TopMetal1", 416.56, 150.00],
  ["TopMetal1", 416.56, 300.00],
  ["TopMetal1", 416.56, 450.00],
  ["TopMetal1", 416.56, 600.00],
  ["TopMetal1", 416.56, 750.00],
  ["TopMetal1", 416.56, 900.00],
  ["TopMetal1", 416.56, 1050.00],
  ["TopMetal1", 416.56, 1200.00],
  ["TopMetal1", 416.56, 1350.00],
  ["TopMetal1", 416.56, 1500.00],
  ["TopMetal1", 340.96, 150.00],
  ["TopMetal1", 340.96, 300.00],
  ["TopMetal1", 340.96, 450.00],
  ["TopMetal1", 340.96, 600.00],
  ["TopMetal1", 340.96, 750.00],
  ["TopMetal1", 340.96, 900.00],
  ["TopMetal1", 340.96, 1050.00],
  ["TopMetal1", 340.96, 1200.00],
  ["TopMetal1", 340.96, 1350.00],
  ["TopMetal1", 340.96, 1500.00],
  ["TopMetal1", 265.36, 150.00],
  ["TopMetal1", 265.36, 300.00],
  ["TopMetal1", 265.36, 450.00],
  ["TopMetal1", 265.36, 600.00],
  ["TopMetal1", 265.36, 750.00],
  ["TopMetal1", 265.36, 900.00],
  ["TopMetal1", 265.36, 1050.00],
  ["TopMetal1", 265.36, 1200.00],
  ["TopMetal1", 265.36, 1350.00],
  ["TopMetal1", 265.36, 1500.00],
  ["TopMetal1", 189.76, 150.00],
  ["TopMetal1", 189.76, 300.00],
  ["TopMetal1", 189.76, 450.00],
  ["TopMetal1", 189.76, 600.00],
  ["TopMetal1", 189.76, 750.00],
  ["TopMetal1", 189.76, 900.00],
  ["TopMetal1", 189.76, 1050.00],
  ["TopMetal1", 189.76, 1200.00],
  ["TopMetal1", 189.76, 1350.00],
  ["TopMetal1", 189.76, 1500.00],
  ["TopMetal1", 114.16, 150.00],
  ["TopMetal1", 114.16, 300.00],
  ["TopMetal1", 114.16, 450.00],
  ["TopMetal1", 114.16, 600.00],
  ["TopMetal1", 114.16, 750.00],
  ["TopMetal1", 114.16, 900.00],
  ["TopMetal1", 114.16, 1050.00],
  ["TopMetal1", 114.16, 1200.00],
  ["TopMetal1", 114.16, 1350.00],
  ["TopMetal1", 114.16, 1500.00],
  ["TopMetal1", 38.56, 150.00],
  ["TopMetal1", 38.56, 300.00],
  ["TopMetal1", 38.56, 450.00],
  ["TopMetal1", 38.56, 600.00],
  ["TopMetal1", 38.56, 750.00],
  ["TopMetal1", 38.56, 900.00],
  ["TopMetal1", 38.56, 1050.00],
  ["TopMetal1", 38.56, 1200.00],
  ["TopMetal1", 38.56, 1350.00],
  ["TopMetal1", 38.56, 1500.00]
]
