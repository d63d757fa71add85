# Supply feed points, written by scripts/power_sources.tcl from the top's final database
# The chip feeds the met5 strap ends on the east edge and the met4 strap ends on the north and south edges.
[power]
sources.VDD = [
  ["met5", 2742.760, 1773.100],
  ["met5", 2742.760, 1732.300],
  ["met5", 2742.760, 1691.500],
  ["met5", 2742.760, 1650.700],
  ["met5", 2742.760, 1609.900],
  ["met5", 2742.760, 1569.100],
  ["met5", 2742.760, 1528.300],
  ["met5", 2742.760, 1487.500],
  ["met5", 2742.760, 1446.700],
  ["met5", 2742.760, 1405.900],
  ["met5", 2742.760, 1365.100],
  ["met5", 2742.760, 1324.300],
  ["met5", 2742.760, 1283.500],
  ["met5", 2742.760, 1242.700],
  ["met5", 2742.760, 1201.900],
  ["met5", 2742.760, 1161.100],
  ["met5", 2742.760, 1120.300],
  ["met5", 2742.760, 1079.500],
  ["met5", 2742.760, 1038.700],
  ["met5", 2742.760, 997.900],
  ["met5", 2742.760, 957.100],
  ["met5", 2742.760, 916.300],
  ["met5", 2742.760, 875.500],
  ["met5", 2742.760, 834.700],
  ["met5", 2742.760, 793.900],
  ["met5", 2742.760, 753.100],
  ["met5", 2742.760, 712.300],
  ["met5", 2742.760, 671.500],
  ["met5", 2742.760, 630.700],
  ["met5", 2742.760, 589.900],
  ["met5", 2742.760, 549.100],
  ["met5", 2742.760, 508.300],
  ["met5", 2742.760, 467.500],
  ["met5", 2742.760, 426.700],
  ["met5", 2742.760, 385.900],
  ["met5", 2742.760, 345.100],
  ["met5", 2742.760, 304.300],
  ["met5", 2742.760, 263.500],
  ["met5", 2742.760, 222.700],
  ["met5", 2742.760, 181.900],
  ["met5", 2742.760, 141.100],
  ["met5", 2742.760, 100.300],
  ["met5", 2742.760, 59.500],
  ["met5", 2742.760, 18.700],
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
  ["met5", 2742.760, 1752.700],
  ["met5", 2742.760, 1711.900],
  ["met5", 2742.760, 1671.100],
  ["met5", 2742.760, 1630.300],
  ["met5", 2742.760, 1589.500],
  ["met5", 2742.760, 1548.700],
  ["met5", 2742.760, 1507.900],
  ["met5", 2742.760, 1467.100],
  ["met5", 2742.760, 1426.300],
  ["met5", 2742.760, 1385.500],
  ["met5", 2742.760, 1344.700],
  ["met5", 2742.760, 1303.900],
  ["met5", 2742.760, 1263.100],
  ["met5", 2742.760, 1222.300],
  ["met5", 2742.760, 1181.500],
  ["met5", 2742.760, 1140.700],
  ["met5", 2742.760, 1099.900],
  ["met5", 2742.760, 1059.100],
  ["met5", 2742.760, 1018.300],
  ["met5", 2742.760, 977.500],
  ["met5", 2742.760, 936.700],
  ["met5", 2742.760, 895.900],
  ["met5", 2742.760, 855.100],
  ["met5", 2742.760, 814.300],
  ["met5", 2742.760, 773.500],
  ["met5", 2742.760, 732.700],
  ["met5", 2742.760, 691.900],
  ["met5", 2742.760, 651.100],
  ["met5", 2742.760, 610.300],
  ["met5", 2742.760, 569.500],
  ["met5", 2742.760, 528.700],
  ["met5", 2742.760, 487.900],
  ["met5", 2742.760, 447.100],
  ["met5", 2742.760, 406.300],
  ["met5", 2742.760, 365.500],
  ["met5", 2742.760, 324.700],
  ["met5", 2742.760, 283.900],
  ["met5", 2742.760, 243.100],
  ["met5", 2742.760, 202.300],
  ["met5", 2742.760, 161.500],
  ["met5", 2742.760, 120.700],
  ["met5", 2742.760, 79.900],
  ["met5", 2742.760, 39.100],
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
