# Generated from the routed DEF by scripts/power_sources.py (make power-sources). Do not edit.
# Feed points at both ends of every met5 strap, on the west and east edges, where the chip grid joins the block.

[power.sources]
VDD = [
    ["met5", 0.000, 38.080],
    ["met5", 2000.000, 38.080],
    ["met5", 0.000, 65.280],
    ["met5", 2000.000, 65.280],
    ["met5", 0.000, 92.480],
    ["met5", 2000.000, 92.480],
    ["met5", 0.000, 119.680],
    ["met5", 2000.000, 119.680],
    ["met5", 0.000, 146.880],
    ["met5", 2000.000, 146.880],
    ["met5", 0.000, 174.080],
    ["met5", 2000.000, 174.080],
    ["met5", 0.000, 201.280],
    ["met5", 2000.000, 201.280],
    ["met5", 0.000, 228.480],
    ["met5", 2000.000, 228.480],
    ["met5", 0.000, 255.680],
    ["met5", 2000.000, 255.680],
    ["met5", 0.000, 282.880],
    ["met5", 2000.000, 282.880],
    ["met5", 0.000, 310.080],
    ["met5", 2000.000, 310.080],
    ["met5", 0.000, 337.280],
    ["met5", 2000.000, 337.280],
    ["met5", 0.000, 364.480],
    ["met5", 2000.000, 364.480],
    ["met5", 0.000, 391.680],
    ["met5", 2000.000, 391.680],
    ["met5", 0.000, 418.880],
    ["met5", 2000.000, 418.880],
    ["met5", 0.000, 446.080],
    ["met5", 2000.000, 446.080],
    ["met5", 0.000, 473.280],
    ["met5", 2000.000, 473.280],
    ["met5", 0.000, 500.480],
    ["met5", 2000.000, 500.480],
    ["met5", 0.000, 527.680],
    ["met5", 2000.000, 527.680],
    ["met5", 0.000, 554.880],
    ["met5", 2000.000, 554.880],
    ["met5", 0.000, 582.080],
    ["met5", 2000.000, 582.080],
    ["met5", 0.000, 609.280],
    ["met5", 2000.000, 609.280],
    ["met5", 0.000, 636.480],
    ["met5", 2000.000, 636.480],
    ["met5", 0.000, 663.680],
    ["met5", 2000.000, 663.680],
    ["met5", 0.000, 690.880],
    ["met5", 2000.000, 690.880],
    ["met5", 0.000, 718.080],
    ["met5", 2000.000, 718.080],
    ["met5", 0.000, 745.280],
    ["met5", 2000.000, 745.280],
    ["met5", 0.000, 772.480],
    ["met5", 2000.000, 772.480],
    ["met5", 0.000, 799.680],
    ["met5", 2000.000, 799.680],
    ["met5", 0.000, 826.880],
    ["met5", 2000.000, 826.880],
    ["met5", 0.000, 854.080],
    ["met5", 2000.000, 854.080],
    ["met5", 0.000, 881.280],
    ["met5", 2000.000, 881.280],
    ["met5", 0.000, 908.480],
    ["met5", 2000.000, 908.480],
    ["met5", 0.000, 935.680],
    ["met5", 2000.000, 935.680],
    ["met5", 0.000, 962.880],
    ["met5", 2000.000, 962.880],
    ["met5", 0.000, 990.080],
    ["met5", 2000.000, 990.080],
    ["met5", 0.000, 1017.280],
    ["met5", 2000.000, 1017.280],
    ["met5", 0.000, 1044.480],
    ["met5", 2000.000, 1044.480],
    ["met5", 0.000, 1071.680],
    ["met5", 2000.000, 1071.680],
    ["met5", 0.000, 1098.880],
    ["met5", 2000.000, 1098.880],
    ["met5", 0.000, 1126.080],
    ["met5", 2000.000, 1126.080],
    ["met5", 0.000, 1153.280],
    ["met5", 2000.000, 1153.280],
    ["met5", 0.000, 1180.480],
    ["met5", 2000.000, 1180.480],
    ["met5", 0.000, 1207.680],
    ["met5", 2000.000, 1207.680],
    ["met5", 0.000, 1234.880],
    ["met5", 2000.000, 1234.880],
    ["met5", 0.000, 1262.080],
    ["met5", 2000.000, 1262.080],
    ["met5", 0.000, 1289.280],
    ["met5", 2000.000, 1289.280],
    ["met5", 0.000, 1316.480],
    ["met5", 2000.000, 1316.480],
    ["met5", 0.000, 1343.680],
    ["met5", 2000.000, 1343.680],
    ["met5", 0.000, 1370.880],
    ["met5", 2000.000, 1370.880],
    ["met5", 0.000, 1398.080],
    ["met5", 2000.000, 1398.080],
    ["met5", 0.000, 1425.280],
    ["met5", 2000.000, 1425.280],
    ["met5", 0.000, 1452.480],
    ["met5", 2000.000, 1452.480],
    ["met5", 0.000, 1479.680],
    ["met5", 2000.000, 1479.680],
    ["met5", 0.000, 1506.880],
    ["met5", 2000.000, 1506.880],
    ["met5", 0.000, 1534.080],
    ["met5", 2000.000, 1534.080],
    ["met5", 0.000, 1561.280],
    ["met5", 2000.000, 1561.280],
    ["met5", 0.000, 1588.480],
    ["met5", 2000.000, 1588.480],
    ["met5", 0.000, 1615.680],
    ["met5", 2000.000, 1615.680],
    ["met5", 0.000, 1642.880],
    ["met5", 2000.000, 1642.880],
    ["met5", 0.000, 1670.080],
    ["met5", 2000.000, 1670.080],
    ["met5", 0.000, 1697.280],
    ["met5", 2000.000, 1697.280],
    ["met5", 0.000, 1724.480],
    ["met5", 2000.000, 1724.480],
    ["met5", 0.000, 1751.680],
    ["met5", 2000.000, 1751.680],
    ["met5", 0.000, 1778.880],
    ["met5", 2000.000, 1778.880],
]
VSS = [
    ["met5", 0.000, 24.480],
    ["met5", 2000.000, 24.480],
    ["met5", 0.000, 51.680],
    ["met5", 2000.000, 51.680],
    ["met5", 0.000, 78.880],
    ["met5", 2000.000, 78.880],
    ["met5", 0.000, 106.080],
    ["met5", 2000.000, 106.080],
    ["met5", 0.000, 133.280],
    ["met5", 2000.000, 133.280],
    ["met5", 0.000, 160.480],
    ["met5", 2000.000, 160.480],
    ["met5", 0.000, 187.680],
    ["met5", 2000.000, 187.680],
    ["met5", 0.000, 214.880],
    ["met5", 2000.000, 214.880],
    ["met5", 0.000, 242.080],
    ["met5", 2000.000, 242.080],
    ["met5", 0.000, 269.280],
    ["met5", 2000.000, 269.280],
    ["met5", 0.000, 296.480],
    ["met5", 2000.000, 296.480],
    ["met5", 0.000, 323.680],
    ["met5", 2000.000, 323.680],
    ["met5", 0.000, 350.880],
    ["met5", 2000.000, 350.880],
    ["met5", 0.000, 378.080],
    ["met5", 2000.000, 378.080],
    ["met5", 0.000, 405.280],
    ["met5", 2000.000, 405.280],
    ["met5", 0.000, 432.480],
    ["met5", 2000.000, 432.480],
    ["met5", 0.000, 459.680],
    ["met5", 2000.000, 459.680],
    ["met5", 0.000, 486.880],
    ["met5", 2000.000, 486.880],
    ["met5", 0.000, 514.080],
    ["met5", 2000.000, 514.080],
    ["met5", 0.000, 541.280],
    ["met5", 2000.000, 541.280],
    ["met5", 0.000, 568.480],
    ["met5", 2000.000, 568.480],
    ["met5", 0.000, 595.680],
    ["met5", 2000.000, 595.680],
    ["met5", 0.000, 622.880],
    ["met5", 2000.000, 622.880],
    ["met5", 0.000, 650.080],
    ["met5", 2000.000, 650.080],
    ["met5", 0.000, 677.280],
    ["met5", 2000.000, 677.280],
    ["met5", 0.000, 704.480],
    ["met5", 2000.000, 704.480],
    ["met5", 0.000, 731.680],
    ["met5", 2000.000, 731.680],
    ["met5", 0.000, 758.880],
    ["met5", 2000.000, 758.880],
    ["met5", 0.000, 786.080],
    ["met5", 2000.000, 786.080],
    ["met5", 0.000, 813.280],
    ["met5", 2000.000, 813.280],
    ["met5", 0.000, 840.480],
    ["met5", 2000.000, 840.480],
    ["met5", 0.000, 867.680],
    ["met5", 2000.000, 867.680],
    ["met5", 0.000, 894.880],
    ["met5", 2000.000, 894.880],
    ["met5", 0.000, 922.080],
    ["met5", 2000.000, 922.080],
    ["met5", 0.000, 949.280],
    ["met5", 2000.000, 949.280],
    ["met5", 0.000, 976.480],
    ["met5", 2000.000, 976.480],
    ["met5", 0.000, 1003.680],
    ["met5", 2000.000, 1003.680],
    ["met5", 0.000, 1030.880],
    ["met5", 2000.000, 1030.880],
    ["met5", 0.000, 1058.080],
    ["met5", 2000.000, 1058.080],
    ["met5", 0.000, 1085.280],
    ["met5", 2000.000, 1085.280],
    ["met5", 0.000, 1112.480],
    ["met5", 2000.000, 1112.480],
    ["met5", 0.000, 1139.680],
    ["met5", 2000.000, 1139.680],
    ["met5", 0.000, 1166.880],
    ["met5", 2000.000, 1166.880],
    ["met5", 0.000, 1194.080],
    ["met5", 2000.000, 1194.080],
    ["met5", 0.000, 1221.280],
    ["met5", 2000.000, 1221.280],
    ["met5", 0.000, 1248.480],
    ["met5", 2000.000, 1248.480],
    ["met5", 0.000, 1275.680],
    ["met5", 2000.000, 1275.680],
    ["met5", 0.000, 1302.880],
    ["met5", 2000.000, 1302.880],
    ["met5", 0.000, 1330.080],
    ["met5", 2000.000, 1330.080],
    ["met5", 0.000, 1357.280],
    ["met5", 2000.000, 1357.280],
    ["met5", 0.000, 1384.480],
    ["met5", 2000.000, 1384.480],
    ["met5", 0.000, 1411.680],
    ["met5", 2000.000, 1411.680],
    ["met5", 0.000, 1438.880],
    ["met5", 2000.000, 1438.880],
    ["met5", 0.000, 1466.080],
    ["met5", 2000.000, 1466.080],
    ["met5", 0.000, 1493.280],
    ["met5", 2000.000, 1493.280],
    ["met5", 0.000, 1520.480],
    ["met5", 2000.000, 1520.480],
    ["met5", 0.000, 1547.680],
    ["met5", 2000.000, 1547.680],
    ["met5", 0.000, 1574.880],
    ["met5", 2000.000, 1574.880],
    ["met5", 0.000, 1602.080],
    ["met5", 2000.000, 1602.080],
    ["met5", 0.000, 1629.280],
    ["met5", 2000.000, 1629.280],
    ["met5", 0.000, 1656.480],
    ["met5", 2000.000, 1656.480],
    ["met5", 0.000, 1683.680],
    ["met5", 2000.000, 1683.680],
    ["met5", 0.000, 1710.880],
    ["met5", 2000.000, 1710.880],
    ["met5", 0.000, 1738.080],
    ["met5", 2000.000, 1738.080],
    ["met5", 0.000, 1765.280],
    ["met5", 2000.000, 1765.280],
]
