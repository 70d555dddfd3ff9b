# ==============================================================================
# ssb_search.sources.toml  -  supply feed points, written by flow/power_grid.tcl
# ==============================================================================

# The chip's straps meet the block at the end of every met4 strap on the
# north and south edges and of every met5 strap on the west and east edges.
[power]
sources.VDD = [
  ["met4", 1420.940, 0.800],
  ["met4", 1420.940, 1590.400],
  ["met4", 1448.080, 0.800],
  ["met4", 1448.080, 1590.400],
  ["met4", 1475.220, 0.800],
  ["met4", 1475.220, 1590.400],
  ["met4", 1502.360, 0.800],
  ["met4", 1502.360, 1590.400],
  ["met4", 1529.500, 0.800],
  ["met4", 1529.500, 1590.400],
  ["met4", 1556.640, 0.800],
  ["met4", 1556.640, 1590.400],
  ["met4", 1583.780, 0.800],
  ["met4", 1583.780, 1590.400],
  ["met4", 1610.920, 0.800],
  ["met4", 1610.920, 1590.400],
  ["met4", 1638.060, 0.800],
  ["met4", 1638.060, 1590.400],
  ["met4", 1665.200, 0.800],
  ["met4", 1665.200, 1590.400],
  ["met4", 1692.340, 0.800],
  ["met4", 1692.340, 1590.400],
  ["met4", 1719.480, 0.800],
  ["met4", 1719.480, 1590.400],
  ["met4", 1746.620, 0.800],
  ["met4", 1746.620, 1590.400],
  ["met4", 1773.760, 0.800],
  ["met4", 1773.760, 1590.400],
  ["met4", 1800.900, 0.800],
  ["met4", 1800.900, 1590.400],
  ["met4", 1828.040, 0.800],
  ["met4", 1828.040, 1590.400],
  ["met4", 1855.180, 0.800],
  ["met4", 1855.180, 1590.400],
  ["met4", 1882.320, 0.800],
  ["met4", 1882.320, 1590.400],
  ["met4", 1909.460, 0.800],
  ["met4", 1909.460, 1590.400],
  ["met4", 1936.600, 0.800],
  ["met4", 1936.600, 1590.400],
  ["met4", 1963.740, 0.800],
  ["met4", 1963.740, 1590.400],
  ["met4", 1990.880, 0.800],
  ["met4", 1990.880, 1590.400],
  ["met4", 2018.020, 0.800],
  ["met4", 2018.020, 1590.400],
  ["met4", 2045.160, 0.800],
  ["met4", 2045.160, 1590.400],
  ["met4", 2072.300, 0.800],
  ["met4", 2072.300, 1590.400],
  ["met4", 2099.440, 0.800],
  ["met4", 2099.440, 1590.400],
  ["met4", 2126.580, 0.800],
  ["met4", 2126.580, 1590.400],
  ["met4", 2153.720, 0.800],
  ["met4", 2153.720, 1590.400],
  ["met4", 2180.860, 0.800],
  ["met4", 2180.860, 1590.400],
  ["met4", 2208.000, 0.800],
  ["met4", 2208.000, 1590.400],
  ["met4", 2235.140, 0.800],
  ["met4", 2235.140, 1590.400],
  ["met4", 2262.280, 0.800],
  ["met4", 2262.280, 1590.400],
  ["met4", 2289.420, 0.800],
  ["met4", 2289.420, 1590.400],
  ["met4", 2316.560, 0.800],
  ["met4", 2316.560, 1590.400],
  ["met4", 2343.700, 0.800],
  ["met4", 2343.700, 1590.400],
  ["met5", 0.800, 1017.280],
  ["met5", 0.800, 1044.480],
  ["met5", 0.800, 1071.680],
  ["met5", 0.800, 1098.880],
  ["met5", 0.800, 1126.080],
  ["met5", 0.800, 1153.280],
  ["met5", 0.800, 1180.480],
  ["met5", 0.800, 119.680],
  ["met5", 0.800, 1207.680],
  ["met5", 0.800, 1234.880],
  ["met5", 0.800, 1262.080],
  ["met5", 0.800, 1289.280],
  ["met5", 0.800, 1316.480],
  ["met5", 0.800, 1343.680],
  ["met5", 0.800, 1370.880],
  ["met5", 0.800, 1398.080],
  ["met5", 0.800, 1425.280],
  ["met5", 0.800, 1452.480],
  ["met5", 0.800, 146.880],
  ["met5", 0.800, 1479.680],
  ["met5", 0.800, 1506.880],
  ["met5", 0.800, 1534.080],
  ["met5", 0.800, 1561.280],
  ["met5", 0.800, 174.080],
  ["met5", 0.800, 201.280],
  ["met5", 0.800, 228.480],
  ["met5", 0.800, 255.680],
  ["met5", 0.800, 282.880],
  ["met5", 0.800, 310.080],
  ["met5", 0.800, 337.280],
  ["met5", 0.800, 364.480],
  ["met5", 0.800, 38.080],
  ["met5", 0.800, 391.680],
  ["met5", 0.800, 418.880],
  ["met5", 0.800, 446.080],
  ["met5", 0.800, 473.280],
  ["met5", 0.800, 500.480],
  ["met5", 0.800, 527.680],
  ["met5", 0.800, 554.880],
  ["met5", 0.800, 582.080],
  ["met5", 0.800, 609.280],
  ["met5", 0.800, 636.480],
  ["met5", 0.800, 65.280],
  ["met5", 0.800, 663.680],
  ["met5", 0.800, 690.880],
  ["met5", 0.800, 718.080],
  ["met5", 0.800, 745.280],
  ["met5", 0.800, 772.480],
  ["met5", 0.800, 799.680],
  ["met5", 0.800, 826.880],
  ["met5", 0.800, 854.080],
  ["met5", 0.800, 881.280],
  ["met5", 0.800, 908.480],
  ["met5", 0.800, 92.480],
  ["met5", 0.800, 935.680],
  ["met5", 0.800, 962.880],
  ["met5", 0.800, 990.080],
  ["met5", 2374.180, 1017.280],
  ["met5", 2374.180, 1044.480],
  ["met5", 2374.180, 1071.680],
  ["met5", 2374.180, 1098.880],
  ["met5", 2374.180, 1126.080],
  ["met5", 2374.180, 1153.280],
  ["met5", 2374.180, 1180.480],
  ["met5", 2374.180, 119.680],
  ["met5", 2374.180, 1207.680],
  ["met5", 2374.180, 1234.880],
  ["met5", 2374.180, 1262.080],
  ["met5", 2374.180, 1289.280],
  ["met5", 2374.180, 1316.480],
  ["met5", 2374.180, 1343.680],
  ["met5", 2374.180, 1370.880],
  ["met5", 2374.180, 1398.080],
  ["met5", 2374.180, 1425.280],
  ["met5", 2374.180, 1452.480],
  ["met5", 2374.180, 146.880],
  ["met5", 2374.180, 1479.680],
  ["met5", 2374.180, 1506.880],
  ["met5", 2374.180, 1534.080],
  ["met5", 2374.180, 1561.280],
  ["met5", 2374.180, 174.080],
  ["met5", 2374.180, 201.280],
  ["met5", 2374.180, 228.480],
  ["met5", 2374.180, 255.680],
  ["met5", 2374.180, 282.880],
  ["met5", 2374.180, 310.080],
  ["met5", 2374.180, 337.280],
  ["met5", 2374.180, 364.480],
  ["met5", 2374.180, 38.080],
  ["met5", 2374.180, 391.680],
  ["met5", 2374.180, 418.880],
  ["met5", 2374.180, 446.080],
  ["met5", 2374.180, 473.280],
  ["met5", 2374.180, 500.480],
  ["met5", 2374.180, 527.680],
  ["met5", 2374.180, 554.880],
  ["met5", 2374.180, 582.080],
  ["met5", 2374.180, 609.280],
  ["met5", 2374.180, 636.480],
  ["met5", 2374.180, 65.280],
  ["met5", 2374.180, 663.680],
  ["met5", 2374.180, 690.880],
  ["met5", 2374.180, 718.080],
  ["met5", 2374.180, 745.280],
  ["met5", 2374.180, 772.480],
  ["met5", 2374.180, 799.680],
  ["met5", 2374.180, 826.880],
  ["met5", 2374.180, 854.080],
  ["met5", 2374.180, 881.280],
  ["met5", 2374.180, 908.480],
  ["met5", 2374.180, 92.480],
  ["met5", 2374.180, 935.680],
  ["met5", 2374.180, 962.880],
  ["met5", 2374.180, 990.080],
]
sources.VSS = [
  ["met4", 1407.370, 0.800],
  ["met4", 1407.370, 1590.400],
  ["met4", 1434.510, 0.800],
  ["met4", 1434.510, 1590.400],
  ["met4", 1461.650, 0.800],
  ["met4", 1461.650, 1590.400],
  ["met4", 1488.790, 0.800],
  ["met4", 1488.790, 1590.400],
  ["met4", 1515.930, 0.800],
  ["met4", 1515.930, 1590.400],
  ["met4", 1543.070, 0.800],
  ["met4", 1543.070, 1590.400],
  ["met4", 1570.210, 0.800],
  ["met4", 1570.210, 1590.400],
  ["met4", 1597.350, 0.800],
  ["met4", 1597.350, 1590.400],
  ["met4", 1624.490, 0.800],
  ["met4", 1624.490, 1590.400],
  ["met4", 1651.630, 0.800],
  ["met4", 1651.630, 1590.400],
  ["met4", 1678.770, 0.800],
  ["met4", 1678.770, 1590.400],
  ["met4", 1705.910, 0.800],
  ["met4", 1705.910, 1590.400],
  ["met4", 1733.050, 0.800],
  ["met4", 1733.050, 1590.400],
  ["met4", 1760.190, 0.800],
  ["met4", 1760.190, 1590.400],
  ["met4", 1787.330, 0.800],
  ["met4", 1787.330, 1590.400],
  ["met4", 1814.470, 0.800],
  ["met4", 1814.470, 1590.400],
  ["met4", 1841.610, 0.800],
  ["met4", 1841.610, 1590.400],
  ["met4", 1868.750, 0.800],
  ["met4", 1868.750, 1590.400],
  ["met4", 1895.890, 0.800],
  ["met4", 1895.890, 1590.400],
  ["met4", 1923.030, 0.800],
  ["met4", 1923.030, 1590.400],
  ["met4", 1950.170, 0.800],
  ["met4", 1950.170, 1590.400],
  ["met4", 1977.310, 0.800],
  ["met4", 1977.310, 1590.400],
  ["met4", 2004.450, 0.800],
  ["met4", 2004.450, 1590.400],
  ["met4", 2031.590, 0.800],
  ["met4", 2031.590, 1590.400],
  ["met4", 2058.730, 0.800],
  ["met4", 2058.730, 1590.400],
  ["met4", 2085.870, 0.800],
  ["met4", 2085.870, 1590.400],
  ["met4", 2113.010, 0.800],
  ["met4", 2113.010, 1590.400],
  ["met4", 2140.150, 0.800],
  ["met4", 2140.150, 1590.400],
  ["met4", 2167.290, 0.800],
  ["met4", 2167.290, 1590.400],
  ["met4", 2194.430, 0.800],
  ["met4", 2194.430, 1590.400],
  ["met4", 2221.570, 0.800],
  ["met4", 2221.570, 1590.400],
  ["met4", 2248.710, 0.800],
  ["met4", 2248.710, 1590.400],
  ["met4", 2275.850, 0.800],
  ["met4", 2275.850, 1590.400],
  ["met4", 2302.990, 0.800],
  ["met4", 2302.990, 1590.400],
  ["met4", 2330.130, 0.800],
  ["met4", 2330.130, 1590.400],
  ["met4", 2357.270, 0.800],
  ["met4", 2357.270, 1590.400],
  ["met4", 701.730, 0.800],
  ["met4", 701.730, 1590.400],
  ["met5", 0.800, 1003.680],
  ["met5", 0.800, 1030.880],
  ["met5", 0.800, 1058.080],
  ["met5", 0.800, 106.080],
  ["met5", 0.800, 1085.280],
  ["met5", 0.800, 1112.480],
  ["met5", 0.800, 1139.680],
  ["met5", 0.800, 1166.880],
  ["met5", 0.800, 1194.080],
  ["met5", 0.800, 1221.280],
  ["met5", 0.800, 1248.480],
  ["met5", 0.800, 1275.680],
  ["met5", 0.800, 1302.880],
  ["met5", 0.800, 133.280],
  ["met5", 0.800, 1330.080],
  ["met5", 0.800, 1357.280],
  ["met5", 0.800, 1384.480],
  ["met5", 0.800, 1411.680],
  ["met5", 0.800, 1438.880],
  ["met5", 0.800, 1466.080],
  ["met5", 0.800, 1493.280],
  ["met5", 0.800, 1520.480],
  ["met5", 0.800, 1547.680],
  ["met5", 0.800, 1574.880],
  ["met5", 0.800, 160.480],
  ["met5", 0.800, 187.680],
  ["met5", 0.800, 214.880],
  ["met5", 0.800, 24.480],
  ["met5", 0.800, 242.080],
  ["met5", 0.800, 269.280],
  ["met5", 0.800, 296.480],
  ["met5", 0.800, 323.680],
  ["met5", 0.800, 350.880],
  ["met5", 0.800, 378.080],
  ["met5", 0.800, 405.280],
  ["met5", 0.800, 432.480],
  ["met5", 0.800, 459.680],
  ["met5", 0.800, 486.880],
  ["met5", 0.800, 51.680],
  ["met5", 0.800, 514.080],
  ["met5", 0.800, 541.280],
  ["met5", 0.800, 568.480],
  ["met5", 0.800, 595.680],
  ["met5", 0.800, 622.880],
  ["met5", 0.800, 650.080],
  ["met5", 0.800, 677.280],
  ["met5", 0.800, 704.480],
  ["met5", 0.800, 731.680],
  ["met5", 0.800, 758.880],
  ["met5", 0.800, 78.880],
  ["met5", 0.800, 786.080],
  ["met5", 0.800, 813.280],
  ["met5", 0.800, 840.480],
  ["met5", 0.800, 867.680],
  ["met5", 0.800, 894.880],
  ["met5", 0.800, 922.080],
  ["met5", 0.800, 949.280],
  ["met5", 0.800, 976.480],
  ["met5", 2374.180, 1003.680],
  ["met5", 2374.180, 1030.880],
  ["met5", 2374.180, 1058.080],
  ["met5", 2374.180, 106.080],
  ["met5", 2374.180, 1085.280],
  ["met5", 2374.180, 1112.480],
  ["met5", 2374.180, 1139.680],
  ["met5", 2374.180, 1166.880],
  ["met5", 2374.180, 1194.080],
  ["met5", 2374.180, 1221.280],
  ["met5", 2374.180, 1248.480],
  ["met5", 2374.180, 1275.680],
  ["met5", 2374.180, 1302.880],
  ["met5", 2374.180, 133.280],
  ["met5", 2374.180, 1330.080],
  ["met5", 2374.180, 1357.280],
  ["met5", 2374.180, 1384.480],
  ["met5", 2374.180, 1411.680],
  ["met5", 2374.180, 1438.880],
  ["met5", 2374.180, 1466.080],
  ["met5", 2374.180, 1493.280],
  ["met5", 2374.180, 1520.480],
  ["met5", 2374.180, 1547.680],
  ["met5", 2374.180, 1574.880],
  ["met5", 2374.180, 160.480],
  ["met5", 2374.180, 187.680],
  ["met5", 2374.180, 214.880],
  ["met5", 2374.180, 24.480],
  ["met5", 2374.180, 242.080],
  ["met5", 2374.180, 269.280],
  ["met5", 2374.180, 296.480],
  ["met5", 2374.180, 323.680],
  ["met5", 2374.180, 350.880],
  ["met5", 2374.180, 378.080],
  ["met5", 2374.180, 405.280],
  ["met5", 2374.180, 432.480],
  ["met5", 2374.180, 459.680],
  ["met5", 2374.180, 486.880],
  ["met5", 2374.180, 51.680],
  ["met5", 2374.180, 514.080],
  ["met5", 2374.180, 541.280],
  ["met5", 2374.180, 568.480],
  ["met5", 2374.180, 595.680],
  ["met5", 2374.180, 622.880],
  ["met5", 2374.180, 650.080],
  ["met5", 2374.180, 677.280],
  ["met5", 2374.180, 704.480],
  ["met5", 2374.180, 731.680],
  ["met5", 2374.180, 758.880],
  ["met5", 2374.180, 78.880],
  ["met5", 2374.180, 786.080],
  ["met5", 2374.180, 813.280],
  ["met5", 2374.180, 840.480],
  ["met5", 2374.180, 867.680],
  ["met5", 2374.180, 894.880],
  ["met5", 2374.180, 922.080],
  ["met5", 2374.180, 949.280],
  ["met5", 2374.180, 976.480],
]
