# Supply feed points, written by scripts/power_sources.tcl from the top's final database
# The chip feeds the met5 strap ends on the east edge and the met4 strap ends on the north and south edges.
[power]
sources.VDD = [
  ["met5", 2742.760, 1776.500],
  ["met5", 2742.760, 1735.700],
  ["met5", 2742.760, 1694.900],
  ["met5", 2742.760, 1654.100],
  ["met5", 2742.760, 1613.300],
  ["met5", 2742.760, 1572.500],
  ["met5", 2742.760, 1531.700],
  ["met5", 2742.760, 1490.900],
  ["met5", 2742.760, 1450.100],
  ["met5", 2742.760, 1409.300],
  ["met5", 2742.760, 1368.500],
  ["met5", 2742.760, 1327.700],
  ["met5", 2742.760, 1286.900],
  ["met5", 2742.760, 1246.100],
  ["met5", 2742.760, 1205.300],
  ["met5", 2742.760, 1164.500],
  ["met5", 2742.760, 1123.700],
  ["met5", 2742.760, 1082.900],
  ["met5", 2742.760, 1042.100],
  ["met5", 2742.760, 1001.300],
  ["met5", 2742.760, 960.500],
  ["met5", 2742.760, 919.700],
  ["met5", 2742.760, 878.900],
  ["met5", 2742.760, 838.100],
  ["met5", 2742.760, 797.300],
  ["met5", 2742.760, 756.500],
  ["met5", 2742.760, 715.700],
  ["met5", 2742.760, 674.900],
  ["met5", 2742.760, 634.100],
  ["met5", 2742.760, 593.300],
  ["met5", 2742.760, 552.500],
  ["met5", 2742.760, 511.700],
  ["met5", 2742.760, 470.900],
  ["met5", 2742.760, 430.100],
  ["met5", 2742.760, 389.300],
  ["met5", 2742.760, 348.500],
  ["met5", 2742.760, 307.700],
  ["met5", 2742.760, 266.900],
  ["met5", 2742.760, 226.100],
  ["met5", 2742.760, 185.300],
  ["met5", 2742.760, 144.500],
  ["met5", 2742.760, 103.700],
  ["met5", 2742.760, 62.900],
  ["met5", 2742.760, 22.100],
  ["met4", 2725.500, 1791.920],
  ["met4", 2725.500, 8.720],
  ["met4", 2670.300, 1791.920],
  ["met4", 2670.300, 8.720],
  ["met4", 2615.100, 1791.920],
  ["met4", 2615.100, 8.720],
  ["met4", 2559.900, 1791.920],
  ["met4", 2559.900, 8.720],
  ["met4", 2504.700, 1791.920],
  ["met4", 2504.700, 8.720],
  ["met4", 2449.500, 1791.920],
  ["met4", 2449.500, 8.720],
  ["met4", 2394.300, 1791.920],
  ["met4", 2394.300, 8.720],
  ["met4", 2339.100, 1791.920],
  ["met4", 2339.100, 8.720],
  ["met4", 2283.900, 1791.920],
  ["met4", 2283.900, 8.720],
  ["met4", 2228.700, 1791.920],
  ["met4", 2228.700, 8.720],
  ["met4", 2173.500, 1791.920],
  ["met4", 2173.500, 8.720],
  ["met4", 2118.300, 1791.920],
  ["met4", 2118.300, 8.720],
  ["met4", 2063.100, 1791.920],
  ["met4", 2063.100, 8.720],
  ["met4", 2007.900, 1791.920],
  ["met4", 2007.900, 8.720],
  ["met4", 1952.700, 1791.920],
  ["met4", 1952.700, 8.720],
  ["met4", 1897.500, 1791.920],
  ["met4", 1897.500, 8.720],
  ["met4", 1842.300, 1791.920],
  ["met4", 1842.300, 8.720],
  ["met4", 1787.100, 1791.920],
  ["met4", 1787.100, 8.720],
  ["met4", 1731.900, 1791.920],
  ["met4", 1731.900, 8.720],
  ["met4", 1676.700, 1791.920],
  ["met4", 1676.700, 8.720],
  ["met4", 1621.500, 1791.920],
  ["met4", 1621.500, 8.720],
  ["met4", 1566.300, 1791.920],
  ["met4", 1566.300, 8.720],
  ["met4", 1511.100, 1791.920],
  ["met4", 1511.100, 8.720],
  ["met4", 1455.900, 1791.920],
  ["met4", 1455.900, 8.720],
  ["met4", 1400.700, 1791.920],
  ["met4", 1400.700, 8.720],
  ["met4", 1345.500, 1791.920],
  ["met4", 1345.500, 8.720],
  ["met4", 1290.300, 1791.920],
  ["met4", 1290.300, 8.720],
  ["met4", 1235.100, 1791.920],
  ["met4", 1235.100, 8.720],
  ["met4", 1179.900, 1791.920],
  ["met4", 1179.900, 8.720],
  ["met4", 1124.700, 1791.920],
  ["met4", 1124.700, 8.720],
  ["met4", 1069.500, 1791.920],
  ["met4", 1069.500, 8.720],
  ["met4", 1014.300, 1791.920],
  ["met4", 1014.300, 8.720],
  ["met4", 959.100, 1791.920],
  ["met4", 959.100, 8.720],
  ["met4", 903.900, 1791.920],
  ["met4", 903.900, 8.720],
  ["met4", 848.700, 1791.920],
  ["met4", 848.700, 8.720],
  ["met4", 793.500, 1791.920],
  ["met4", 793.500, 8.720],
  ["met4", 738.300, 1791.920],
  ["met4", 738.300, 8.720],
  ["met4", 683.100, 1791.920],
  ["met4", 683.100, 8.720],
  ["met4", 627.900, 1791.920],
  ["met4", 627.900, 8.720],
  ["met4", 572.700, 1791.920],
  ["met4", 572.700, 8.720],
  ["met4", 517.500, 1791.920],
  ["met4", 517.500, 8.720],
  ["met4", 462.300, 1791.920],
  ["met4", 462.300, 8.720],
  ["met4", 407.100, 1791.920],
  ["met4", 407.100, 8.720],
  ["met4", 351.900, 1791.920],
  ["met4", 351.900, 8.720],
  ["met4", 296.700, 1791.920],
  ["met4", 296.700, 8.720],
  ["met4", 241.500, 1791.920],
  ["met4", 241.500, 8.720],
  ["met4", 186.300, 1791.920],
  ["met4", 186.300, 8.720],
  ["met4", 131.100, 1791.920],
  ["met4", 131.100, 8.720],
  ["met4", 75.900, 1791.920],
  ["met4", 75.900, 8.720],
  ["met4", 20.700, 1791.920],
  ["met4", 20.700, 8.720],
]
sources.VSS = [
  ["met5", 2742.760, 1756.100],
  ["met5", 2742.760, 1715.300],
  ["met5", 2742.760, 1674.500],
  ["met5", 2742.760, 1633.700],
  ["met5", 2742.760, 1592.900],
  ["met5", 2742.760, 1552.100],
  ["met5", 2742.760, 1511.300],
  ["met5", 2742.760, 1470.500],
  ["met5", 2742.760, 1429.700],
  ["met5", 2742.760, 1388.900],
  ["met5", 2742.760, 1348.100],
  ["met5", 2742.760, 1307.300],
  ["met5", 2742.760, 1266.500],
  ["met5", 2742.760, 1225.700],
  ["met5", 2742.760, 1184.900],
  ["met5", 2742.760, 1144.100],
  ["met5", 2742.760, 1103.300],
  ["met5", 2742.760, 1062.500],
  ["met5", 2742.760, 1021.700],
  ["met5", 2742.760, 980.900],
  ["met5", 2742.760, 940.100],
  ["met5", 2742.760, 899.300],
  ["met5", 2742.760, 858.500],
  ["met5", 2742.760, 817.700],
  ["met5", 2742.760, 776.900],
  ["met5", 2742.760, 736.100],
  ["met5", 2742.760, 695.300],
  ["met5", 2742.760, 654.500],
  ["met5", 2742.760, 613.700],
  ["met5", 2742.760, 572.900],
  ["met5", 2742.760, 532.100],
  ["met5", 2742.760, 491.300],
  ["met5", 2742.760, 450.500],
  ["met5", 2742.760, 409.700],
  ["met5", 2742.760, 368.900],
  ["met5", 2742.760, 328.100],
  ["met5", 2742.760, 287.300],
  ["met5", 2742.760, 246.500],
  ["met5", 2742.760, 205.700],
  ["met5", 2742.760, 164.900],
  ["met5", 2742.760, 124.100],
  ["met5", 2742.760, 83.300],
  ["met5", 2742.760, 42.500],
  ["met4", 2739.300, 1789.200],
  ["met4", 2739.300, 6.000],
  ["met4", 2684.100, 1789.200],
  ["met4", 2684.100, 6.000],
  ["met4", 2628.900, 1789.200],
  ["met4", 2628.900, 6.000],
  ["met4", 2573.700, 1789.200],
  ["met4", 2573.700, 6.000],
  ["met4", 2518.500, 1789.200],
  ["met4", 2518.500, 6.000],
  ["met4", 2463.300, 1789.200],
  ["met4", 2463.300, 6.000],
  ["met4", 2408.100, 1789.200],
  ["met4", 2408.100, 6.000],
  ["met4", 2352.900, 1789.200],
  ["met4", 2352.900, 6.000],
  ["met4", 2297.700, 1789.200],
  ["met4", 2297.700, 6.000],
  ["met4", 2242.500, 1789.200],
  ["met4", 2242.500, 6.000],
  ["met4", 2187.300, 1789.200],
  ["met4", 2187.300, 6.000],
  ["met4", 2170.740, 1789.200],
  ["met4", 2170.740, 6.000],
  ["met4", 2136.700, 1789.200],
  ["met4", 2136.700, 6.000],
  ["met4", 2132.100, 1789.200],
  ["met4", 2132.100, 6.000],
  ["met4", 2076.900, 1789.200],
  ["met4", 2076.900, 6.000],
  ["met4", 2021.700, 1789.200],
  ["met4", 2021.700, 6.000],
  ["met4", 1966.500, 1789.200],
  ["met4", 1966.500, 6.000],
  ["met4", 1911.300, 1789.200],
  ["met4", 1911.300, 6.000],
  ["met4", 1856.100, 1789.200],
  ["met4", 1856.100, 6.000],
  ["met4", 1800.900, 1789.200],
  ["met4", 1800.900, 6.000],
  ["met4", 1745.700, 1789.200],
  ["met4", 1745.700, 6.000],
  ["met4", 1690.500, 1789.200],
  ["met4", 1690.500, 6.000],
  ["met4", 1635.300, 1789.200],
  ["met4", 1635.300, 6.000],
  ["met4", 1580.100, 1789.200],
  ["met4", 1580.100, 6.000],
  ["met4", 1524.900, 1789.200],
  ["met4", 1524.900, 6.000],
  ["met4", 1469.700, 1789.200],
  ["met4", 1469.700, 6.000],
  ["met4", 1414.500, 1789.200],
  ["met4", 1414.500, 6.000],
  ["met4", 1359.300, 1789.200],
  ["met4", 1359.300, 6.000],
  ["met4", 1304.100, 1789.200],
  ["met4", 1304.100, 6.000],
  ["met4", 1248.900, 1789.200],
  ["met4", 1248.900, 6.000],
  ["met4", 1193.700, 1789.200],
  ["met4", 1193.700, 6.000],
  ["met4", 1138.500, 1789.200],
  ["met4", 1138.500, 6.000],
  ["met4", 1132.060, 1789.200],
  ["met4", 1097.100, 1789.200],
  ["met4", 1097.100, 6.000],
  ["met4", 1083.300, 1789.200],
  ["met4", 1083.300, 6.000],
  ["met4", 1028.100, 1789.200],
  ["met4", 1028.100, 6.000],
  ["met4", 972.900, 1789.200],
  ["met4", 972.900, 6.000],
  ["met4", 917.700, 1789.200],
  ["met4", 917.700, 6.000],
  ["met4", 862.500, 1789.200],
  ["met4", 862.500, 6.000],
  ["met4", 807.300, 1789.200],
  ["met4", 807.300, 6.000],
  ["met4", 752.100, 1789.200],
  ["met4", 752.100, 6.000],
  ["met4", 696.900, 1789.200],
  ["met4", 696.900, 6.000],
  ["met4", 641.700, 1789.200],
  ["met4", 641.700, 6.000],
  ["met4", 586.500, 1789.200],
  ["met4", 586.500, 6.000],
  ["met4", 531.300, 1789.200],
  ["met4", 531.300, 6.000],
  ["met4", 476.100, 1789.200],
  ["met4", 476.100, 6.000],
  ["met4", 420.900, 1789.200],
  ["met4", 420.900, 6.000],
  ["met4", 365.700, 1789.200],
  ["met4", 365.700, 6.000],
  ["met4", 310.500, 1789.200],
  ["met4", 310.500, 6.000],
  ["met4", 255.300, 1789.200],
  ["met4", 255.300, 6.000],
  ["met4", 200.100, 1789.200],
  ["met4", 200.100, 6.000],
  ["met4", 144.900, 1789.200],
  ["met4", 144.900, 6.000],
  ["met4", 89.700, 1789.200],
  ["met4", 89.700, 6.000],
  ["met4", 34.500, 1789.200],
  ["met4", 34.500, 6.000],
]
