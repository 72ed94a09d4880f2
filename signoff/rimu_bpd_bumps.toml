# ==========================================================================
# rimu_bpd_bumps.toml : bump feed points, written by bumps.tcl
# ==========================================================================

# Die 702.000 x 351.000 um, 49 VDD and 49 VSS bumps.

[power]
sources.VDD = [
    ["M9", 32.500, 25.000],
    ["M9", 22.500, 25.000],
    ["M9", 32.500, 125.000],
    ["M9", 22.500, 125.000],
    ["M9", 32.500, 225.000],
    ["M9", 22.500, 225.000],
    ["M9", 32.500, 325.000],
    ["M9", 22.500, 325.000],
    ["M9", 82.500, 75.000],
    ["M9", 72.500, 75.000],
    ["M9", 82.500, 175.000],
    ["M9", 72.500, 175.000],
    ["M9", 82.500, 275.000],
    ["M9", 72.500, 275.000],
    ["M9", 132.500, 25.000],
    ["M9", 122.500, 25.000],
    ["M9", 132.500, 125.000],
    ["M9", 122.500, 125.000],
    ["M9", 132.500, 225.000],
    ["M9", 122.500, 225.000],
    ["M9", 132.500, 325.000],
    ["M9", 122.500, 325.000],
    ["M9", 182.500, 75.000],
    ["M9", 172.500, 75.000],
    ["M9", 182.500, 175.000],
    ["M9", 172.500, 175.000],
    ["M9", 182.500, 275.000],
    ["M9", 172.500, 275.000],
    ["M9", 232.500, 25.000],
    ["M9", 222.500, 25.000],
    ["M9", 232.500, 125.000],
    ["M9", 222.500, 125.000],
    ["M9", 232.500, 225.000],
    ["M9", 222.500, 225.000],
    ["M9", 232.500, 325.000],
    ["M9", 222.500, 325.000],
    ["M9", 282.500, 75.000],
    ["M9", 272.500, 75.000],
    ["M9", 282.500, 175.000],
    ["M9", 272.500, 175.000],
    ["M9", 282.500, 275.000],
    ["M9", 272.500, 275.000],
    ["M9", 332.500, 25.000],
    ["M9", 322.500, 25.000],
    ["M9", 332.500, 125.000],
    ["M9", 322.500, 125.000],
    ["M9", 332.500, 225.000],
    ["M9", 322.500, 225.000],
    ["M9", 332.500, 325.000],
    ["M9", 322.500, 325.000],
    ["M9", 382.500, 75.000],
    ["M9", 372.500, 75.000],
    ["M9", 382.500, 175.000],
    ["M9", 372.500, 175.000],
    ["M9", 382.500, 275.000],
    ["M9", 372.500, 275.000],
    ["M9", 432.500, 25.000],
    ["M9", 422.500, 25.000],
    ["M9", 432.500, 125.000],
    ["M9", 422.500, 125.000],
    ["M9", 432.500, 225.000],
    ["M9", 422.500, 225.000],
    ["M9", 432.500, 325.000],
    ["M9", 422.500, 325.000],
    ["M9", 482.500, 75.000],
    ["M9", 472.500, 75.000],
    ["M9", 482.500, 175.000],
    ["M9", 472.500, 175.000],
    ["M9", 482.500, 275.000],
    ["M9", 472.500, 275.000],
    ["M9", 532.500, 25.000],
    ["M9", 522.500, 25.000],
    ["M9", 532.500, 125.000],
    ["M9", 522.500, 125.000],
    ["M9", 532.500, 225.000],
    ["M9", 522.500, 225.000],
    ["M9", 532.500, 325.000],
    ["M9", 522.500, 325.000],
    ["M9", 582.500, 75.000],
    ["M9", 572.500, 75.000],
    ["M9", 582.500, 175.000],
    ["M9", 572.500, 175.000],
    ["M9", 582.500, 275.000],
    ["M9", 572.500, 275.000],
    ["M9", 632.500, 25.000],
    ["M9", 622.500, 25.000],
    ["M9", 632.500, 125.000],
    ["M9", 622.500, 125.000],
    ["M9", 632.500, 225.000],
    ["M9", 622.500, 225.000],
    ["M9", 632.500, 325.000],
    ["M9", 622.500, 325.000],
    ["M9", 682.500, 75.000],
    ["M9", 672.500, 75.000],
    ["M9", 682.500, 175.000],
    ["M9", 672.500, 175.000],
    ["M9", 682.500, 275.000],
    ["M9", 672.500, 275.000]
]
sources.VSS = [
    ["M9", 27.500, 75.000],
    ["M9", 17.500, 75.000],
    ["M9", 27.500, 175.000],
    ["M9", 17.500, 175.000],
    ["M9", 27.500, 275.000],
    ["M9", 17.500, 275.000],
    ["M9", 77.500, 25.000],
    ["M9", 67.500, 25.000],
    ["M9", 77.500, 125.000],
    ["M9", 67.500, 125.000],
    ["M9", 77.500, 225.000],
    ["M9", 67.500, 225.000],
    ["M9", 77.500, 325.000],
    ["M9", 67.500, 325.000],
    ["M9", 127.500, 75.000],
    ["M9", 117.500, 75.000],
    ["M9", 127.500, 175.000],
    ["M9", 117.500, 175.000],
    ["M9", 127.500, 275.000],
    ["M9", 117.500, 275.000],
    ["M9", 177.500, 25.000],
    ["M9", 167.500, 25.000],
    ["M9", 177.500, 125.000],
    ["M9", 167.500, 125.000],
    ["M9", 177.500, 225.000],
    ["M9", 167.500, 225.000],
    ["M9", 177.500, 325.000],
    ["M9", 167.500, 325.000],
    ["M9", 227.500, 75.000],
    ["M9", 217.500, 75.000],
    ["M9", 227.500, 175.000],
    ["M9", 217.500, 175.000],
    ["M9", 227.500, 275.000],
    ["M9", 217.500, 275.000],
    ["M9", 277.500, 25.000],
    ["M9", 267.500, 25.000],
    ["M9", 277.500, 125.000],
    ["M9", 267.500, 125.000],
    ["M9", 277.500, 225.000],
    ["M9", 267.500, 225.000],
    ["M9", 277.500, 325.000],
    ["M9", 267.500, 325.000],
    ["M9", 327.500, 75.000],
    ["M9", 317.500, 75.000],
    ["M9", 327.500, 175.000],
    ["M9", 317.500, 175.000],
    ["M9", 327.500, 275.000],
    ["M9", 317.500, 275.000],
    ["M9", 377.500, 25.000],
    ["M9", 367.500, 25.000],
    ["M9", 377.500, 125.000],
    ["M9", 367.500, 125.000],
    ["M9", 377.500, 225.000],
    ["M9", 367.500, 225.000],
    ["M9", 377.500, 325.000],
    ["M9", 367.500, 325.000],
    ["M9", 427.500, 75.000],
    ["M9", 417.500, 75.000],
    ["M9", 427.500, 175.000],
    ["M9", 417.500, 175.000],
    ["M9", 427.500, 275.000],
    ["M9", 417.500, 275.000],
    ["M9", 477.500, 25.000],
    ["M9", 467.500, 25.000],
    ["M9", 477.500, 125.000],
    ["M9", 467.500, 125.000],
    ["M9", 477.500, 225.000],
    ["M9", 467.500, 225.000],
    ["M9", 477.500, 325.000],
    ["M9", 467.500, 325.000],
    ["M9", 527.500, 75.000],
    ["M9", 517.500, 75.000],
    ["M9", 527.500, 175.000],
    ["M9", 517.500, 175.000],
    ["M9", 527.500, 275.000],
    ["M9", 517.500, 275.000],
    ["M9", 577.500, 25.000],
    ["M9", 567.500, 25.000],
    ["M9", 577.500, 125.000],
    ["M9", 567.500, 125.000],
    ["M9", 577.500, 225.000],
    ["M9", 567.500, 225.000],
    ["M9", 577.500, 325.000],
    ["M9", 567.500, 325.000],
    ["M9", 627.500, 75.000],
    ["M9", 617.500, 75.000],
    ["M9", 627.500, 175.000],
    ["M9", 617.500, 175.000],
    ["M9", 627.500, 275.000],
    ["M9", 617.500, 275.000],
    ["M9", 677.500, 25.000],
    ["M9", 667.500, 25.000],
    ["M9", 677.500, 125.000],
    ["M9", 667.500, 125.000],
    ["M9", 677.500, 225.000],
    ["M9", 667.500, 225.000],
    ["M9", 677.500, 325.000],
    ["M9", 667.500, 325.000]
]
