# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# RESET
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed, so the tester drives rst_n straight to every register as a timed input"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port; two flops synchronize both its assertion and its release"

# HOLD KEPT FOR INTEGRATION
# The hold slack that the block keeps at sign-off for flat timing, tree variation and the top's clock
# edge (the plan, ECO stage and hold margin).
[[goal]]
figure = "hold_slack_ns"
min = 0.04

# POWER
[power]
# Feed points, written by scripts/feed_points.py from the final DEF: the top level's TopMetal2 straps run
# east to west every 150 um for each net (VDD from y = 100 um, VSS from y = 175 um) and meet every
# TopMetal1 strap of the same net.
sources.VDD = [
    ["TopMetal1", 35.68, 100.0], ["TopMetal1", 85.68, 100.0], ["TopMetal1", 135.68, 100.0], ["TopMetal1", 185.68, 100.0], ["TopMetal1", 235.68, 100.0], ["TopMetal1", 285.68, 100.0], ["TopMetal1", 335.68, 100.0], ["TopMetal1", 385.68, 100.0], ["TopMetal1", 435.68, 100.0], ["TopMetal1", 485.68, 100.0], ["TopMetal1", 535.68, 100.0], ["TopMetal1", 585.68, 100.0], ["TopMetal1", 635.68, 100.0], ["TopMetal1", 685.68, 100.0], ["TopMetal1", 735.68, 100.0], ["TopMetal1", 785.68, 100.0], ["TopMetal1", 835.68, 100.0], ["TopMetal1", 885.68, 100.0], ["TopMetal1", 935.68, 100.0], ["TopMetal1", 985.68, 100.0], ["TopMetal1", 1035.68, 100.0], ["TopMetal1", 1085.68, 100.0], ["TopMetal1", 1135.68, 100.0], ["TopMetal1", 1185.68, 100.0], ["TopMetal1", 1235.68, 100.0], ["TopMetal1", 1285.68, 100.0], ["TopMetal1", 1335.68, 100.0], ["TopMetal1", 1385.68, 100.0], ["TopMetal1", 1435.68, 100.0], ["TopMetal1", 1485.68, 100.0], ["TopMetal1", 1535.68, 100.0], ["TopMetal1", 1585.68, 100.0], ["TopMetal1", 1635.68, 100.0], ["TopMetal1", 1685.68, 100.0], ["TopMetal1", 1735.68, 100.0], ["TopMetal1", 1785.68, 100.0], ["TopMetal1", 1835.68, 100.0], ["TopMetal1", 1885.68, 100.0], ["TopMetal1", 1935.68, 100.0], ["TopMetal1", 1985.68, 100.0],
    ["TopMetal1", 35.68, 250.0], ["TopMetal1", 85.68, 250.0], ["TopMetal1", 135.68, 250.0], ["TopMetal1", 185.68, 250.0], ["TopMetal1", 235.68, 250.0], ["TopMetal1", 285.68, 250.0], ["TopMetal1", 335.68, 250.0], ["TopMetal1", 385.68, 250.0], ["TopMetal1", 435.68, 250.0], ["TopMetal1", 485.68, 250.0], ["TopMetal1", 535.68, 250.0], ["TopMetal1", 585.68, 250.0], ["TopMetal1", 635.68, 250.0], ["TopMetal1", 685.68, 250.0], ["TopMetal1", 735.68, 250.0], ["TopMetal1", 785.68, 250.0], ["TopMetal1", 835.68, 250.0], ["TopMetal1", 885.68, 250.0], ["TopMetal1", 935.68, 250.0], ["TopMetal1", 985.68, 250.0], ["TopMetal1", 1035.68, 250.0], ["TopMetal1", 1085.68, 250.0], ["TopMetal1", 1135.68, 250.0], ["TopMetal1", 1185.68, 250.0], ["TopMetal1", 1235.68, 250.0], ["TopMetal1", 1285.68, 250.0], ["TopMetal1", 1335.68, 250.0], ["TopMetal1", 1385.68, 250.0], ["TopMetal1", 1435.68, 250.0], ["TopMetal1", 1485.68, 250.0], ["TopMetal1", 1535.68, 250.0], ["TopMetal1", 1585.68, 250.0], ["TopMetal1", 1635.68, 250.0], ["TopMetal1", 1685.68, 250.0], ["TopMetal1", 1735.68, 250.0], ["TopMetal1", 1785.68, 250.0], ["TopMetal1", 1835.68, 250.0], ["TopMetal1", 1885.68, 250.0], ["TopMetal1", 1935.68, 250.0], ["TopMetal1", 1985.68, 250.0],
    ["TopMetal1", 35.68, 400.0], ["TopMetal1", 85.68, 400.0], ["TopMetal1", 135.68, 400.0], ["TopMetal1", 185.68, 400.0], ["TopMetal1", 235.68, 400.0], ["TopMetal1", 285.68, 400.0], ["TopMetal1", 335.68, 400.0], ["TopMetal1", 385.68, 400.0], ["TopMetal1", 435.68, 400.0], ["TopMetal1", 485.68, 400.0], ["TopMetal1", 535.68, 400.0], ["TopMetal1", 585.68, 400.0], ["TopMetal1", 635.68, 400.0], ["TopMetal1", 685.68, 400.0], ["TopMetal1", 735.68, 400.0], ["TopMetal1", 785.68, 400.0], ["TopMetal1", 835.68, 400.0], ["TopMetal1", 885.68, 400.0], ["TopMetal1", 935.68, 400.0], ["TopMetal1", 985.68, 400.0], ["TopMetal1", 1035.68, 400.0], ["TopMetal1", 1085.68, 400.0], ["TopMetal1", 1135.68, 400.0], ["TopMetal1", 1185.68, 400.0], ["TopMetal1", 1235.68, 400.0], ["TopMetal1", 1285.68, 400.0], ["TopMetal1", 1335.68, 400.0], ["TopMetal1", 1385.68, 400.0], ["TopMetal1", 1435.68, 400.0], ["TopMetal1", 1485.68, 400.0], ["TopMetal1", 1535.68, 400.0], ["TopMetal1", 1585.68, 400.0], ["TopMetal1", 1635.68, 400.0], ["TopMetal1", 1685.68, 400.0], ["TopMetal1", 1735.68, 400.0], ["TopMetal1", 1785.68, 400.0], ["TopMetal1", 1835.68, 400.0], ["TopMetal1", 1885.68, 400.0], ["TopMetal1", 1935.68, 400.0], ["TopMetal1", 1985.68, 400.0],
    ["TopMetal1", 35.68, 550.0], ["TopMetal1", 85.68, 550.0], ["TopMetal1", 135.68, 550.0], ["TopMetal1", 185.68, 550.0], ["TopMetal1", 235.68, 550.0], ["TopMetal1", 285.68, 550.0], ["TopMetal1", 335.68, 550.0], ["TopMetal1", 385.68, 550.0], ["TopMetal1", 435.68, 550.0], ["TopMetal1", 485.68, 550.0], ["TopMetal1", 535.68, 550.0], ["TopMetal1", 585.68, 550.0], ["TopMetal1", 635.68, 550.0], ["TopMetal1", 685.68, 550.0], ["TopMetal1", 735.68, 550.0], ["TopMetal1", 785.68, 550.0], ["TopMetal1", 835.68, 550.0], ["TopMetal1", 885.68, 550.0], ["TopMetal1", 935.68, 550.0], ["TopMetal1", 985.68, 550.0], ["TopMetal1", 1035.68, 550.0], ["TopMetal1", 1085.68, 550.0], ["TopMetal1", 1135.68, 550.0], ["TopMetal1", 1185.68, 550.0], ["TopMetal1", 1235.68, 550.0], ["TopMetal1", 1285.68, 550.0], ["TopMetal1", 1335.68, 550.0], ["TopMetal1", 1385.68, 550.0], ["TopMetal1", 1435.68, 550.0], ["TopMetal1", 1485.68, 550.0], ["TopMetal1", 1535.68, 550.0], ["TopMetal1", 1585.68, 550.0], ["TopMetal1", 1635.68, 550.0], ["TopMetal1", 1685.68, 550.0], ["TopMetal1", 1735.68, 550.0], ["TopMetal1", 1785.68, 550.0], ["TopMetal1", 1835.68, 550.0], ["TopMetal1", 1885.68, 550.0], ["TopMetal1", 1935.68, 550.0], ["TopMetal1", 1985.68, 550.0],
    ["TopMetal1", 35.68, 700.0], ["TopMetal1", 85.68, 700.0], ["TopMetal1", 135.68, 700.0], ["TopMetal1", 185.68, 700.0], ["TopMetal1", 235.68, 700.0], ["TopMetal1", 285.68, 700.0], ["TopMetal1", 335.68, 700.0], ["TopMetal1", 385.68, 700.0], ["TopMetal1", 435.68, 700.0], ["TopMetal1", 485.68, 700.0], ["TopMetal1", 535.68, 700.0], ["TopMetal1", 585.68, 700.0], ["TopMetal1", 635.68, 700.0], ["TopMetal1", 685.68, 700.0], ["TopMetal1", 735.68, 700.0], ["TopMetal1", 785.68, 700.0], ["TopMetal1", 835.68, 700.0], ["TopMetal1", 885.68, 700.0], ["TopMetal1", 935.68, 700.0], ["TopMetal1", 985.68, 700.0], ["TopMetal1", 1035.68, 700.0], ["TopMetal1", 1085.68, 700.0], ["TopMetal1", 1135.68, 700.0], ["TopMetal1", 1185.68, 700.0], ["TopMetal1", 1235.68, 700.0], ["TopMetal1", 1285.68, 700.0], ["TopMetal1", 1335.68, 700.0], ["TopMetal1", 1385.68, 700.0], ["TopMetal1", 1435.68, 700.0], ["TopMetal1", 1485.68, 700.0], ["TopMetal1", 1535.68, 700.0], ["TopMetal1", 1585.68, 700.0], ["TopMetal1", 1635.68, 700.0], ["TopMetal1", 1685.68, 700.0], ["TopMetal1", 1735.68, 700.0], ["TopMetal1", 1785.68, 700.0], ["TopMetal1", 1835.68, 700.0], ["TopMetal1", 1885.68, 700.0], ["TopMetal1", 1935.68, 700.0], ["TopMetal1", 1985.68, 700.0],
    ["TopMetal1", 35.68, 850.0], ["TopMetal1", 85.68, 850.0], ["TopMetal1", 135.68, 850.0], ["TopMetal1", 185.68, 850.0], ["TopMetal1", 235.68, 850.0], ["TopMetal1", 285.68, 850.0], ["TopMetal1", 335.68, 850.0], ["TopMetal1", 385.68, 850.0], ["TopMetal1", 435.68, 850.0], ["TopMetal1", 485.68, 850.0], ["TopMetal1", 535.68, 850.0], ["TopMetal1", 585.68, 850.0], ["TopMetal1", 635.68, 850.0], ["TopMetal1", 685.68, 850.0], ["TopMetal1", 735.68, 850.0], ["TopMetal1", 785.68, 850.0], ["TopMetal1", 835.68, 850.0], ["TopMetal1", 885.68, 850.0], ["TopMetal1", 935.68, 850.0], ["TopMetal1", 985.68, 850.0], ["TopMetal1", 1035.68, 850.0], ["TopMetal1", 1085.68, 850.0], ["TopMetal1", 1135.68, 850.0], ["TopMetal1", 1185.68, 850.0], ["TopMetal1", 1235.68, 850.0], ["TopMetal1", 1285.68, 850.0], ["TopMetal1", 1335.68, 850.0], ["TopMetal1", 1385.68, 850.0], ["TopMetal1", 1435.68, 850.0], ["TopMetal1", 1485.68, 850.0], ["TopMetal1", 1535.68, 850.0], ["TopMetal1", 1585.68, 850.0], ["TopMetal1", 1635.68, 850.0], ["TopMetal1", 1685.68, 850.0], ["TopMetal1", 1735.68, 850.0], ["TopMetal1", 1785.68, 850.0], ["TopMetal1", 1835.68, 850.0], ["TopMetal1", 1885.68, 850.0], ["TopMetal1", 1935.68, 850.0], ["TopMetal1", 1985.68, 850.0],
    ["TopMetal1", 35.68, 1000.0], ["TopMetal1", 85.68, 1000.0], ["TopMetal1", 135.68, 1000.0], ["TopMetal1", 185.68, 1000.0], ["TopMetal1", 235.68, 1000.0], ["TopMetal1", 285.68, 1000.0], ["TopMetal1", 335.68, 1000.0], ["TopMetal1", 385.68, 1000.0], ["TopMetal1", 435.68, 1000.0], ["TopMetal1", 485.68, 1000.0], ["TopMetal1", 535.68, 1000.0], ["TopMetal1", 585.68, 1000.0], ["TopMetal1", 635.68, 1000.0], ["TopMetal1", 685.68, 1000.0], ["TopMetal1", 735.68, 1000.0], ["TopMetal1", 785.68, 1000.0], ["TopMetal1", 835.68, 1000.0], ["TopMetal1", 885.68, 1000.0], ["TopMetal1", 935.68, 1000.0], ["TopMetal1", 985.68, 1000.0], ["TopMetal1", 1035.68, 1000.0], ["TopMetal1", 1085.68, 1000.0], ["TopMetal1", 1135.68, 1000.0], ["TopMetal1", 1185.68, 1000.0], ["TopMetal1", 1235.68, 1000.0], ["TopMetal1", 1285.68, 1000.0], ["TopMetal1", 1335.68, 1000.0], ["TopMetal1", 1385.68, 1000.0], ["TopMetal1", 1435.68, 1000.0], ["TopMetal1", 1485.68, 1000.0], ["TopMetal1", 1535.68, 1000.0], ["TopMetal1", 1585.68, 1000.0], ["TopMetal1", 1635.68, 1000.0], ["TopMetal1", 1685.68, 1000.0], ["TopMetal1", 1735.68, 1000.0], ["TopMetal1", 1785.68, 1000.0], ["TopMetal1", 1835.68, 1000.0], ["TopMetal1", 1885.68, 1000.0], ["TopMetal1", 1935.68, 1000.0], ["TopMetal1", 1985.68, 1000.0],
    ["TopMetal1", 35.68, 1150.0], ["TopMetal1", 85.68, 1150.0], ["TopMetal1", 135.68, 1150.0], ["TopMetal1", 185.68, 1150.0], ["TopMetal1", 235.68, 1150.0], ["TopMetal1", 285.68, 1150.0], ["TopMetal1", 335.68, 1150.0], ["TopMetal1", 385.68, 1150.0], ["TopMetal1", 435.68, 1150.0], ["TopMetal1", 485.68, 1150.0], ["TopMetal1", 535.68, 1150.0], ["TopMetal1", 585.68, 1150.0], ["TopMetal1", 635.68, 1150.0], ["TopMetal1", 685.68, 1150.0], ["TopMetal1", 735.68, 1150.0], ["TopMetal1", 785.68, 1150.0], ["TopMetal1", 835.68, 1150.0], ["TopMetal1", 885.68, 1150.0], ["TopMetal1", 935.68, 1150.0], ["TopMetal1", 985.68, 1150.0], ["TopMetal1", 1035.68, 1150.0], ["TopMetal1", 1085.68, 1150.0], ["TopMetal1", 1135.68, 1150.0], ["TopMetal1", 1185.68, 1150.0], ["TopMetal1", 1235.68, 1150.0], ["TopMetal1", 1285.68, 1150.0], ["TopMetal1", 1335.68, 1150.0], ["TopMetal1", 1385.68, 1150.0], ["TopMetal1", 1435.68, 1150.0], ["TopMetal1", 1485.68, 1150.0], ["TopMetal1", 1535.68, 1150.0], ["TopMetal1", 1585.68, 1150.0], ["TopMetal1", 1635.68, 1150.0], ["TopMetal1", 1685.68, 1150.0], ["TopMetal1", 1735.68, 1150.0], ["TopMetal1", 1785.68, 1150.0], ["TopMetal1", 1835.68, 1150.0], ["TopMetal1", 1885.68, 1150.0], ["TopMetal1", 1935.68, 1150.0], ["TopMetal1", 1985.68, 1150.0],
    ["TopMetal1", 35.68, 1300.0], ["TopMetal1", 85.68, 1300.0], ["TopMetal1", 135.68, 1300.0], ["TopMetal1", 185.68, 1300.0], ["TopMetal1", 235.68, 1300.0], ["TopMetal1", 285.68, 1300.0], ["TopMetal1", 335.68, 1300.0], ["TopMetal1", 385.68, 1300.0], ["TopMetal1", 435.68, 1300.0], ["TopMetal1", 485.68, 1300.0], ["TopMetal1", 535.68, 1300.0], ["TopMetal1", 585.68, 1300.0], ["TopMetal1", 635.68, 1300.0], ["TopMetal1", 685.68, 1300.0], ["TopMetal1", 735.68, 1300.0], ["TopMetal1", 785.68, 1300.0], ["TopMetal1", 835.68, 1300.0], ["TopMetal1", 885.68, 1300.0], ["TopMetal1", 935.68, 1300.0], ["TopMetal1", 985.68, 1300.0], ["TopMetal1", 1035.68, 1300.0], ["TopMetal1", 1085.68, 1300.0], ["TopMetal1", 1135.68, 1300.0], ["TopMetal1", 1185.68, 1300.0], ["TopMetal1", 1235.68, 1300.0], ["TopMetal1", 1285.68, 1300.0], ["TopMetal1", 1335.68, 1300.0], ["TopMetal1", 1385.68, 1300.0], ["TopMetal1", 1435.68, 1300.0], ["TopMetal1", 1485.68, 1300.0], ["TopMetal1", 1535.68, 1300.0], ["TopMetal1", 1585.68, 1300.0], ["TopMetal1", 1635.68, 1300.0], ["TopMetal1", 1685.68, 1300.0], ["TopMetal1", 1735.68, 1300.0], ["TopMetal1", 1785.68, 1300.0], ["TopMetal1", 1835.68, 1300.0], ["TopMetal1", 1885.68, 1300.0], ["TopMetal1", 1935.68, 1300.0], ["TopMetal1", 1985.68, 1300.0],
]
sources.VSS = [
    ["TopMetal1", 27.68, 175.0], ["TopMetal1", 77.68, 175.0], ["TopMetal1", 127.68, 175.0], ["TopMetal1", 177.68, 175.0], ["TopMetal1", 227.68, 175.0], ["TopMetal1", 277.68, 175.0], ["TopMetal1", 327.68, 175.0], ["TopMetal1", 377.68, 175.0], ["TopMetal1", 427.68, 175.0], ["TopMetal1", 477.68, 175.0], ["TopMetal1", 527.68, 175.0], ["TopMetal1", 577.68, 175.0], ["TopMetal1", 627.68, 175.0], ["TopMetal1", 677.68, 175.0], ["TopMetal1", 727.68, 175.0], ["TopMetal1", 777.68, 175.0], ["TopMetal1", 827.68, 175.0], ["TopMetal1", 877.68, 175.0], ["TopMetal1", 927.68, 175.0], ["TopMetal1", 977.68, 175.0], ["TopMetal1", 1027.68, 175.0], ["TopMetal1", 1077.68, 175.0], ["TopMetal1", 1127.68, 175.0], ["TopMetal1", 1177.68, 175.0], ["TopMetal1", 1227.68, 175.0], ["TopMetal1", 1277.68, 175.0], ["TopMetal1", 1327.68, 175.0], ["TopMetal1", 1377.68, 175.0], ["TopMetal1", 1427.68, 175.0], ["TopMetal1", 1477.68, 175.0], ["TopMetal1", 1527.68, 175.0], ["TopMetal1", 1577.68, 175.0], ["TopMetal1", 1627.68, 175.0], ["TopMetal1", 1677.68, 175.0], ["TopMetal1", 1727.68, 175.0], ["TopMetal1", 1777.68, 175.0], ["TopMetal1", 1827.68, 175.0], ["TopMetal1", 1877.68, 175.0], ["TopMetal1", 1927.68, 175.0], ["TopMetal1", 1977.68, 175.0],
    ["TopMetal1", 27.68, 325.0], ["TopMetal1", 77.68, 325.0], ["TopMetal1", 127.68, 325.0], ["TopMetal1", 177.68, 325.0], ["TopMetal1", 227.68, 325.0], ["TopMetal1", 277.68, 325.0], ["TopMetal1", 327.68, 325.0], ["TopMetal1", 377.68, 325.0], ["TopMetal1", 427.68, 325.0], ["TopMetal1", 477.68, 325.0], ["TopMetal1", 527.68, 325.0], ["TopMetal1", 577.68, 325.0], ["TopMetal1", 627.68, 325.0], ["TopMetal1", 677.68, 325.0], ["TopMetal1", 727.68, 325.0], ["TopMetal1", 777.68, 325.0], ["TopMetal1", 827.68, 325.0], ["TopMetal1", 877.68, 325.0], ["TopMetal1", 927.68, 325.0], ["TopMetal1", 977.68, 325.0], ["TopMetal1", 1027.68, 325.0], ["TopMetal1", 1077.68, 325.0], ["TopMetal1", 1127.68, 325.0], ["TopMetal1", 1177.68, 325.0], ["TopMetal1", 1227.68, 325.0], ["TopMetal1", 1277.68, 325.0], ["TopMetal1", 1327.68, 325.0], ["TopMetal1", 1377.68, 325.0], ["TopMetal1", 1427.68, 325.0], ["TopMetal1", 1477.68, 325.0], ["TopMetal1", 1527.68, 325.0], ["TopMetal1", 1577.68, 325.0], ["TopMetal1", 1627.68, 325.0], ["TopMetal1", 1677.68, 325.0], ["TopMetal1", 1727.68, 325.0], ["TopMetal1", 1777.68, 325.0], ["TopMetal1", 1827.68, 325.0], ["TopMetal1", 1877.68, 325.0], ["TopMetal1", 1927.68, 325.0], ["TopMetal1", 1977.68, 325.0],
    ["TopMetal1", 27.68, 475.0], ["TopMetal1", 77.68, 475.0], ["TopMetal1", 127.68, 475.0], ["TopMetal1", 177.68, 475.0], ["TopMetal1", 227.68, 475.0], ["TopMetal1", 277.68, 475.0], ["TopMetal1", 327.68, 475.0], ["TopMetal1", 377.68, 475.0], ["TopMetal1", 427.68, 475.0], ["TopMetal1", 477.68, 475.0], ["TopMetal1", 527.68, 475.0], ["TopMetal1", 577.68, 475.0], ["TopMetal1", 627.68, 475.0], ["TopMetal1", 677.68, 475.0], ["TopMetal1", 727.68, 475.0], ["TopMetal1", 777.68, 475.0], ["TopMetal1", 827.68, 475.0], ["TopMetal1", 877.68, 475.0], ["TopMetal1", 927.68, 475.0], ["TopMetal1", 977.68, 475.0], ["TopMetal1", 1027.68, 475.0], ["TopMetal1", 1077.68, 475.0], ["TopMetal1", 1127.68, 475.0], ["TopMetal1", 1177.68, 475.0], ["TopMetal1", 1227.68, 475.0], ["TopMetal1", 1277.68, 475.0], ["TopMetal1", 1327.68, 475.0], ["TopMetal1", 1377.68, 475.0], ["TopMetal1", 1427.68, 475.0], ["TopMetal1", 1477.68, 475.0], ["TopMetal1", 1527.68, 475.0], ["TopMetal1", 1577.68, 475.0], ["TopMetal1", 1627.68, 475.0], ["TopMetal1", 1677.68, 475.0], ["TopMetal1", 1727.68, 475.0], ["TopMetal1", 1777.68, 475.0], ["TopMetal1", 1827.68, 475.0], ["TopMetal1", 1877.68, 475.0], ["TopMetal1", 1927.68, 475.0], ["TopMetal1", 1977.68, 475.0],
    ["TopMetal1", 27.68, 625.0], ["TopMetal1", 77.68, 625.0], ["TopMetal1", 127.68, 625.0], ["TopMetal1", 177.68, 625.0], ["TopMetal1", 227.68, 625.0], ["TopMetal1", 277.68, 625.0], ["TopMetal1", 327.68, 625.0], ["TopMetal1", 377.68, 625.0], ["TopMetal1", 427.68, 625.0], ["TopMetal1", 477.68, 625.0], ["TopMetal1", 527.68, 625.0], ["TopMetal1", 577.68, 625.0], ["TopMetal1", 627.68, 625.0], ["TopMetal1", 677.68, 625.0], ["TopMetal1", 727.68, 625.0], ["TopMetal1", 777.68, 625.0], ["TopMetal1", 827.68, 625.0], ["TopMetal1", 877.68, 625.0], ["TopMetal1", 927.68, 625.0], ["TopMetal1", 977.68, 625.0], ["TopMetal1", 1027.68, 625.0], ["TopMetal1", 1077.68, 625.0], ["TopMetal1", 1127.68, 625.0], ["TopMetal1", 1177.68, 625.0], ["TopMetal1", 1227.68, 625.0], ["TopMetal1", 1277.68, 625.0], ["TopMetal1", 1327.68, 625.0], ["TopMetal1", 1377.68, 625.0], ["TopMetal1", 1427.68, 625.0], ["TopMetal1", 1477.68, 625.0], ["TopMetal1", 1527.68, 625.0], ["TopMetal1", 1577.68, 625.0], ["TopMetal1", 1627.68, 625.0], ["TopMetal1", 1677.68, 625.0], ["TopMetal1", 1727.68, 625.0], ["TopMetal1", 1777.68, 625.0], ["TopMetal1", 1827.68, 625.0], ["TopMetal1", 1877.68, 625.0], ["TopMetal1", 1927.68, 625.0], ["TopMetal1", 1977.68, 625.0],
    ["TopMetal1", 27.68, 775.0], ["TopMetal1", 77.68, 775.0], ["TopMetal1", 127.68, 775.0], ["TopMetal1", 177.68, 775.0], ["TopMetal1", 227.68, 775.0], ["TopMetal1", 277.68, 775.0], ["TopMetal1", 327.68, 775.0], ["TopMetal1", 377.68, 775.0], ["TopMetal1", 427.68, 775.0], ["TopMetal1", 477.68, 775.0], ["TopMetal1", 527.68, 775.0], ["TopMetal1", 577.68, 775.0], ["TopMetal1", 627.68, 775.0], ["TopMetal1", 677.68, 775.0], ["TopMetal1", 727.68, 775.0], ["TopMetal1", 777.68, 775.0], ["TopMetal1", 827.68, 775.0], ["TopMetal1", 877.68, 775.0], ["TopMetal1", 927.68, 775.0], ["TopMetal1", 977.68, 775.0], ["TopMetal1", 1027.68, 775.0], ["TopMetal1", 1077.68, 775.0], ["TopMetal1", 1127.68, 775.0], ["TopMetal1", 1177.68, 775.0], ["TopMetal1", 1227.68, 775.0], ["TopMetal1", 1277.68, 775.0], ["TopMetal1", 1327.68, 775.0], ["TopMetal1", 1377.68, 775.0], ["TopMetal1", 1427.68, 775.0], ["TopMetal1", 1477.68, 775.0], ["TopMetal1", 1527.68, 775.0], ["TopMetal1", 1577.68, 775.0], ["TopMetal1", 1627.68, 775.0], ["TopMetal1", 1677.68, 775.0], ["TopMetal1", 1727.68, 775.0], ["TopMetal1", 1777.68, 775.0], ["TopMetal1", 1827.68, 775.0], ["TopMetal1", 1877.68, 775.0], ["TopMetal1", 1927.68, 775.0], ["TopMetal1", 1977.68, 775.0],
    ["TopMetal1", 27.68, 925.0], ["TopMetal1", 77.68, 925.0], ["TopMetal1", 127.68, 925.0], ["TopMetal1", 177.68, 925.0], ["TopMetal1", 227.68, 925.0], ["TopMetal1", 277.68, 925.0], ["TopMetal1", 327.68, 925.0], ["TopMetal1", 377.68, 925.0], ["TopMetal1", 427.68, 925.0], ["TopMetal1", 477.68, 925.0], ["TopMetal1", 527.68, 925.0], ["TopMetal1", 577.68, 925.0], ["TopMetal1", 627.68, 925.0], ["TopMetal1", 677.68, 925.0], ["TopMetal1", 727.68, 925.0], ["TopMetal1", 777.68, 925.0], ["TopMetal1", 827.68, 925.0], ["TopMetal1", 877.68, 925.0], ["TopMetal1", 927.68, 925.0], ["TopMetal1", 977.68, 925.0], ["TopMetal1", 1027.68, 925.0], ["TopMetal1", 1077.68, 925.0], ["TopMetal1", 1127.68, 925.0], ["TopMetal1", 1177.68, 925.0], ["TopMetal1", 1227.68, 925.0], ["TopMetal1", 1277.68, 925.0], ["TopMetal1", 1327.68, 925.0], ["TopMetal1", 1377.68, 925.0], ["TopMetal1", 1427.68, 925.0], ["TopMetal1", 1477.68, 925.0], ["TopMetal1", 1527.68, 925.0], ["TopMetal1", 1577.68, 925.0], ["TopMetal1", 1627.68, 925.0], ["TopMetal1", 1677.68, 925.0], ["TopMetal1", 1727.68, 925.0], ["TopMetal1", 1777.68, 925.0], ["TopMetal1", 1827.68, 925.0], ["TopMetal1", 1877.68, 925.0], ["TopMetal1", 1927.68, 925.0], ["TopMetal1", 1977.68, 925.0],
    ["TopMetal1", 27.68, 1075.0], ["TopMetal1", 77.68, 1075.0], ["TopMetal1", 127.68, 1075.0], ["TopMetal1", 177.68, 1075.0], ["TopMetal1", 227.68, 1075.0], ["TopMetal1", 277.68, 1075.0], ["TopMetal1", 327.68, 1075.0], ["TopMetal1", 377.68, 1075.0], ["TopMetal1", 427.68, 1075.0], ["TopMetal1", 477.68, 1075.0], ["TopMetal1", 527.68, 1075.0], ["TopMetal1", 577.68, 1075.0], ["TopMetal1", 627.68, 1075.0], ["TopMetal1", 677.68, 1075.0], ["TopMetal1", 727.68, 1075.0], ["TopMetal1", 777.68, 1075.0], ["TopMetal1", 827.68, 1075.0], ["TopMetal1", 877.68, 1075.0], ["TopMetal1", 927.68, 1075.0], ["TopMetal1", 977.68, 1075.0], ["TopMetal1", 1027.68, 1075.0], ["TopMetal1", 1077.68, 1075.0], ["TopMetal1", 1127.68, 1075.0], ["TopMetal1", 1177.68, 1075.0], ["TopMetal1", 1227.68, 1075.0], ["TopMetal1", 1277.68, 1075.0], ["TopMetal1", 1327.68, 1075.0], ["TopMetal1", 1377.68, 1075.0], ["TopMetal1", 1427.68, 1075.0], ["TopMetal1", 1477.68, 1075.0], ["TopMetal1", 1527.68, 1075.0], ["TopMetal1", 1577.68, 1075.0], ["TopMetal1", 1627.68, 1075.0], ["TopMetal1", 1677.68, 1075.0], ["TopMetal1", 1727.68, 1075.0], ["TopMetal1", 1777.68, 1075.0], ["TopMetal1", 1827.68, 1075.0], ["TopMetal1", 1877.68, 1075.0], ["TopMetal1", 1927.68, 1075.0], ["TopMetal1", 1977.68, 1075.0],
    ["TopMetal1", 27.68, 1225.0], ["TopMetal1", 77.68, 1225.0], ["TopMetal1", 127.68, 1225.0], ["TopMetal1", 177.68, 1225.0], ["TopMetal1", 227.68, 1225.0], ["TopMetal1", 277.68, 1225.0], ["TopMetal1", 327.68, 1225.0], ["TopMetal1", 377.68, 1225.0], ["TopMetal1", 427.68, 1225.0], ["TopMetal1", 477.68, 1225.0], ["TopMetal1", 527.68, 1225.0], ["TopMetal1", 577.68, 1225.0], ["TopMetal1", 627.68, 1225.0], ["TopMetal1", 677.68, 1225.0], ["TopMetal1", 727.68, 1225.0], ["TopMetal1", 777.68, 1225.0], ["TopMetal1", 827.68, 1225.0], ["TopMetal1", 877.68, 1225.0], ["TopMetal1", 927.68, 1225.0], ["TopMetal1", 977.68, 1225.0], ["TopMetal1", 1027.68, 1225.0], ["TopMetal1", 1077.68, 1225.0], ["TopMetal1", 1127.68, 1225.0], ["TopMetal1", 1177.68, 1225.0], ["TopMetal1", 1227.68, 1225.0], ["TopMetal1", 1277.68, 1225.0], ["TopMetal1", 1327.68, 1225.0], ["TopMetal1", 1377.68, 1225.0], ["TopMetal1", 1427.68, 1225.0], ["TopMetal1", 1477.68, 1225.0], ["TopMetal1", 1527.68, 1225.0], ["TopMetal1", 1577.68, 1225.0], ["TopMetal1", 1627.68, 1225.0], ["TopMetal1", 1677.68, 1225.0], ["TopMetal1", 1727.68, 1225.0], ["TopMetal1", 1777.68, 1225.0], ["TopMetal1", 1827.68, 1225.0], ["TopMetal1", 1877.68, 1225.0], ["TopMetal1", 1927.68, 1225.0], ["TopMetal1", 1977.68, 1225.0],
    ["TopMetal1", 27.68, 1375.0], ["TopMetal1", 77.68, 1375.0], ["TopMetal1", 127.68, 1375.0], ["TopMetal1", 177.68, 1375.0], ["TopMetal1", 227.68, 1375.0], ["TopMetal1", 277.68, 1375.0], ["TopMetal1", 327.68, 1375.0], ["TopMetal1", 377.68, 1375.0], ["TopMetal1", 427.68, 1375.0], ["TopMetal1", 477.68, 1375.0], ["TopMetal1", 527.68, 1375.0], ["TopMetal1", 577.68, 1375.0], ["TopMetal1", 627.68, 1375.0], ["TopMetal1", 677.68, 1375.0], ["TopMetal1", 727.68, 1375.0], ["TopMetal1", 777.68, 1375.0], ["TopMetal1", 827.68, 1375.0], ["TopMetal1", 877.68, 1375.0], ["TopMetal1", 927.68, 1375.0], ["TopMetal1", 977.68, 1375.0], ["TopMetal1", 1027.68, 1375.0], ["TopMetal1", 1077.68, 1375.0], ["TopMetal1", 1127.68, 1375.0], ["TopMetal1", 1177.68, 1375.0], ["TopMetal1", 1227.68, 1375.0], ["TopMetal1", 1277.68, 1375.0], ["TopMetal1", 1327.68, 1375.0], ["TopMetal1", 1377.68, 1375.0], ["TopMetal1", 1427.68, 1375.0], ["TopMetal1", 1477.68, 1375.0], ["TopMetal1", 1527.68, 1375.0], ["TopMetal1", 1577.68, 1375.0], ["TopMetal1", 1627.68, 1375.0], ["TopMetal1", 1677.68, 1375.0], ["TopMetal1", 1727.68, 1375.0], ["TopMetal1", 1777.68, 1375.0], ["TopMetal1", 1827.68, 1375.0], ["TopMetal1", 1877.68, 1375.0], ["TopMetal1", 1927.68, 1375.0], ["TopMetal1", 1977.68, 1375.0],
]
