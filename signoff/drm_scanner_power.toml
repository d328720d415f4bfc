# Supply feed points of drm_scanner, written by flow/drm_scanner/power_sources.tcl from the power grid
[power]
sources.VDD = [
  ["TopMetal1", 2519.76, 75.00],
  ["TopMetal1", 2519.76, 225.00],
  ["TopMetal1", 2519.76, 375.00],
  ["TopMetal1", 2519.76, 525.00],
  ["TopMetal1", 2519.76, 675.00],
  ["TopMetal1", 2519.76, 825.00],
  ["TopMetal1", 2519.76, 975.00],
  ["TopMetal1", 2519.76, 1125.00],
  ["TopMetal1", 2406.36, 75.00],
  ["TopMetal1", 2406.36, 225.00],
  ["TopMetal1", 2406.36, 375.00],
  ["TopMetal1", 2406.36, 525.00],
  ["TopMetal1", 2406.36, 675.00],
  ["TopMetal1", 2406.36, 825.00],
  ["TopMetal1", 2406.36, 975.00],
  ["TopMetal1", 2406.36, 1125.00],
  ["TopMetal1", 2292.96, 75.00],
  ["TopMetal1", 2292.96, 225.00],
  ["TopMetal1", 2292.96, 375.00],
  ["TopMetal1", 2292.96, 525.00],
  ["TopMetal1", 2292.96, 675.00],
  ["TopMetal1", 2292.96, 825.00],
  ["TopMetal1", 2292.96, 975.00],
  ["TopMetal1", 2292.96, 1125.00],
  ["TopMetal1", 2179.56, 75.00],
  ["TopMetal1", 2179.56, 225.00],
  ["TopMetal1", 2179.56, 375.00],
  ["TopMetal1", 2179.56, 525.00],
  ["TopMetal1", 2179.56, 675.00],
  ["TopMetal1", 2179.56, 825.00],
  ["TopMetal1", 2179.56, 975.00],
  ["TopMetal1", 2179.56, 1125.00],
  ["TopMetal1", 2066.16, 75.00],
  ["TopMetal1", 2066.16, 225.00],
  ["TopMetal1", 2066.16, 375.00],
  ["TopMetal1", 2066.16, 525.00],
  ["TopMetal1", 2066.16, 675.00],
  ["TopMetal1", 2066.16, 825.00],
  ["TopMetal1", 2066.16, 975.00],
  ["TopMetal1", 2066.16, 1125.00],
  ["TopMetal1", 1952.76, 75.00],
  ["TopMetal1", 1952.76, 225.00],
  ["TopMetal1", 1952.76, 375.00],
  ["TopMetal1", 1952.76, 525.00],
  ["TopMetal1", 1952.76, 675.00],
  ["TopMetal1", 1952.76, 825.00],
  ["TopMetal1", 1952.76, 975.00],
  ["TopMetal1", 1952.76, 1125.00],
  ["TopMetal1", 1839.36, 75.00],
  ["TopMetal1", 1839.36, 225.00],
  ["TopMetal1", 1839.36, 375.00],
  ["TopMetal1", 1839.36, 525.00],
  ["TopMetal1", 1839.36, 675.00],
  ["TopMetal1", 1839.36, 825.00],
  ["TopMetal1", 1839.36, 975.00],
  ["TopMetal1", 1839.36, 1125.00],
  ["TopMetal1", 1725.96, 75.00],
  ["TopMetal1", 1725.96, 225.00],
  ["TopMetal1", 1725.96, 375.00],
  ["TopMetal1", 1725.96, 525.00],
  ["TopMetal1", 1725.96, 675.00],
  ["TopMetal1", 1725.96, 825.00],
  ["TopMetal1", 1725.96, 975.00],
  ["TopMetal1", 1725.96, 1125.00],
  ["TopMetal1", 1612.56, 75.00],
  ["TopMetal1", 1612.56, 225.00],
  ["TopMetal1", 1612.56, 375.00],
  ["TopMetal1", 1612.56, 525.00],
  ["TopMetal1", 1612.56, 675.00],
  ["TopMetal1", 1612.56, 825.00],
  ["TopMetal1", 1612.56, 975.00],
  ["TopMetal1", 1612.56, 1125.00],
  ["TopMetal1", 1612.56, 1275.00],
  ["TopMetal1", 1612.56, 1425.00],
  ["TopMetal1", 1612.56, 1575.00],
  ["TopMetal1", 1499.16, 75.00],
  ["TopMetal1", 1499.16, 225.00],
  ["TopMetal1", 1499.16, 375.00],
  ["TopMetal1", 1499.16, 525.00],
  ["TopMetal1", 1499.16, 675.00],
  ["TopMetal1", 1499.16, 825.00],
  ["TopMetal1", 1499.16, 975.00],
  ["TopMetal1", 1499.16, 1125.00],
  ["TopMetal1", 1499.16, 1275.00],
  ["TopMetal1", 1499.16, 1425.00],
  ["TopMetal1", 1499.16, 1575.00],
  ["TopMetal1", 1385.76, 75.00],
  ["TopMetal1", 1385.76, 225.00],
  ["TopMetal1", 1385.76, 375.00],
  ["TopMetal1", 1385.76, 525.00],
  ["TopMetal1", 1385.76, 675.00],
  ["TopMetal1", 1385.76, 825.00],
  ["TopMetal1", 1385.76, 975.00],
  ["TopMetal1", 1385.76, 1125.00],
  ["TopMetal1", 1385.76, 1275.00],
  ["TopMetal1", 1385.76, 1425.00],
  ["TopMetal1", 1385.76, 1575.00],
  ["TopMetal1", 1272.36, 75.00],
  ["TopMetal1", 1272.36, 225.00],
  ["TopMetal1", 1272.36, 375.00],
  ["TopMetal1", 1272.36, 525.00],
  ["TopMetal1", 1272.36, 675.00],
  ["TopMetal1", 1272.36, 825.00],
  ["TopMetal1", 1272.36, 975.00],
  ["TopMetal1", 1272.36, 1125.00],
  ["TopMetal1", 1272.36, 1275.00],
  ["TopMetal1", 1272.36, 1425.00],
  ["TopMetal1", 1272.36, 1575.00],
  ["TopMetal1", 1158.96, 75.00],
  ["TopMetal1", 1158.96, 225.00],
  ["TopMetal1", 1158.96, 375.00],
  ["TopMetal1", 1158.96, 525.00],
  ["TopMetal1", 1158.96, 675.00],
  ["TopMetal1", 1158.96, 825.00],
  ["TopMetal1", 1158.96, 975.00],
  ["TopMetal1", 1158.96, 1125.00],
  ["TopMetal1", 1158.96, 1275.00],
  ["TopMetal1", 1158.96, 1425.00],
  ["TopMetal1", 1158.96, 1575.00],
  ["TopMetal1", 1045.56, 75.00],
  ["TopMetal1", 1045.56, 225.00],
  ["TopMetal1", 1045.56, 375.00],
  ["TopMetal1", 1045.56, 525.00],
  ["TopMetal1", 1045.56, 675.00],
  ["TopMetal1", 1045.56, 825.00],
  ["TopMetal1", 1045.56, 975.00],
  ["TopMetal1", 1045.56, 1125.00],
  ["TopMetal1", 1045.56, 1275.00],
  ["TopMetal1", 1045.56, 1425.00],
  ["TopMetal1", 1045.56, 1575.00],
  ["TopMetal1", 932.16, 75.00],
  ["TopMetal1", 932.16, 225.00],
  ["TopMetal1", 932.16, 375.00],
  ["TopMetal1", 932.16, 525.00],
  ["TopMetal1", 932.16, 675.00],
  ["TopMetal1", 932.16, 825.00],
  ["TopMetal1", 932.16, 975.00],
  ["TopMetal1", 932.16, 1125.00],
  ["TopMetal1", 932.16, 1275.00],
  ["TopMetal1", 932.16, 1425.00],
  ["TopMetal1", 932.16, 1575.00],
  ["TopMetal1", 818.76, 75.00],
  ["TopMetal1", 818.76, 225.00],
  ["TopMetal1", 818.76, 375.00],
  ["TopMetal1", 818.76, 525.00],
  ["TopMetal1", 818.76, 675.00],
  ["TopMetal1", 818.76, 825.00],
  ["TopMetal1", 818.76, 975.00],
  ["TopMetal1", 818.76, 1125.00],
  ["TopMetal1", 818.76, 1275.00],
  ["TopMetal1", 818.76, 1425.00],
  ["TopMetal1", 818.76, 1575.00],
  ["TopMetal1", 705.36, 75.00],
  ["TopMetal1", 705.36, 225.00],
  ["TopMetal1", 705.36, 375.00],
  ["TopMetal1", 705.36, 525.00],
  ["TopMetal1", 705.36, 675.00],
  ["TopMetal1", 705.36, 825.00],
  ["TopMetal1", 705.36, 975.00],
  ["TopMetal1", 705.36, 1125.00],
  ["TopMetal1", 705.36, 1275.00],
  ["TopMetal1", 705.36, 1425.00],
  ["TopMetal1", 705.36, 1575.00],
  ["TopMetal1", 591.96, 75.00],
  ["TopMetal1", 591.96, 225.00],
  ["TopMetal1", 591.96, 375.00],
  ["TopMetal1", 591.96, 525.00],
  ["TopMetal1", 591.96, 675.00],
  ["TopMetal1", 591.96, 825.00],
  ["TopMetal1", 591.96, 975.00],
  ["TopMetal1", 591.96, 1125.00],
  ["TopMetal1", 591.96, 1275.00],
  ["TopMetal1", 591.96, 1425.00],
  ["TopMetal1", 591.96, 1575.00],
  ["TopMetal1", 478.56, 75.00],
  ["TopMetal1", 478.56, 225.00],
  ["TopMetal1", 478.56, 375.00],
  ["TopMetal1", 478.56, 525.00],
  ["TopMetal1", 478.56, 675.00],
  ["TopMetal1", 478.56, 825.00],
  ["TopMetal1", 478.56, 975.00],
  ["TopMetal1", 478.56, 1125.00],
  ["TopMetal1", 478.56, 1275.00],
  ["TopMetal1", 478.56, 1425.00],
  ["TopMetal1", 478.56, 1575.00],
  ["TopMetal1", 365.16, 75.00],
  ["TopMetal1", 365.16, 225.00],
  ["TopMetal1", 365.16, 375.00],
  ["TopMetal1", 365.16, 525.00],
  ["TopMetal1", 365.16, 675.00],
  ["TopMetal1", 365.16, 825.00],
  ["TopMetal1", 365.16, 975.00],
  ["TopMetal1", 365.16, 1125.00],
  ["TopMetal1", 365.16, 1275.00],
  ["TopMetal1", 365.16, 1425.00],
  ["TopMetal1", 365.16, 1575.00],
  ["TopMetal1", 251.76, 75.00],
  ["TopMetal1", 251.76, 225.00],
  ["TopMetal1", 251.76, 375.00],
  ["TopMetal1", 251.76, 525.00],
  ["TopMetal1", 251.76, 675.00],
  ["TopMetal1", 251.76, 825.00],
  ["TopMetal1", 251.76, 975.00],
  ["TopMetal1", 251.76, 1125.00],
  ["TopMetal1", 251.76, 1275.00],
  ["TopMetal1", 251.76, 1425.00],
  ["TopMetal1", 251.76, 1575.00],
  ["TopMetal1", 138.36, 75.00],
  ["TopMetal1", 138.36, 225.00],
  ["TopMetal1", 138.36, 375.00],
  ["TopMetal1", 138.36, 525.00],
  ["TopMetal1", 138.36, 675.00],
  ["TopMetal1", 138.36, 825.00],
  ["TopMetal1", 138.36, 975.00],
  ["TopMetal1", 138.36, 1125.00],
  ["TopMetal1", 138.36, 1275.00],
  ["TopMetal1", 138.36, 1425.00],
  ["TopMetal1", 138.36, 1575.00]
]
sources.VSS = [
  ["TopMetal1", 2463.06, 150.00],
  ["TopMetal1", 2463.06, 300.00],
  ["TopMetal1", 2463.06, 450.00],
  ["TopMetal1", 2463.06, 600.00],
  ["TopMetal1", 2463.06, 750.00],
  ["TopMetal1", 2463.06, 900.00],
  ["TopMetal1", 2463.06, 1050.00],
  ["TopMetal1", 2349.66, 150.00],
  ["TopMetal1", 2349.66, 300.00],
  ["TopMetal1", 2349.66, 450.00],
  ["TopMetal1", 2349.66, 600.00],
  ["TopMetal1", 2349.66, 750.00],
  ["TopMetal1", 2349.66, 900.00],
  ["TopMetal1", 2349.66, 1050.00],
  ["TopMetal1", 2236.26, 150.00],
  ["TopMetal1", 2236.26, 300.00],
  ["TopMetal1", 2236.26, 450.00],
  ["TopMetal1", 2236.26, 600.00],
  ["TopMetal1", 2236.26, 750.00],
  ["TopMetal1", 2236.26, 900.00],
  ["TopMetal1", 2236.26, 1050.00],
  ["TopMetal1", 2122.86, 150.00],
  ["TopMetal1", 2122.86, 300.00],
  ["TopMetal1", 2122.86, 450.00],
  ["TopMetal1", 2122.86, 600.00],
  ["TopMetal1", 2122.86, 750.00],
  ["TopMetal1", 2122.86, 900.00],
  ["TopMetal1", 2122.86, 1050.00],
  ["TopMetal1", 2009.46, 150.00],
  ["TopMetal1", 2009.46, 300.00],
  ["TopMetal1", 2009.46, 450.00],
  ["TopMetal1", 2009.46, 600.00],
  ["TopMetal1", 2009.46, 750.00],
  ["TopMetal1", 2009.46, 900.00],
  ["TopMetal1", 2009.46, 1050.00],
  ["TopMetal1", 1896.06, 150.00],
  ["TopMetal1", 1896.06, 300.00],
  ["TopMetal1", 1896.06, 450.00],
  ["TopMetal1", 1896.06, 600.00],
  ["TopMetal1", 1896.06, 750.00],
  ["TopMetal1", 1896.06, 900.00],
  ["TopMetal1", 1896.06, 1050.00],
  ["TopMetal1", 1782.66, 150.00],
  ["TopMetal1", 1782.66, 300.00],
  ["TopMetal1", 1782.66, 450.00],
  ["TopMetal1", 1782.66, 600.00],
  ["TopMetal1", 1782.66, 750.00],
  ["TopMetal1", 1782.66, 900.00],
  ["TopMetal1", 1782.66, 1050.00],
  ["TopMetal1", 1669.26, 150.00],
  ["TopMetal1", 1669.26, 300.00],
  ["TopMetal1", 1669.26, 450.00],
  ["TopMetal1", 1669.26, 600.00],
  ["TopMetal1", 1669.26, 750.00],
  ["TopMetal1", 1669.26, 900.00],
  ["TopMetal1", 1669.26, 1050.00],
  ["TopMetal1", 1669.26, 1200.00],
  ["TopMetal1", 1669.26, 1350.00],
  ["TopMetal1", 1669.26, 1500.00],
  ["TopMetal1", 1555.86, 150.00],
  ["TopMetal1", 1555.86, 300.00],
  ["TopMetal1", 1555.86, 450.00],
  ["TopMetal1", 1555.86, 600.00],
  ["TopMetal1", 1555.86, 750.00],
  ["TopMetal1", 1555.86, 900.00],
  ["TopMetal1", 1555.86, 1050.00],
  ["TopMetal1", 1555.86, 1200.00],
  ["TopMetal1", 1555.86, 1350.00],
  ["TopMetal1", 1555.86, 1500.00],
  ["TopMetal1", 1442.46, 150.00],
  ["TopMetal1", 1442.46, 300.00],
  ["TopMetal1", 1442.46, 450.00],
  ["TopMetal1", 1442.46, 600.00],
  ["TopMetal1", 1442.46, 750.00],
  ["TopMetal1", 1442.46, 900.00],
  ["TopMetal1", 1442.46, 1050.00],
  ["TopMetal1", 1442.46, 1200.00],
  ["TopMetal1", 1442.46, 1350.00],
  ["TopMetal1", 1442.46, 1500.00],
  ["TopMetal1", 1329.06, 150.00],
  ["TopMetal1", 1329.06, 300.00],
  ["TopMetal1", 1329.06, 450.00],
  ["TopMetal1", 1329.06, 600.00],
  ["TopMetal1", 1329.06, 750.00],
  ["TopMetal1", 1329.06, 900.00],
  ["TopMetal1", 1329.06, 1050.00],
  ["TopMetal1", 1329.06, 1200.00],
  ["TopMetal1", 1329.06, 1350.00],
  ["TopMetal1", 1329.06, 1500.00],
  ["TopMetal1", 1215.66, 150.00],
  ["TopMetal1", 1215.66, 300.00],
  ["TopMetal1", 1215.66, 450.00],
  ["TopMetal1", 1215.66, 600.00],
  ["TopMetal1", 1215.66, 750.00],
  ["TopMetal1", 1215.66, 900.00],
  ["TopMetal1", 1215.66, 1050.00],
  ["TopMetal1", 1215.66, 1200.00],
  ["TopMetal1", 1215.66, 1350.00],
  ["TopMetal1", 1215.66, 1500.00],
  ["TopMetal1", 1102.26, 150.00],
  ["TopMetal1", 1102.26, 300.00],
  ["TopMetal1", 1102.26, 450.00],
  ["TopMetal1", 1102.26, 600.00],
  ["TopMetal1", 1102.26, 750.00],
  ["TopMetal1", 1102.26, 900.00],
  ["TopMetal1", 1102.26, 1050.00],
  ["TopMetal1", 1102.26, 1200.00],
  ["TopMetal1", 1102.26, 1350.00],
  ["TopMetal1", 1102.26, 1500.00],
  ["TopMetal1", 988.86, 150.00],
  ["TopMetal1", 988.86, 300.00],
  ["TopMetal1", 988.86, 450.00],
  ["TopMetal1", 988.86, 600.00],
  ["TopMetal1", 988.86, 750.00],
  ["TopMetal1", 988.86, 900.00],
  ["TopMetal1", 988.86, 1050.00],
  ["TopMetal1", 988.86, 1200.00],
  ["TopMetal1", 988.86, 1350.00],
  ["TopMetal1", 988.86, 1500.00],
  ["TopMetal1", 875.46, 150.00],
  ["TopMetal1", 875.46, 300.00],
  ["TopMetal1", 875.46, 450.00],
  ["TopMetal1", 875.46, 600.00],
  ["TopMetal1", 875.46, 750.00],
  ["TopMetal1", 875.46, 900.00],
  ["TopMetal1", 875.46, 1050.00],
  ["TopMetal1", 875.46, 1200.00],
  ["TopMetal1", 875.46, 1350.00],
  ["TopMetal1", 875.46, 1500.00],
  ["TopMetal1", 762.06, 150.00],
  ["TopMetal1", 762.06, 300.00],
  ["TopMetal1", 762.06, 450.00],
  ["TopMetal1", 762.06, 600.00],
  ["TopMetal1", 762.06, 750.00],
  ["TopMetal1", 762.06, 900.00],
  ["TopMetal1", 762.06, 1050.00],
  ["TopMetal1", 762.06, 1200.00],
  ["TopMetal1", 762.06, 1350.00],
  ["TopMetal1", 762.06, 1500.00],
  ["TopMetal1", 648.66, 150.00],
  ["TopMetal1", 648.66, 300.00],
  ["TopMetal1", 648.66, 450.00],
  ["TopMetal1", 648.66, 600.00],
  ["TopMetal1", 648.66, 750.00],
  ["TopMetal1", 648.66, 900.00],
  ["TopMetal1", 648.66, 1050.00],
  ["TopMetal1", 648.66, 1200.00],
  ["TopMetal1", 648.66, 1350.00],
  ["TopMetal1", 648.66, 1500.00],
  ["TopMetal1", 535.26, 150.00],
  ["TopMetal1", 535.26, 300.00],
  ["TopMetal1", 535.26, 450.00],
  ["TopMetal1", 535.26, 600.00],
  ["TopMetal1", 535.26, 750.00],
  ["TopMetal1", 535.26, 900.00],
  ["TopMetal1", 535.26, 1050.00],
  ["TopMetal1", 535.26, 1200.00],
  ["TopMetal1", 535.26, 1350.00],
  ["TopMetal1", 535.26, 1500.00],
  ["TopMetal1", 421.86, 150.00],
  ["TopMetal1", 421.86, 300.00],
  ["TopMetal1", 421.86, 450.00],
  ["TopMetal1", 421.86, 600.00],
  ["TopMetal1", 421.86, 750.00],
  ["TopMetal1", 421.86, 900.00],
  ["TopMetal1", 421.86, 1050.00],
  ["TopMetal1", 421.86, 1200.00],
  ["TopMetal1", 421.86, 1350.00],
  ["TopMetal1", 421.86, 1500.00],
  ["TopMetal1", 308.46, 150.00],
  ["TopMetal1", 308.46, 300.00],
  ["TopMetal1", 308.46, 450.00],
  ["TopMetal1", 308.46, 600.00],
  ["TopMetal1", 308.46, 750.00],
  ["TopMetal1", 308.46, 900.00],
  ["TopMetal1", 308.46, 1050.00],
  ["TopMetal1", 308.46, 1200.00],
  ["TopMetal1", 308.46, 1350.00],
  ["TopMetal1", 308.46, 1500.00],
  ["TopMetal1", 195.06, 150.00],
  ["TopMetal1", 195.06, 300.00],
  ["TopMetal1", 195.06, 450.00],
  ["TopMetal1", 195.06, 600.00],
  ["TopMetal1", 195.06, 750.00],
  ["TopMetal1", 195.06, 900.00],
  ["TopMetal1", 195.06, 1050.00],
  ["TopMetal1", 195.06, 1200.00],
  ["TopMetal1", 195.06, 1350.00],
  ["TopMetal1", 195.06, 1500.00],
  ["TopMetal1", 81.66, 150.00],
  ["TopMetal1", 81.66, 300.00],
  ["TopMetal1", 81.66, 450.00],
  ["TopMetal1", 81.66, 600.00],
  ["TopMetal1", 81.66, 750.00],
  ["TopMetal1", 81.66, 900.00],
  ["TopMetal1", 81.66, 1050.00],
  ["TopMetal1", 81.66, 1200.00],
  ["TopMetal1", 81.66, 1350.00],
  ["TopMetal1", 81.66, 1500.00]
]
